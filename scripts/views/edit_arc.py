#!/usr/bin/env python3
"""Copy of a timing model with one arc dropped or shifted"""

import argparse
import os
import sys

import liberty


def shift_values(group, delta):
    count = 0
    for table in liberty.tables(group):
        for item in table.items:
            if isinstance(item, liberty.Complex) and item.name == "values":
                item.args = ['"' + ",".join(f"{float(value) + delta:.5f}" for value in arg.strip('"').split(",")) + '"'
                             for arg in item.args]
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related-pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as hold_rising")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--drop", action="store_true")
    action.add_argument("--shift", type=float, help="ns added to every value of the arc's tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        library = liberty.read(args.liberty)
        pin = liberty.pins(liberty.cell(library)).get(args.pin)
        if pin is None:
            raise ValueError(f"no pin {args.pin}")
        arcs = [group for group in pin.groups("timing")
                if group.value("related_pin") == args.related_pin and group.value("timing_type") == args.type]
        if len(arcs) != 1:
            raise ValueError(f"{args.pin} has {len(arcs)} {args.type} arcs to {args.related_pin}, not one")
    except (OSError, ValueError) as error:
        print(f"edit_arc: FAIL, {error}")
        sys.exit(1)

    # Edit the one arc
    if args.drop:
        pin.items.remove(arcs[0])
        change = f"{args.type} arc of {args.pin} to {args.related_pin} dropped"
    else:
        tables = shift_values(arcs[0], args.shift)
        change = f"{args.type} arc of {args.pin} to {args.related_pin} shifted by {args.shift:+g} ns in {tables} tables"
    liberty.write(args.out, library, [f"generated-by: scripts/views/edit_arc.py from {os.path.basename(args.liberty)}, "
                                      f"{change}"])
    print(f"edit_arc: {change} in {args.out}")


if __name__ == "__main__":
    main()
