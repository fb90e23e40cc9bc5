#!/usr/bin/env python3
"""Read-back checks of the hand-off views"""

import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict

NUMBER_WORDS = {"two": 2, "four": 4, "eight": 8, "sixteen": 16}
EDGES = ("west", "east", "north", "south")
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "set_case_analysis", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_disable_timing",
    "set_driving_cell", "set_false_path", "set_input_delay", "set_input_transition", "set_load",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "current_design", "list"}

# Tolerances in ns
# Sign-off counts each clock's port budgets from the register nearest the mean arrival at
# that corner, while the standalone constraints keep one register for all three corners, so a
# port path may move by the gap between the two registers' latencies. Internal paths agree
# exactly. A model is held to less than half the 0.05 ns hold uncertainty that every clock
# carries, so that an error within it stays covered at the top.
SLACK_TOLERANCE = 0.010
PORT_TOLERANCE = 0.020


class Check:
    def __init__(self, name, hold_faults=False):
        self.name = name
        self.faults = []
        self.hold_faults = hold_faults

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)
            if not self.hold_faults:
                print(f"  FAIL {message}")
        return condition

    def note(self, message):
        print(f"  {message}")

    def finish(self):
        if self.faults:
            print(f"{self.name}: FAIL, {len(self.faults)} faults")
            return 1
        print(f"{self.name}: PASS")
        return 0


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# Specification

def spec_pins(path):
    """Edges, counts, layers and port patterns of the Pins section."""
    text = open(path).read()
    match = re.search(r"^Pins\n~+\n(.*?)(?=^\S[^\n]*\n[-~=]{3,}\n)", text, re.M | re.S)
    if not match:
        raise ValueError(f"no Pins section in {path}")
    section = match.group(1)
    layers = {}
    for layer, first, second in re.findall(r"on\s+(met\d)\s+on\s+the\s+(\w+)\s+and\s+(\w+)\s+edges", section):
        layers[first.lower()] = layer
        layers[second.lower()] = layer
    rows = re.findall(r"^   \* - (\w+)\n     - (\d+)\n     - (.*?)(?=^   \* - |\Z)", section, re.M | re.S)
    edges = {}
    for edge, count, ports in rows:
        edge = edge.lower()
        if edge not in EDGES:
            continue
        text_of_ports = " ".join(ports.split())
        edges[edge] = {"count": int(count), "patterns": re.findall(r"``([^`]+)``", text_of_ports), "text": text_of_ports}
    if set(edges) != set(EDGES) or set(layers) != set(EDGES):
        raise ValueError(f"the Pins section of {path} gives edges {sorted(edges)} and layers {layers}")
    return edges, layers


# Layout

def read_def(path):
    text = open(path).read()
    layout = {}
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    layout["units"] = units
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    layout["die"] = [value / units for value in die]

    # Core from the rows
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    heights = sorted({y for _, y in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    layout["core_y"] = (heights[0] / units, (heights[-1] + pitch) / units)

    # Macros
    layout["macros"] = [
        (name, master, int(x) / units, int(y) / units)
        for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \w+", text, re.M)
        if "sram" in master
    ]

    # met5 stripes of each supply, and met5 in signal routing
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    stripes = defaultdict(set)
    for net_block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = net_block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) met5 (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net_block):
            width, x1, y1 = int(width), int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = width // 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            stripes[net].add(tuple(round(value / units, 3) for value in box))
    layout["met5_stripes"] = stripes
    layout["met5_special_words"] = len(re.findall(r"\bmet5\b", special))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    layout["met5_signal_words"] = len(re.findall(r"\bmet5\b", nets.group(1))) if nets else 0
    return layout


def netlist_ports(path):
    head = open(path).read(400000)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);", head, re.M):
        if msb:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


