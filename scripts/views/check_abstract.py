#!/usr/bin/env python3
"""Abstract against the layout"""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

SUPPLY_USES = ("POWER", "GROUND")
WHOLE_BLOCK_LAYERS = ("met1", "met2", "met3", "met4")
STRAP_LAYER = "met5"
MIN_FREE_SHARE = 0.5

# Largest difference taken as rounding, in um2
# The abstract prints six decimals and the cells' LEF four to six, so a true sum never
# differs by more than a few millionths.
AREA_TOLERANCE = 0.0001


class Check:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)
            print(f"  FAIL {message}", flush=True)
        return condition

    def note(self, message):
        print(f"  {message}", flush=True)

    def finish(self, summary):
        if self.faults:
            print(f"{self.name}: FAIL, {len(self.faults)} faults")
            return 1
        print(f"{self.name}: PASS, {summary}")
        return 0


def nanometres(value):
    return int(round(float(value) * 1000))


# Layout side, run inside openroad -python

def net_shapes(odb, net):
    """Wires and vias of a net as (bottom level, top level, box) in database units."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            box = shape.getBox()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                levels = (via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel())
            else:
                level = shape.getTechLayer().getRoutingLevel()
                levels = (level, level)
            shapes.append((levels[0], levels[1], rect))
    return shapes


def terminal_shapes(odb, iterm):
    shapes = []
    walker = odb.dbITermShapeItr()
    walker.begin(iterm)
    shape = odb.dbShape()
    while walker.next(shape):
        layer = shape.getTechLayer()
        if layer is None or layer.getRoutingLevel() == 0:
            continue
        box = shape.getBox()
        level = layer.getRoutingLevel()
        shapes.append((level, level, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def touching(first, second):
    (low1, high1, a), (low2, high2, b) = first, second
    if max(low1, low2) > min(high1, high2):
        return False
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def join_levels(pin_shapes, wires, terminals, top_level):
    """Lowest routing level at which each terminal is joined to the pin through the wires.

    A terminal that is joined only through a wire of a higher layer is seen by the pin once
    that layer is made, which is the layer that the abstract gives its figures on.
    """
    levels = {}
    for level in range(1, top_level + 1):
        nodes = [shape for shape in pin_shapes + wires if shape[1] <= level]
        reached = [False] * len(nodes)
        stack = [index for index in range(len(pin_shapes)) if pin_shapes[index][1] <= level]
        for index in stack:
            reached[index] = True
        while stack:
            current = nodes[stack.pop()]
            for index, other in enumerate(nodes):
                if not reached[index] and touching(current, other):
                    reached[index] = True
                    stack.append(index)
        joined = [node for node, flag in zip(nodes, reached) if flag]
        for name, shapes in terminals.items():
            if name not in levels and any(touching(shape, node) for shape in shapes for node in joined):
                levels[name] = level
        if len(levels) == len(terminals):
            break
    return levels


def write_layout(args):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    for path in args.lef:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        print(f"layout: no block read from {args.def_file}")
        return 1
    units = block.getDbUnitsPerMicron()
    layer_names = {layer.getRoutingLevel(): layer.getName()
                   for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    strap_level = block.getTech().findLayer(STRAP_LAYER).getRoutingLevel()

    def microns(rect):
        return [f"{value / units:.3f}" for value in rect]

    rows = []
    die = block.getDieArea()
    rows.append(["size", f"{die.dx() / units:.3f}", f"{die.dy() / units:.3f}"])
    rows.append(["layers", *[layer_names[level] for level in sorted(layer_names)]])

    # Sum the areas on each port's net
    print(f"layout: summing gate and diffusion areas on the nets of {len(block.getBTerms())} ports", flush=True)
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        net = bterm.getNet()
        if bterm.getSigType() in SUPPLY_USES:
            rows.append(["supply", bterm.getName(), bterm.getSigType()])
            continue
        pin_shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                pin_shapes.append((level, level, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pin_level = min(shape[0] for shape in pin_shapes)
        rows.append(["port", bterm.getName(), bterm.getIoType(), layer_names[pin_level]])
        if net is None:
            continue
        loads = {}
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            gate = 0.0
            if mterm.hasDefaultAntennaModel():
                gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
            diff = sum(area for area, _ in mterm.getDiffArea())
            name = f"{iterm.getInst().getName()}/{mterm.getName()}"
            loads[name] = (iterm, mterm, gate, diff)
        levels = join_levels(pin_shapes, net_shapes(odb, net),
                             {name: terminal_shapes(odb, load[0]) for name, load in loads.items()},
                             max(layer_names))
        for name, (iterm, mterm, gate, diff) in sorted(loads.items()):
            level = levels.get(name)
            rows.append(["load", bterm.getName(), name, mterm.getMaster().getName(), mterm.getIoType(),
                         f"{gate:.6f}", f"{diff:.6f}", layer_names[level] if level else "-"])

    # List the grid's met5 straps and its vias to them
    strap_count = 0
    for net in block.getNets():
        if net.getSigType() not in SUPPLY_USES:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via.getTopLayer().getRoutingLevel() == strap_level:
                        rows.append(["strap_via", net.getName(), *microns(rect)])
                elif box.getTechLayer().getRoutingLevel() == strap_level:
                    rows.append(["strap", net.getName(), *microns(rect)])
                    strap_count += 1
    print(f"layout: {strap_count} {STRAP_LAYER} straps of the grid", flush=True)

    # Count met5 in signal wiring and in the cells
    signal_shapes = 0
    for net in block.getNets():
        if net.getSigType() in SUPPLY_USES or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() == strap_level:
                signal_shapes += 1
    masters = {inst.getMaster() for inst in block.getInsts()}
    cell_masters = []
    for master in masters:
        boxes = list(master.getObstructions()) + [box for mterm in master.getMTerms()
                                                  for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if any(box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() == strap_level for box in boxes):
            cell_masters.append(master.getName())
    rows.append(["other_met5", "signal_wiring", str(signal_shapes)])
    rows.append(["other_met5", "cell_masters", str(len(cell_masters))])
    print(f"layout: {signal_shapes} {STRAP_LAYER} shapes in signal wiring, "
          f"{len(cell_masters)} masters with {STRAP_LAYER} {sorted(cell_masters)[:4]}", flush=True)

    with open(args.out, "w", newline="") as handle:
        csv.writer(handle, delimiter="\t", lineterminator="\n").writerows(rows)
    print(f"layout: {len(rows)} rows written to {args.out}")
    return 0


# Tables

def read_rows(path):
    with open(path) as handle:
        return [fields for fields in csv.reader(handle, delimiter="\t") if fields]


def read_abstract(path):
    abstract = {"pins": defaultdict(list), "directions": {}, "uses": {}, "obs": defaultdict(list),
                "antenna": defaultdict(list)}
    for fields in read_rows(path):
        if fields[0] == "size":
            abstract["size"] = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin":
            name, direction, use, layer = fields[1:5]
            abstract["pins"][name].append((layer, tuple(nanometres(value) for value in fields[5:9])))
            abstract["directions"][name] = direction
            abstract["uses"][name] = use
        elif fields[0] == "obs":
            abstract["obs"][fields[1]].append(tuple(nanometres(value) for value in fields[2:6]))
        elif fields[0] == "antenna":
            name, kind, model, layer, area = fields[1:6]
            abstract["antenna"][(name, kind)].append((model, layer, float(area)))
        else:
            raise ValueError(f"unread line in {path}: {fields}")
    if "size" not in abstract:
        raise ValueError(f"no size line in {path}")
    return abstract


def read_layout(path):
    layout = {"ports": {}, "loads": defaultdict(list), "supplies": {}, "straps": defaultdict(list),
              "strap_vias": [], "other_met5": {}, "layers": []}
    for fields in read_rows(path):
        if fields[0] == "size":
            layout["size"] = (float(fields[1]), float(fields[2]))
        elif fields[0] == "layers":
            layout["layers"] = fields[1:]
        elif fields[0] == "port":
            layout["ports"][fields[1]] = (fields[2], fields[3])
        elif fields[0] == "load":
            port, name, master, direction, gate, diff, layer = fields[1:8]
            layout["loads"][port].append((name, master, direction, float(gate), float(diff), layer))
        elif fields[0] == "supply":
            layout["supplies"][fields[1]] = fields[2]
        elif fields[0] == "strap":
            layout["straps"][fields[1]].append(tuple(nanometres(value) for value in fields[2:6]))
        elif fields[0] == "strap_via":
            layout["strap_vias"].append(tuple(nanometres(value) for value in fields[2:6]))
        elif fields[0] == "other_met5":
            layout["other_met5"][fields[1]] = int(fields[2])
        else:
            raise ValueError(f"unread line in {path}: {fields}")
    if "size" not in layout or not layout["ports"]:
        raise ValueError(f"no size or no ports in {path}")
    return layout


def lef_pin_blocks(text):
    return dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S))


# Rectangle sets on a grid of their own edges

class Cover:
    def __init__(self, *rect_lists):
        rects = [rect for rects in rect_lists for rect in rects]
        self.xs = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
        self.ys = sorted({rect[1] for rect in rects} | {rect[3] for rect in rects})

    def cells(self, rects):
        covered = set()
        for x1, y1, x2, y2 in rects:
            columns = range(bisect.bisect_left(self.xs, x1), bisect.bisect_left(self.xs, x2))
            rows = range(bisect.bisect_left(self.ys, y1), bisect.bisect_left(self.ys, y2))
            covered.update((column, row) for column in columns for row in rows)
        return covered

    def area(self, cells):
        """Area in um2 of a set of grid cells."""
        return sum((self.xs[column + 1] - self.xs[column]) * (self.ys[row + 1] - self.ys[row])
                   for column, row in cells) / 1e6


# Checks

def check_antenna(check, abstract, layout, lef_text):
    pin_blocks = lef_pin_blocks(lef_text)
    signal_pins = sorted(name for name, use in abstract["uses"].items() if use not in SUPPLY_USES)
    check.expect(set(signal_pins) == set(layout["ports"]),
                 f"signal pins of the abstract and ports of the layout differ: "
                 f"{sorted(set(signal_pins) ^ set(layout['ports']))[:8]}")
    largest = (0.0, "")
    with_figures = 0
    for name in signal_pins:
        if name not in layout["ports"]:
            continue
        direction, _ = layout["ports"][name]
        loads = layout["loads"][name]
        true_figures = True
        for kind, column in (("gate", 3), ("diff", 4)):
            carriers = [load for load in loads if load[column] > 0]
            total = sum(load[column] for load in carriers)
            given = abstract["antenna"].get((name, kind), [])
            label = "gate area" if kind == "gate" else "diffusion area"
            if not carriers:
                true_figures &= check.expect(not given, f"{name} has a {label} of {given} in the abstract, "
                                                        f"the layout has none on its net")
                continue
            layers = {load[5] for load in carriers}
            cells = ", ".join(f"{load[0]} ({load[1].replace('sky130_fd_sc_hd__', '')})" for load in carriers)
            if "-" in layers:
                true_figures = check.expect(False, f"{name}: the layout's wiring does not join {cells} to the pin")
                continue
            layer = max(layers, key=layout["layers"].index)
            if not check.expect(len(given) == 1, f"{name} has no {label} in the abstract, the layout has "
                                                 f"{total:.4f} um2 on {layer} from {cells}"
                                if not given else f"{name} has {len(given)} {label} figures {given}, expected one"):
                true_figures = False
                continue
            _, given_layer, area = given[0]
            difference = abs(area - total)
            if difference > largest[0]:
                largest = (difference, name)
            true_figures &= check.expect(difference <= AREA_TOLERANCE,
                                         f"{name} {label} {area:.6f} um2 in the abstract, {total:.6f} um2 "
                                         f"in the layout from {cells}")
            true_figures &= check.expect(given_layer == layer,
                                         f"{name} {label} given on {given_layer}, the layout joins {cells} on {layer}")
        check.expect(direction != "INPUT" or any(load[3] > 0 for load in loads), f"input {name} reaches no gate in the layout")
        check.expect(direction != "OUTPUT" or any(load[4] > 0 for load in loads), f"output {name} has no driver in the layout")

        # Check the LEF 5.8 form of the figures
        # The reader files a gate area under the default model whatever model the LEF names, so
        # the model is read from the text.
        block = pin_blocks.get(name, "")
        lines = [line.split() for line in block.splitlines()]
        model_line = next((index for index, words in enumerate(lines) if words[:2] == ["ANTENNAMODEL", "OXIDE1"]), None)
        for index, words in enumerate(lines):
            if words and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                true_figures &= check.expect(len(words) == 5 and words[2] == "LAYER" and words[4] == ";",
                                             f"{name}: '{' '.join(words)}' names no layer")
            if words and words[0] == "ANTENNAGATEAREA":
                true_figures &= check.expect(model_line is not None and model_line < index,
                                             f"{name}: ANTENNAGATEAREA without ANTENNAMODEL OXIDE1 ahead of it")
        if true_figures:
            with_figures += 1
    check.note(f"{with_figures} of {len(signal_pins)} signal pins carry true antenna figures, "
               f"largest difference {largest[0]:.6f} um2{f' ({largest[1]})' if largest[1] else ''}")
    return with_figures, largest


def check_layers(check, abstract, layout):
    width, height = abstract["size"]
    die = (0, 0, nanometres(width), nanometres(height))
    check.expect(abstract["size"] == layout["size"], f"abstract of {abstract['size']} um, layout of {layout['size']} um")

    # Check met1 to met4 over the whole block
    for layer in WHOLE_BLOCK_LAYERS:
        rects = abstract["obs"][layer]
        cover = Cover(rects, [die])
        missing = cover.cells([die]) - cover.cells(rects)
        check.expect(rects and not missing, f"{layer} leaves {cover.area(missing):.1f} um2 of the block unobstructed")
    check.note(f"{', '.join(WHOLE_BLOCK_LAYERS)} obstructed over the whole {width} x {height} um")

    # Check met5 against the grid's straps
    straps = [rect for rects in layout["straps"].values() for rect in rects]
    check.expect(straps, f"the layout has no {STRAP_LAYER} strap")
    obstructed = abstract["obs"][STRAP_LAYER]
    pin_met5 = [rect for name in abstract["pins"] for layer, rect in abstract["pins"][name] if layer == STRAP_LAYER]
    cover = Cover(straps, obstructed, pin_met5, layout["strap_vias"], [die])
    strap_cells = cover.cells(straps)
    outside = cover.cells(obstructed) - strap_cells
    check.expect(not outside, f"{STRAP_LAYER} is obstructed outside the grid's straps over {cover.area(outside):.1f} um2")
    bare = strap_cells - cover.cells(obstructed)
    check.expect(not bare, f"{cover.area(bare):.1f} um2 of the {STRAP_LAYER} straps are not obstructed")
    stray_vias = cover.cells(layout["strap_vias"]) - strap_cells
    check.expect(not stray_vias, f"vias of the grid reach {STRAP_LAYER} outside its straps over {cover.area(stray_vias):.1f} um2")
    for kind, count in sorted(layout["other_met5"].items()):
        check.expect(count == 0, f"{count} {STRAP_LAYER} shapes in the layout's {kind.replace('_', ' ')}, "
                                 f"which the abstract does not obstruct")
    taken = cover.area(cover.cells(obstructed + pin_met5))
    free = 1 - taken / (width * height)
    check.note(f"{STRAP_LAYER}: {len(obstructed)} obstruction rectangles, {len(straps)} straps, {taken:.1f} um2 taken, "
               f"{free:.1%} of the block free (at least {MIN_FREE_SHARE:.0%})")
    check.expect(free >= MIN_FREE_SHARE, f"only {free:.1%} of {STRAP_LAYER} is free for the chip, "
                                         f"at least {MIN_FREE_SHARE:.0%} must be")

    # Check that every strap is a supply pin shape
    for name, shapes in sorted(abstract["pins"].items()):
        if name in layout["supplies"]:
            continue
        check.expect(all(layer != STRAP_LAYER for layer, _ in shapes), f"pin {name} has a {STRAP_LAYER} shape")
    check.expect(set(layout["supplies"]) == set(layout["straps"]),
                 f"supply ports {sorted(layout['supplies'])}, straps of {sorted(layout['straps'])}")
    for net, use in sorted(layout["supplies"].items()):
        pin_shapes = {rect for layer, rect in abstract["pins"].get(net, []) if layer == STRAP_LAYER}
        net_straps = set(layout["straps"].get(net, []))
        check.expect(abstract["uses"].get(net) == use, f"{net} is USE {abstract['uses'].get(net)} in the abstract, {use} in the layout")
        check.expect(pin_shapes == net_straps, f"{net}: {len(net_straps - pin_shapes)} straps are no pin shape, "
                                               f"{len(pin_shapes - net_straps)} pin shapes are no strap")
        check.note(f"{net} ({use}): {len(net_straps)} straps, {len(pin_shapes & net_straps)} of them pin shapes")
    return free, len(straps)


def check_abstract(args):
    check = Check("abstract")
    with open(args.lef) as handle:
        lef_text = handle.read()
    abstract = read_abstract(args.table)
    layout = read_layout(args.layout)
    check.expect(re.search(r"^VERSION 5\.8 ;", lef_text, re.M) is not None, f"{args.lef} is not LEF 5.8")
    print("abstract: antenna figures against the layout's sums", flush=True)
    with_figures, largest = check_antenna(check, abstract, layout, lef_text)
    print("abstract: obstructions and supply pins", flush=True)
    free, straps = check_layers(check, abstract, layout)
    return check.finish(f"{with_figures} signal pins with true antenna figures (largest difference "
                        f"{largest[0]:.6f} um2), {STRAP_LAYER} {free:.1%} free and obstructed only on its {straps} "
                        f"straps, which are supply pins")


# Bad inputs

def drop_antenna(args):
    """Copy an abstract without one pin's gate and diffusion areas."""
    with open(args.lef) as handle:
        text = handle.read()
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(args.pin), re.escape(args.pin)), text, re.M | re.S)
    if not match:
        print(f"drop-antenna: no pin {args.pin} in {args.lef}")
        return 1
    block, dropped = re.subn(r"^\s*ANTENNA(GATE|DIFF)AREA .*\n", "", match.group(0), flags=re.M)
    if dropped == 0:
        print(f"drop-antenna: {args.pin} has no antenna figures in {args.lef}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + block + text[match.end():])
    print(f"drop-antenna: {dropped} antenna figures of {args.pin} left out of {args.out}")
    return 0


def block_met5(args):
    """Copy an abstract with the strap layer obstructed over the whole block."""
    with open(args.lef) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obs:
        print(f"block-met5: no SIZE or OBS in {args.lef}")
        return 1
    groups = re.split(r"(?m)^(?=    LAYER )", obs.group(1))
    kept = [group for group in groups if not group.startswith(f"    LAYER {STRAP_LAYER} ;")]
    whole = f"    LAYER {STRAP_LAYER} ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
    with open(args.out, "w") as handle:
        handle.write(text[:obs.start(1)] + "".join(kept) + whole + text[obs.end(1):])
    print(f"block-met5: {STRAP_LAYER} obstructed over {size.group(1)} x {size.group(2)} um in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="the layout's antenna sums and straps, inside openroad -python")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--lef", action="append", required=True, help="technology LEF first")
    layout.add_argument("--out", required=True)

    abstract = commands.add_parser("check", help="the abstract as read back against the layout's table")
    abstract.add_argument("--table", required=True, help="the abstract as read back by lef_read.tcl")
    abstract.add_argument("--layout", required=True, help="the table of the layout command")
    abstract.add_argument("--lef", required=True, help="the abstract itself, for the form of its figures")

    drop = commands.add_parser("drop-antenna", help="copy an abstract without one pin's antenna areas")
    drop.add_argument("--lef", required=True)
    drop.add_argument("--pin", required=True)
    drop.add_argument("--out", required=True)

    block = commands.add_parser("block-met5", help="copy an abstract with met5 obstructed whole")
    block.add_argument("--lef", required=True)
    block.add_argument("--out", required=True)

    args = parser.parse_args()
    runner = {"layout": write_layout, "check": check_abstract, "drop-antenna": drop_antenna,
              "block-met5": block_met5}[args.command]
    try:
        status = runner(args)
    except (OSError, ValueError, AttributeError, KeyError, IndexError, TypeError) as error:
        print(f"{args.command}: FAIL, could not run: {error!r}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
