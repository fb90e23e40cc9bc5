#!/usr/bin/env python3
"""Check that each chip bus net crosses the block on met5 alone."""

import argparse
import fnmatch
import re
import sys

CROSSING_LAYER = "met5"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--instance", required=True, help="instance of the block")
    parser.add_argument("--nets", required=True, help="pattern of the nets that cross the block")
    parser.add_argument("--count", type=int, required=True, help="number of nets that must match")
    return parser.parse_args()


def block_size(lef_file, master):
    with open(lef_file) as handle:
        text = handle.read()
    match = re.search(r"^MACRO\s+%s\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master), text, re.M | re.S)
    if not match:
        sys.exit(f"check_bus: no SIZE of {master} in {lef_file}")
    return float(match.group(1)), float(match.group(2))


def read_def(def_file):
    with open(def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        sys.exit(f"check_bus: no UNITS in {def_file}")
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        sys.exit(f"check_bus: {def_file} has no COMPONENTS or NETS section")
    return int(units.group(1)), components.group(1), nets.group(1)


def block_box(components, instance, size, units):
    match = re.search(r"-\s+%s\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
                      % re.escape(instance), components)
    if not match:
        sys.exit(f"check_bus: instance {instance} is not placed in the DEF")
    master, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    width, height = round(size[0] * units), round(size[1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return master, (x, y, x + width, y + height)


def net_statements(nets):
    for statement in nets.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) >= 2 and tokens[0] == "-":
            yield tokens[1], tokens


def routed_shapes(tokens):
    """Wire segments (layer, x1, y1, x2, y2) and vias (name, x, y) of one net's routing."""
    segments = []
    vias = []
    index = 0
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) >= 2:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    segments.append((layer, last[0], last[1], x, y))
                last = (x, y)
            index = close + 1
            continue
        if token == "RECT" and layer is not None and last is not None:
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            segments.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index = close + 1
            continue
        if token in ("MASK", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "WIDTH"):
            index += 2
            continue
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] != "ROUTED":
            layer = None
            last = None
        if layer is not None and last is not None and re.match(r"[A-Za-z_]", token):
            vias.append((token, last[0], last[1]))
        index += 1
    return segments, vias


def overlaps_inside(x1, y1, x2, y2, box):
    low_x, high_x = min(x1, x2), max(x1, x2)
    low_y, high_y = min(y1, y2), max(y1, y2)
    if low_x == high_x:
        inside_x = box[0] < low_x < box[2]
    else:
        inside_x = low_x < box[2] and high_x > box[0]
    if low_y == high_y:
        inside_y = box[1] < low_y < box[3]
    else:
        inside_y = low_y < box[3] and high_y > box[1]
    return inside_x and inside_y


def covered(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            return False
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def main():
    args = parse_arguments()
    units, components, nets = read_def(args.def_file)
    master = re.search(r"-\s+%s\s+(\S+)" % re.escape(args.instance), components)
    if not master:
        sys.exit(f"check_bus: no instance {args.instance} in {args.def_file}")
    size = block_size(args.lef, master.group(1))
    master, box = block_box(components, args.instance, size, units)
    print(f"check_bus: block {args.instance} ({master}) at {[value / units for value in box]} um")

    passed = 0
    failed = 0
    for name, tokens in net_statements(nets):
        if not fnmatch.fnmatchcase(name, args.nets):
            continue
        segments, vias = routed_shapes(tokens)
        faults = []
        crossing = []
        for layer, x1, y1, x2, y2 in segments:
            if not overlaps_inside(x1, y1, x2, y2, box):
                continue
            if layer != CROSSING_LAYER:
                faults.append(f"{layer} wire at ({x1 / units}, {y1 / units}) over the block")
            elif y1 == y2:
                crossing.append((min(x1, x2), max(x1, x2)))
        for via, x, y in vias:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                faults.append(f"via {via} at ({x / units}, {y / units}) over the block")
        if not segments:
            faults.append("no routed wire")
        elif not covered(crossing, box[0], box[2]):
            faults.append(f"no {CROSSING_LAYER} wire runs across the whole block")
        if faults:
            failed += 1
            print(f"check_bus: FAIL {name}: {'; '.join(faults[:4])}")
        else:
            passed += 1
            length = sum(min(end, box[2]) - max(start, box[0]) for start, end in crossing) / units
            print(f"check_bus: pass {name}: {length:.1f} um of {CROSSING_LAYER} over the block, no other layer")

    if passed + failed != args.count:
        print(f"check_bus: {passed + failed} nets match {args.nets}, expected {args.count}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