def macro_width(path, master):
    text = open(path).read()
    match = re.search(r"MACRO %s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master), text, re.S)
    return float(match.group(1))


# Abstract

def read_lef_table(path):
    abstract = {"pins": defaultdict(list), "directions": {}, "uses": {}, "obs": defaultdict(list)}
    with open(path) as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if fields[0] == "size":
                abstract["size"] = (float(fields[1]), float(fields[2]))
                abstract["origin"] = (float(fields[3]), float(fields[4]))
                abstract["class"] = fields[5]
            elif fields[0] == "pin":
                name, direction, use, layer = fields[1:5]
                box = tuple(float(value) for value in fields[5:9])
                abstract["pins"][name].append((layer, box))
                abstract["directions"][name] = direction
                abstract["uses"][name] = use
            elif fields[0] == "obs":
                abstract["obs"][fields[1]].append(tuple(float(value) for value in fields[2:6]))
            else:
                raise ValueError(f"unread line in {path}: {fields}")
    if "size" not in abstract:
        raise ValueError(f"no size line in {path}")
    return abstract


def shape_edge(box, width, height, tolerance=0.0005):
    touching = []
    if abs(box[0]) <= tolerance:
        touching.append("west")
    if abs(box[2] - width) <= tolerance:
        touching.append("east")
    if abs(box[1]) <= tolerance:
        touching.append("south")
    if abs(box[3] - height) <= tolerance:
        touching.append("north")
    return touching


def check_lef(args):
    check = Check("lef")
    edges, layers = spec_pins(args.spec)
    abstract = read_lef_table(args.table)
    layout = read_def(args.def_file)
    ports = netlist_ports(args.netlist)
    width, height = abstract["size"]
    die_width, die_height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]

    # Outline
    check.note(f"size {width} x {height} um, die of the layout {die_width:.3f} x {die_height:.3f} um")
    check.expect(abs(width - die_width) < 0.0005 and abs(height - die_height) < 0.0005,
                 f"size {width} x {height} differs from the die {die_width:.3f} x {die_height:.3f}")
    check.expect(abstract["origin"] == (0.0, 0.0), f"origin {abstract['origin']} is not 0 0")
    check.expect(abstract["class"] == "BLOCK", f"class {abstract['class']} is not BLOCK")

    # Signal pins by edge
    signal_pins = [name for name, use in abstract["uses"].items() if use not in ("POWER", "GROUND")]
    check.expect(set(signal_pins) == set(ports),
                 f"signal pins and netlist ports differ: {sorted(set(signal_pins) ^ set(ports))[:8]}")
    by_edge = defaultdict(list)
    for name in sorted(signal_pins):
        shapes = abstract["pins"][name]
        sides = {side for _, box in shapes for side in shape_edge(box, width, height)}
        if not check.expect(len(shapes) >= 1 and len(sides) == 1, f"{name} touches edges {sorted(sides)}"):
            continue
        side = sides.pop()
        by_edge[side].append(name)
        for layer, _ in shapes:
            check.expect(layer == layers[side], f"{name} on the {side} edge is on {layer}, not {layers[side]}")
        matching = [edge for edge in EDGES if any(fnmatch.fnmatchcase(base_name(name), pattern)
                                                   for pattern in edges[edge]["patterns"])]
        check.expect(matching == [side], f"{name} lies on the {side} edge, the specification puts it on {matching}")
        if name in ports:
            expected = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]
            check.expect(abstract["directions"][name] == expected,
                         f"{name} is {abstract['directions'][name]} in the abstract and {ports[name]} in the netlist")
    for edge in EDGES:
        count = len(by_edge[edge])
        check.note(f"{edge:5s} {count:3d} pins on {layers[edge]} (specification {edges[edge]['count']})")
        check.expect(count == edges[edge]["count"], f"{count} pins on the {edge} edge, the specification gives {edges[edge]['count']}")

    def centre(name, axis):
        layer, box = abstract["pins"][name][0]
        return (box[axis] + box[axis + 2]) / 2

    # Lane bands on the west edge
    west = edges["west"]["text"]
    bands = re.search(r"in (\w+) bands of one \w+ of the core height, lane 0 at the north, ([\d.]+) um apart", west)
    if check.expect(bands is not None, "the west row of the Pins section gives no lane bands"):
        band_count = NUMBER_WORDS[bands.group(1)]
        spacing = float(bands.group(2))
        core_bottom, core_top = layout["core_y"]
        band_height = (core_top - core_bottom) / band_count
        data_per_lane = len([name for name in ports if base_name(name) == "lane_data"]) // band_count
        lane_spans = {}
        for lane in range(band_count):
            names = [f"lane_valid[{lane}]"] + [f"lane_data[{data_per_lane * lane + bit}]" for bit in range(data_per_lane)]
            missing = [name for name in names if name not in abstract["pins"]]
            if not check.expect(not missing, f"lane {lane} has no pins {missing[:4]}"):
                continue
            heights = sorted(centre(name, 1) for name in names)
            top, bottom = core_top - lane * band_height, core_top - (lane + 1) * band_height
            lane_spans[lane] = (heights[0], heights[-1])
            check.expect(bottom <= heights[0] and heights[-1] <= top,
                         f"lane {lane} spans {heights[0]:.2f} to {heights[-1]:.2f} um, outside its band {bottom:.2f} to {top:.2f}")
            gaps = {round(b - a, 3) for a, b in zip(heights, heights[1:])}
            check.expect(gaps == {spacing}, f"lane {lane} pins are {sorted(gaps)} um apart, not {spacing}")
        if 3 in lane_spans and 4 in lane_spans:
            for name in ("clk_rx", "rst_rx_n"):
                y = centre(name, 1)
                check.expect(lane_spans[4][1] < y < lane_spans[3][0],
                             f"{name} at {y:.2f} um is not between receivers 1 and 2 "
                             f"({lane_spans[4][1]:.2f} to {lane_spans[3][0]:.2f} um)")

    # Core clock and test controls below the centre channel, scan pairs side by side
    columns = sorted({x for _, _, x, _ in layout["macros"]})
    if check.expect(len(columns) == 2, f"the layout has macro columns at {columns}, not two"):
        channel = (columns[0] + macro_width(args.macro_lef, layout["macros"][0][1]), columns[1])
        for name in ("clk_core", "rst_core_n", "scan_en", "scan_mode"):
            x = centre(name, 0)
            check.expect(channel[0] < x < channel[1],
                         f"{name} at x = {x:.2f} um is not below the centre channel ({channel[0]:.2f} to {channel[1]:.2f} um)")
    south = [name for _, name in sorted((centre(name, 0), name) for name in by_edge["south"])]
    for name in south:
        if base_name(name) == "scan_in":
            partner = f"scan_out[{bit_index(name)}]"
            if check.expect(partner in south, f"{name} has no {partner} on the south edge"):
                check.expect(abs(south.index(name) - south.index(partner)) == 1, f"{name} is not beside {partner}")

    # Supplies and met5
    for layer in ("met1", "met2", "met3", "met4"):
        covered = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in abstract["obs"][layer])
        check.expect(covered, f"{layer} is not obstructed over the whole block")
    met5_obstructions = {tuple(round(value, 3) for value in box) for box in abstract["obs"]["met5"]}
    met5_stripes = set().union(*layout["met5_stripes"].values())
    check.expect(met5_obstructions == met5_stripes,
                 f"met5 obstructions differ from the layout's straps: {sorted(met5_obstructions ^ met5_stripes)[:4]}")
    check.expect(layout["met5_signal_words"] == 0, f"signal routing uses met5 {layout['met5_signal_words']} times")
    for name, shapes in abstract["pins"].items():
        if abstract["uses"][name] not in ("POWER", "GROUND"):
            check.expect(all(layer != "met5" for layer, _ in shapes), f"signal pin {name} has a met5 shape")
    stripe_count = 0
    for net, stripes in sorted(layout["met5_stripes"].items()):
        pin_shapes = {tuple(round(value, 3) for value in box) for layer, box in abstract["pins"].get(net, []) if layer == "met5"}
        stripe_count += len(stripes)
        check.note(f"{net}: {len(stripes)} met5 straps in the layout, {len(pin_shapes)} met5 pin shapes in the abstract")
        check.expect(pin_shapes == stripes,
                     f"{net} met5 pin shapes differ from the layout's straps: {sorted(pin_shapes ^ stripes)[:4]}")
        check.expect(abstract["uses"].get(net) in ("POWER", "GROUND"), f"{net} is no supply pin of the abstract")
    check.expect(stripe_count > 0 and stripe_count == layout["met5_special_words"],
                 f"{layout['met5_special_words']} met5 entries in the layout's special nets, {stripe_count} read as straps")
    return check.finish()


