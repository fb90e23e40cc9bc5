#!/usr/bin/env python3
# Patch wiring spliced into a layout

import argparse
import re
import sys


def net_entries(text, path):
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        sys.exit(f'eco_splice: {path} has no NETS section')
    offset = text.index('\n', start + 1) + 1
    body = text[offset:end + 1]
    entries = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s.*?;\s*$', body, re.S | re.M):
        entries[match.group(1).replace('\\', '')] = (offset + match.start(), match.group(0))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='DEF of the edited layout, patch nets unrouted')
    parser.add_argument('--patch', required=True, help='DEF from the patch route')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    nets = [line.split('\t')[1].strip() for line in open(args.edits) if line.startswith('reroute\t')]
    if not nets:
        sys.exit(f'eco_splice: no nets to reroute in {args.edits}')
    layout = open(args.layout).read()
    patch = open(args.patch).read()
    layout_entries = net_entries(layout, args.layout)
    patch_entries = net_entries(patch, args.patch)
    print(f'eco_splice: {len(layout_entries)} nets in the layout, {len(nets)} to take from the patch', flush=True)

    # Check that each net comes over with the same pins and with wiring
    replacements = []
    for net in nets:
        if net not in layout_entries or net not in patch_entries:
            sys.exit(f'eco_splice: net {net} is missing from the layout or the patch')
        where, old = layout_entries[net]
        _, new = patch_entries[net]
        if 'ROUTED' in old:
            sys.exit(f'eco_splice: net {net} still has wiring in {args.layout}')
        if 'ROUTED' not in new:
            sys.exit(f'eco_splice: net {net} has no wiring in {args.patch}')
        pins = lambda entry: sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry.split('+')[0]))
        if pins(old) != pins(new):
            sys.exit(f'eco_splice: net {net} connects other pins in the patch')
        replacements.append((where, old, new))

    # Replace the entries from the end, so that earlier offsets hold
    for where, old, new in sorted(replacements, reverse=True):
        if layout[where:where + len(old)] != old:
            sys.exit('eco_splice: an entry moved while splicing')
        layout = layout[:where] + new + layout[where + len(old):]
    with open(args.out, 'w') as out:
        out.write(layout)
    print(f'eco_splice: {len(replacements)} nets spliced into {args.out}', flush=True)


if __name__ == '__main__':
    main()