# GDS

def check_gds(args):
    import klayout.db as db

    check = Check("gds")
    abstract = read_lef_table(args.table)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if not check.expect(top is not None and len(layout.top_cells()) == 1, f"{args.gds} has top cells {[c.name for c in layout.top_cells()]}"):
        return check.finish()
    width, height = abstract["size"]
    box = top.dbbox()
    check.note(f"top cell {top.name}, {layout.cells()} cells, extent {box.left} {box.bottom} {box.right} {box.top} um")
    check.expect(box.left >= 0 and box.bottom >= 0 and box.right <= width + 0.0005 and box.top <= height + 0.0005,
                 f"the layout's extent {box} leaves the abstract's {width} x {height}")

    # Pins drawn, labelled and on the abstract's shapes
    metal_numbers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
    labels = set()
    for layer_name, number in metal_numbers.items():
        pin_layer = layout.find_layer(number, 16)
        drawn_layer = layout.find_layer(number, 20)
        label_layer = layout.find_layer(number, 5)
        if label_layer is not None:
            labels |= {shape.text_string for shape in top.shapes(label_layer).each() if shape.is_text()}
        if pin_layer is None:
            continue
        pins = db.Region(top.shapes(pin_layer))
        drawn = db.Region(top.begin_shapes_rec(drawn_layer)) & pins.sized(2000) if drawn_layer is not None else db.Region()
        gaps = pins - drawn
        check.note(f"{layer_name}: {pins.count()} pin shapes, {pins.interacting(gaps).count()} not fully drawn")
        check.expect(gaps.is_empty(), f"{pins.interacting(gaps).count()} {layer_name} pin shapes are not fully drawn")
    names = set(abstract["pins"])
    check.expect(labels == names, f"labels and abstract pins differ: {sorted(labels ^ names)[:8]}")

    # met5 drawn exactly where the abstract has supply pins
    drawn_met5 = db.Region(top.begin_shapes_rec(layout.find_layer(72, 20)))
    drawn_met5.merge()
    pin_met5 = db.Region()
    for name, shapes in abstract["pins"].items():
        for layer, (x1, y1, x2, y2) in shapes:
            if layer == "met5":
                pin_met5.insert(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    pin_met5.merge()
    difference = drawn_met5 ^ pin_met5
    check.note(f"met5: {drawn_met5.area() * layout.dbu ** 2:.1f} um2 drawn, {pin_met5.area() * layout.dbu ** 2:.1f} um2 of supply pins")
    check.expect(difference.is_empty(), f"met5 drawn and supply pins differ by {difference.area() * layout.dbu ** 2:.3f} um2")
    return check.finish()


# Constraints

def strip_braces(line):
    previous = None
    while previous != line:
        previous = line
        line = re.sub(r"\{[^{}]*\}", "{}", line)
    return line


def check_sdc(args):
    check = Check("sdc")
    for path in args.sdc:
        lines = open(path).read().split("\n")
        clocks, propagated = set(), set()
        continued = False
        counts = defaultdict(int)
        for number, line in enumerate(lines, 1):
            bare = strip_braces(line)
            words = bare.split()
            if not words or words[0].startswith("#"):
                continued = False
                continue
            if not continued:
                counts[words[0]] += 1
                check.expect(words[0] in SDC_COMMANDS, f"{path}:{number} runs {words[0]}, no SDC command")
            check.expect("$" not in bare, f"{path}:{number} holds a variable: {line.strip()}")
            check.expect("/" not in bare, f"{path}:{number} names a path: {line.strip()}")
            for query in re.findall(r"\[\s*(\w+)", bare):
                check.expect(query in SDC_QUERIES, f"{path}:{number} computes [{query} ...]")
            clock = re.search(r"^create_clock .*-name (\S+)", line)
            if clock:
                clocks.add(clock.group(1))
            propagated |= set(re.findall(r"^set_propagated_clock \[get_clocks \{(\S+)\}\]", line))
            continued = line.rstrip().endswith("\\")
        check.note(f"{path}: {len(clocks)} clocks, {counts['set_input_delay']} input and {counts['set_output_delay']} "
                   f"output delays, {sum(counts.values())} commands")
        check.expect(clocks, f"{path} creates no clock")
        check.expect(clocks == propagated, f"{path} propagates {sorted(propagated)} of the clocks {sorted(clocks)}")
    return check.finish()


# Static timing against the sign-off

def read_figures(path, name):
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["name"] == name:
                figures[row["figure"]] = float(row["value"])
    return figures


def check_slack(args):
    check = Check("slack")
    figures = read_figures(args.figures, args.name)
    check.expect(len(figures) > 0, f"{args.figures} has no figures of {args.name}")
    rows = []
    for path in args.tables:
        with open(path) as handle:
            for fields in csv.reader(handle, delimiter="\t"):
                rows.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    seen = {(mode, corner) for mode, corner, _, _ in rows}
    for mode in args.modes:
        for corner in args.corners:
            check.expect((mode, corner) in seen, f"no timing of mode {mode} at {corner}")
    check.note(f"{'mode':6s} {'corner':14s} {'setup':>10s} {'hold':>10s}")
    for mode, corner, setup, hold in sorted(rows):
        check.note(f"{mode:6s} {corner:14s} {setup:10.6f} {hold:10.6f}")
    for label, figure, value in (("setup", "setup_slack_ns", min(row[2] for row in rows)),
                                 ("hold", "hold_slack_ns", min(row[3] for row in rows))):
        if not check.expect(figure in figures, f"{args.figures} has no {figure}"):
            continue
        difference = value - figures[figure]
        check.note(f"worst {label} {value:.6f} ns, sign-off {figures[figure]:.6f} ns, "
                   f"difference {difference * 1000:+.1f} ps (tolerance {args.tolerance * 1000:.0f} ps)")
        check.expect(abs(difference) <= args.tolerance,
                     f"worst {label} {value:.6f} ns is {difference * 1000:+.1f} ps from the sign-off's {figures[figure]:.6f} ns")
    return check.finish()


# Timing models against the block

def corner_conditions(corner):
    match = re.match(r"^\w\w_(n?)(\d+)C_(\d)v(\d+)$", corner)
    temperature = -int(match.group(2)) if match.group(1) else int(match.group(2))
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


KINDS = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "max", ("output", "min"): "min"}


def read_ports(path):
    """Header, ports and worst slack by arc of one port_paths.tcl table."""
    table = {"ports": {}, "arcs": {}}
    with open(path) as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if fields[0] == "table" and len(fields) == 6:
                table.update(side=fields[1], label=fields[2], mode=fields[3], corner=fields[4], liberty=fields[5])
            elif fields[0] == "port" and len(fields) == 3:
                table["ports"][fields[1]] = fields[2]
            elif fields[0] == "arc" and len(fields) == 7:
                port, direction, delay, edge, clock, slack = fields[1:]
                table["arcs"][(port, KINDS[(direction, delay)], edge, clock)] = float(slack)
            else:
                raise ValueError(f"unread line in {path}: {fields}")
    if "side" not in table:
        raise ValueError(f"no header in {path}")
    return table


def liberty_conditions(path):
    head = open(path).read(20000)
    temperature = float(re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head).group(1))
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", head).group(1))
    return temperature, voltage


def check_ports(args):
    check = Check("ports", hold_faults=True)
    ports = netlist_ports(args.netlist)
    blocks, models = {}, {}
    for path in args.block:
        table = read_ports(path)
        check.expect(table["side"] == "block", f"{path} is a {table['side']} table")
        blocks[(table["mode"], table["corner"])] = table
    for path in args.model:
        table = read_ports(path)
        check.expect(table["side"] == "model", f"{path} is a {table['side']} table")
        models[(table["label"], table["mode"], table["corner"])] = table
    for mode in args.modes:
        for corner in args.corners:
            check.expect((mode, corner) in blocks, f"no block table of mode {mode} at {corner}")
            for label in args.labels:
                check.expect((label, mode, corner) in models, f"no {label} table of mode {mode} at {corner}")
    extra = sorted(key for key in models if key[0] not in args.labels or key[1] not in args.modes or key[2] not in args.corners)
    check.expect(not extra, f"tables of no requested model, mode or corner: {extra}")

    # Each model against the block of its mode and corner
    summary = []
    for (label, mode, corner), model in sorted(models.items()):
        block = blocks.get((mode, corner))
        if block is None:
            continue
        name = f"{label} {mode} {corner}"
        temperature, voltage = liberty_conditions(model["liberty"])
        expected = corner_conditions(corner)
        check.expect((temperature, voltage) == expected,
                     f"{name}: {model['liberty']} is for {temperature:g} C and {voltage:g} V, "
                     f"{corner} is {expected[0]} C and {expected[1]} V")
        for side, table in (("block", block), ("model", model)):
            check.expect(table["ports"] == ports,
                         f"{name}: the {side} table's ports differ from the netlist's: "
                         f"{sorted(set(table['ports'].items()) ^ set(ports.items()))[:6]}")
        worst, worst_arc = 0.0, None
        for key in sorted(set(block["arcs"]) | set(model["arcs"])):
            port, kind, edge, clock = key
            arc = f"{name} {port} {kind} {edge} {clock}"
            block_slack, model_slack = block["arcs"].get(key), model["arcs"].get(key)
            if not check.expect(model_slack is not None, f"{arc}: the block has an arc, the model none"):
                continue
            if not check.expect(block_slack is not None, f"{arc}: the model has an arc, the block none"):
                continue
            difference = model_slack - block_slack
            if abs(difference) >= abs(worst):
                worst, worst_arc = difference, f"{port} {kind} {edge} {clock}"
            check.expect(abs(difference) <= args.tolerance,
                         f"{arc}: model {model_slack:.4f} ns, block {block_slack:.4f} ns, {difference * 1000:+.1f} ps")
        summary.append(f"{label:8s} {mode:6s} {corner:14s} {len(block['arcs']):5d} {len(model['arcs']):5d} "
                       f"{worst * 1000:+8.1f}  {worst_arc}")

    # Figures of every comparison, then every miss
    check.note(f"{'model':8s} {'mode':6s} {'corner':14s} {'block':>5s} {'model':>5s} {'diff ps':>8s}  largest on")
    for line in summary:
        check.note(line)
    check.note(f"{len(ports)} ports, tolerance {args.tolerance * 1000:.0f} ps, {len(check.faults)} misses")
    for fault in check.faults:
        print(f"  FAIL {fault}")
    return check.finish()


# Bad input

def shift_pin(args):
    """Copy an abstract with the shapes of one pin moved along x."""
    text = open(args.lef).read()
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(args.pin), re.escape(args.pin)), text, re.M | re.S)
    if not match:
        print(f"shift-pin: no pin {args.pin} in {args.lef}")
        return 1

    def moved(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        return f"RECT  {x1 + args.dx:.3f} {y1:.3f} {x2 + args.dx:.3f} {y2:.3f} ;"

    block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, match.group(0))
    open(args.out, "w").write(text[:match.start()] + block + text[match.end():])
    print(f"shift-pin: {args.pin} moved by {args.dx} um in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="abstract against the specification's Pins section and the layout")
    lef.add_argument("--table", required=True, help="the abstract as read back by lef_read.tcl")
    lef.add_argument("--spec", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--macro-lef", required=True)

    gds = commands.add_parser("gds", help="GDS against the abstract")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--table", required=True)
    gds.add_argument("--top", required=True)

    sdc = commands.add_parser("sdc", help="standalone constraints")
    sdc.add_argument("sdc", nargs="+")

    slack = commands.add_parser("slack", help="worst slack against the sign-off's figures")
    slack.add_argument("--figures", required=True)
    slack.add_argument("--name", required=True, help="the sign-off configuration whose figures are compared")
    slack.add_argument("--modes", nargs="+", required=True)
    slack.add_argument("--corners", nargs="+", required=True)
    slack.add_argument("--tolerance", type=float, default=SLACK_TOLERANCE, help="ns")
    slack.add_argument("--tables", nargs="+", required=True)

    ports = commands.add_parser("ports", help="timing models' port arcs against the block's")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--modes", nargs="+", required=True)
    ports.add_argument("--corners", nargs="+", required=True)
    ports.add_argument("--labels", nargs="+", required=True, help="the models that must have a table of every mode and corner")
    ports.add_argument("--block", nargs="+", required=True, help="the block's tables")
    ports.add_argument("--model", nargs="+", required=True, help="the models' tables")
    ports.add_argument("--tolerance", type=float, default=PORT_TOLERANCE, help="ns")

    shift = commands.add_parser("shift-pin", help="copy an abstract with one pin moved")
    shift.add_argument("--lef", required=True)
    shift.add_argument("--pin", required=True)
    shift.add_argument("--dx", type=float, required=True, help="um")
    shift.add_argument("--out", required=True)

    args = parser.parse_args()
    runner = {"lef": check_lef, "gds": check_gds, "sdc": check_sdc, "slack": check_slack, "ports": check_ports,
              "shift-pin": shift_pin}[args.command]
    try:
        status = runner(args)
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        print(f"{args.command}: FAIL, could not run: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
