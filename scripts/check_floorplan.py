#!/usr/bin/env python3
"""Floorplan and scan check of the placed csi_agg"""

import argparse
import fnmatch
import os
import re
import shutil
import sys
from collections import defaultdict

MACRO_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
CLOCK_CELLS = re.compile(r"__(s?dlclkp|clkdlybuf\w*|clkbuf|clkinv\w*|buf|bufinv|inv)_\d+$")
REPEATER = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?)df\w+_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df\w+_\d+$")
SIDE_GROUPS = {
    "west": ["lane_data[*]", "lane_valid[*]", "clk_rx", "rst_rx_n"],
    "east": ["usb_*"],
    "north": ["reg_*", "clk_reg", "rst_reg_n"],
    "south": ["clk_core", "rst_core_n", "scan_*"],
}


def unescape(name):
    return name.replace("\\", "")


def tcl_glob(pattern):
    return pattern.replace("\\[", "[[]").replace("\\]", "[]]")


# Settings

def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


# Library views

def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            outputs = set(re.findall(r"PIN (\S+)\s+(?:ANTENNA\w+\s+[\d.]+\s*;\s+)*DIRECTION OUTPUT", body))
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "outputs": outputs,
            }
    return masters


# Layout

def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    layout = {}
    layout["units"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    layout["die"] = [int(value) for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        rows.append((x, y, x + count_x * step_x, count_y))
    layout["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        name, _, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pins[unescape(name)] = {
            "layers": set(re.findall(r"\+ LAYER (\w+)", rest)),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": (re.search(r"\+ USE (\w+)", rest) or re.search("()", "")).group(1) or "SIGNAL",
            "direction": (re.search(r"\+ DIRECTION (\w+)", rest) or re.search("()", "")).group(1),
        }
    layout["pins"] = pins

    blockages = []
    for match in re.finditer(r"^\s*- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES"), re.M):
        kind = "soft" if "SOFT" in match.group(1) else "partial" if "PARTIAL" in match.group(1) else "hard"
        blockages.append((kind, [int(value) for value in match.groups()[1:]]))
    layout["blockages"] = blockages

    layout["regions"] = [(match.group(1), [int(value) for value in match.groups()[1:5]], match.group(6))
                         for match in re.finditer(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ TYPE (\w+)",
                                                  section(text, "REGIONS"), re.M)]

    nets = {}
    signal_layers = defaultdict(set)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        name = unescape(match.group(1))
        body = match.group(2)
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", body):
            signal_layers[layer].add(name)
    layout["nets"] = nets
    layout["signal_layers"] = signal_layers

    special = defaultdict(list)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "SPECIALNETS"), re.M | re.S):
        name = match.group(1)
        for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?",
                                match.group(2)):
            layer, width, x1, y1, x2, y2 = wire.groups()
            if x2 is None:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            special[name].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    layout["special"] = special
    return layout


class Checker:
    def __init__(self, layout, settings, masters):
        self.layout = layout
        self.settings = settings
        self.masters = masters
        self.units = layout["units"]
        self.failures = []

    def um(self, value):
        return value / self.units

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
            print("  FAIL " + message)
        return condition

    def component_box(self, name):
        component = self.layout["components"][name]
        master = self.masters[component["master"]]
        width = round(master["width"] * self.units)
        height = round(master["height"] * self.units)
        if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def core(self):
        rows = self.layout["rows"]
        row_height = round(2.72 * self.units)
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[1] for row in rows) + row_height)

    # Settings that the floorplan and routing targets fix
    def check_settings(self):
        print("check: flow settings")
        settings = self.settings
        self.check(abs(float(settings["CORE_UTILIZATION"]) - 45) <= 1,
                   "CORE_UTILIZATION is %s, not the starting 45" % settings["CORE_UTILIZATION"])
        self.check(abs(float(settings["CORE_ASPECT_RATIO"]) - 1.4) <= 0.05,
                   "CORE_ASPECT_RATIO is %s, not about 1.4" % settings["CORE_ASPECT_RATIO"])
        self.check(settings["MIN_ROUTING_LAYER"] == "met1" and settings["MAX_ROUTING_LAYER"] == "met4",
                   "signal layers are %s to %s, not met1 to met4" % (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]))
        self.check({settings["IO_PLACER_H"], settings["IO_PLACER_V"]} <= {"met2", "met3"},
                   "pin layers %s and %s are not met2 and met3" % (settings["IO_PLACER_H"], settings["IO_PLACER_V"]))
        self.check(settings["MACRO_ORIENTATIONS"] == ["MX", "R0", "MX", "R0"],
                   "macro orientations %s, not MX R0 MX R0" % settings["MACRO_ORIENTATIONS"])
        self.check(int(settings["SCAN_CHAIN_MAX_LENGTH"]) <= 1000, "chain length limit above 1,000")
        self.check(int(settings["SCAN_CHAIN_COUNT"]) <= 16, "more than 16 chains")
        self.check(min(float(value) for value in settings["MACRO_PLACE_HALO"]) > 0, "no macro halo")

    # Outline and utilization
    def check_outline(self):
        print("check: outline and utilization")
        llx, lly, urx, ury = self.core()
        width, height = self.um(urx - llx), self.um(ury - lly)
        print("  core %.1f x %.1f um, aspect %.3f" % (width, height, width / height))
        self.check(1.35 <= width / height <= 1.45, "core aspect %.3f is not about 1.4" % (width / height))
        area = 0.0
        for name, component in self.layout["components"].items():
            master = self.masters.get(component["master"])
            if master is None:
                self.check(False, "no LEF size for %s" % component["master"])
                continue
            if "__fill" not in component["master"]:
                area += master["width"] * master["height"]
        utilization = 100.0 * area / (width * height)
        print("  utilization %.1f%%" % utilization)
        self.check(42.0 <= utilization <= 49.0, "utilization %.1f%% is not about 45%%" % utilization)
        for row in self.layout["rows"]:
            self.check(self.um(row[2] - row[0]) >= float(self.settings["MIN_ROW_WIDTH"]) - 1e-6,
                       "row at (%.2f, %.2f) is under %s um" % (self.um(row[0]), self.um(row[1]), self.settings["MIN_ROW_WIDTH"]))

    # Macro columns, orientation, edges, halos and channel blockages
    def check_macros(self):
        print("check: macros")
        components = self.layout["components"]
        if not self.check(MACRO_MASTER in self.masters, "no LEF for %s" % MACRO_MASTER):
            return
        macros = [name for name, component in components.items() if component["master"] == MACRO_MASTER]
        if not self.check(len(macros) == 8, "%d pool macros, not 8" % len(macros)):
            return
        columns = defaultdict(list)
        for name in macros:
            self.check(components[name]["status"] == "FIXED", "macro %s is not fixed" % name)
            columns[components[name]["x"]].append(name)
        if not self.check(len(columns) == 2 and all(len(names) == 4 for names in columns.values()),
                          "macros do not stand in two columns of four"):
            return
        llx, lly, urx, ury = self.core()
        west_x, east_x = sorted(columns)
        macro_width = round(self.masters[MACRO_MASTER]["width"] * self.units)
        west_strip = self.um(west_x - llx)
        channel = self.um(east_x - west_x - macro_width)
        east_strip = self.um(urx - east_x - macro_width)
        print("  west strip %.1f um, center channel %.1f um, east strip %.1f um" % (west_strip, channel, east_strip))
        self.check(abs(channel - float(self.settings["MACRO_COLUMN_CHANNEL"])) < 1.0, "center channel is %.1f um" % channel)
        self.check(west_strip >= east_strip, "west strip narrower than east strip")
        grid = float(self.settings["MACRO_TOP_EDGE_GRID"])
        offset = float(self.settings["MACRO_TOP_EDGE_OFFSET"])
        halo_x, halo_y = (round(float(value) * self.units) for value in self.settings["MACRO_PLACE_HALO"])
        hard = [box for kind, box in self.layout["blockages"] if kind == "hard"]
        steering = [(kind, box) for kind, box in self.layout["blockages"] if kind != "hard"]
        for x in (west_x, east_x):
            names = sorted(columns[x], key=lambda name: components[name]["y"])
            orientations = [DEF_ORIENT.get(components[name]["orient"]) for name in names]
            self.check(orientations == ["MX", "R0", "MX", "R0"],
                       "column at %.1f um is %s from the south, not MX R0 MX R0" % (self.um(x), " ".join(map(str, orientations))))
            boxes = [self.component_box(name) for name in names]
            for name, box in zip(names, boxes):
                top = self.um(box[3])
                remainder = (top - offset) % grid
                self.check(min(remainder, grid - remainder) < 0.01,
                           "macro %s top edge %.2f um is not %.1f um above a %.1f um line" % (name, top, offset, grid))
                halo = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
                self.check(any(b[0] <= halo[0] and b[1] <= halo[1] and b[2] >= halo[2] and b[3] >= halo[3] for b in hard),
                           "macro %s has no halo blockage" % name)
            gaps = [self.um(boxes[index + 1][1] - boxes[index][3]) for index in range(3)]
            print("  column at %.1f um: channels %s um" % (self.um(x), " ".join("%.1f" % gap for gap in gaps)))
            self.check(gaps[0] > gaps[1] and gaps[2] > gaps[1], "write channels are not wider than the read channel")
            for index in (0, 2):
                low, high = boxes[index][3], boxes[index + 1][1]
                self.check(any(kind == "soft" and box[0] <= x and box[2] >= x + macro_width and box[1] <= low + halo_y and box[3] >= high - halo_y
                               for kind, box in steering) or not steering,
                           "write channel above macro %s has no soft blockage" % names[index])
        for name in macros:
            box = self.component_box(name)
            below = DEF_ORIENT.get(components[name]["orient"]) == "MX"
            beside = [region for region in self.layout["regions"] if region[2] == "FENCE"
                      and box[0] <= region[1][0] and region[1][2] <= box[2]
                      and (region[1][3] <= box[1] if below else region[1][1] >= box[3])
                      and min(abs(region[1][3] - box[1]), abs(region[1][1] - box[3])) <= 2 * halo_y]
            self.check(len(beside) == 1, "macro %s has no read register fence on its read side" % name)

        if not self.legalized():
            print("  note: cells are not legalized yet, so cells in halos are not judged")
            return
        inside = []
        for name, component in components.items():
            if component["master"] == MACRO_MASTER or component["x"] is None:
                continue
            master = self.masters[component["master"]]
            cx = component["x"] + master["width"] * self.units / 2
            cy = component["y"] + master["height"] * self.units / 2
            if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in hard):
                inside.append(name)
        self.check(not inside, "%d cells lie in macro halos, for example %s" % (len(inside), inside[:3]))

    def legalized(self):
        row_heights = {row[1] for row in self.layout["rows"]}
        site = round(0.46 * self.units)
        origin = min(row[0] for row in self.layout["rows"])
        for component in self.layout["components"].values():
            if component["master"] == MACRO_MASTER or component["x"] is None:
                continue
            if component["y"] not in row_heights or (component["x"] - origin) % site:
                return False
        return True

    # Pin sides, layers and lane order
    def check_pins(self):
        print("check: pins")
        die_llx, die_lly, die_urx, die_ury = self.layout["die"]
        sides = {}
        for name, pin in self.layout["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            self.check(pin["layers"] and pin["layers"] <= {"met2", "met3"},
                       "pin %s is on %s, not met2 or met3" % (name, " ".join(sorted(pin["layers"]))))
            if pin["x"] is None:
                self.check(False, "pin %s is not placed" % name)
                continue
            distances = {"west": pin["x"] - die_llx, "east": die_urx - pin["x"],
                         "south": pin["y"] - die_lly, "north": die_ury - pin["y"]}
            sides[name] = min(distances, key=distances.get)
        for side, patterns in SIDE_GROUPS.items():
            for name in sides:
                if any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns):
                    self.check(sides[name] == side, "pin %s is on the %s edge, not %s" % (name, sides[name], side))
        pins = self.layout["pins"]
        previous_low = None
        for lane in range(8):
            names = ["lane_valid[%d]" % lane] + ["lane_data[%d]" % (16 * lane + bit) for bit in range(16)]
            if not self.check(all(name in pins and pins[name]["y"] is not None for name in names), "lane %d pins missing" % lane):
                return
            heights = [pins[name]["y"] for name in names]
            if previous_low is not None:
                self.check(max(heights) < previous_low, "lane %d is not south of lane %d" % (lane, lane - 1))
            previous_low = min(heights)
            span = self.um(max(heights) - min(heights))
            self.check(span < 0.5 * self.um(die_ury - die_lly) / 8, "lane %d pins are spread over %.1f um" % (lane, span))

    # Supply and signal layers
    def check_layers(self):
        print("check: routing layers")
        for layer, names in self.layout["signal_layers"].items():
            self.check(layer in ("li1", "met1", "met2", "met3", "met4"),
                       "%d signal nets are routed on %s" % (len(names), layer))
        for name, wires in self.layout["special"].items():
            self.check(name in ("VDD", "VSS"), "special net %s besides the supplies" % name)
        for name in ("VDD", "VSS"):
            wires = self.layout["special"].get(name, [])
            layers = {wire[0] for wire in wires}
            self.check({"met1", "met4", "met5"} <= layers, "%s grid lacks %s" % (name, " ".join(sorted({"met1", "met4", "met5"} - layers))))
            met5 = [wire for wire in wires if wire[0] == "met5"]
            for macro, component in self.layout["components"].items():
                if component["master"] != MACRO_MASTER:
                    continue
                box = self.component_box(macro)
                self.check(any(min(w[2], w[4]) <= box[0] and max(w[2], w[4]) >= box[2] and box[1] < w[3] < box[3] for w in met5),
                           "no %s met5 strap crosses macro %s" % (name, macro))

    # Scan chains
    def clock_port(self, net, drivers):
        for _ in range(64):
            if net in self.layout["pins"] and self.layout["pins"][net]["direction"] == "INPUT":
                return net
            for inst, pin in self.layout["nets"].get(net, []):
                if inst == "PIN" and pin in self.layout["pins"] and self.layout["pins"][pin]["direction"] == "INPUT":
                    return pin
            driver = drivers.get(net)
            if driver is None:
                return None
            inst = driver
            master = self.layout["components"][inst]["master"]
            kind = CLOCK_CELLS.search(master)
            if kind is None:
                return None
            input_pin = "CLK" if "dlclkp" in kind.group(1) else "A"
            net = self.pin_net.get((inst, input_pin))
            if net is None:
                return None
        return None

    def data_source(self, flop, drivers):
        """Clock port of the flop behind a D pin, or tie for a constant"""
        net = self.pin_net.get((flop, "D"))
        for _ in range(64):
            inst = drivers.get(net)
            if inst is None:
                return None
            master = self.layout["components"][inst]["master"]
            if "__conb_" in master:
                return "tie"
            if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
                clock_pin = "CLK_N" if (inst, "CLK_N") in self.pin_net else "CLK"
                return self.clock_port(self.pin_net.get((inst, clock_pin)), drivers)
            if not REPEATER.search(master):
                return None
            net = self.pin_net.get((inst, "A"))
        return None

    def check_chains(self):
        print("check: scan chains")
        components = self.layout["components"]
        self.pin_net = {}
        loads = defaultdict(list)
        drivers = {}
        for net, connections in self.layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                self.pin_net[(inst, pin)] = net
                master = self.masters.get(components[inst]["master"], {"outputs": set()})
                if pin in master["outputs"]:
                    drivers[net] = inst
                else:
                    loads[net].append((inst, pin))
        port_loads = defaultdict(list)
        for net, connections in self.layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    port_loads[net].append(pin)

        # Spare flops stay off the chains, and the spare-cell report checks their ties
        spare = self.settings["SPARE_PREFIX"] + "_"
        flops = {name for name, component in components.items()
                 if SCAN_FLOP.match(component["master"]) and not unescape(name).startswith(spare)}
        plain = [name for name, component in components.items() if PLAIN_FLOP.match(component["master"])]
        self.check(not plain, "%d flops have no scan twin, for example %s" % (len(plain), plain[:1]))

        # Follow scan data through buffers and inverters to the next scan pin or scan output
        def next_hops(net):
            found = []
            pending = [(net, 0)]
            seen = set()
            while pending:
                current, inversions = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                found += [("port", port, inversions) for port in port_loads[current] if port.startswith("scan_out[")]
                for inst, pin in loads[current]:
                    master = components[inst]["master"]
                    repeater = REPEATER.search(master)
                    if pin == "SCD" and inst in flops:
                        found.append(("flop", inst, inversions))
                    elif repeater and pin == "A":
                        output = self.pin_net.get((inst, "X")) or self.pin_net.get((inst, "Y"))
                        if output:
                            pending.append((output, inversions + ("inv" in repeater.group(1))))
            return found

        first_stage = [tcl_glob(pattern) for pattern in self.settings["SCAN_SYNC_STAGES"]]

        def domains_of(flop):
            clock_pin = "CLK_N" if (flop, "CLK_N") in self.pin_net else "CLK"
            return self.clock_port(self.pin_net.get((flop, clock_pin)), drivers)
        chained = set()
        limit = int(self.settings["SCAN_CHAIN_MAX_LENGTH"])
        for index in range(int(self.settings["SCAN_CHAIN_COUNT"])):
            start = "scan_in[%d]" % index
            net = next((net for net, ports in port_loads.items() if start in ports), None)
            members = []
            end = None
            inverted = 0
            while net is not None and end is None:
                hops = next_hops(net)
                if len(hops) != 1:
                    self.check(False, "chain %d branches or breaks after %d flops (%d next pins)" % (index, len(members), len(hops)))
                    break
                kind, target, inversions = hops[0]
                inverted += inversions % 2
                if kind == "port":
                    end = target
                    break
                if target in chained or len(members) > len(flops):
                    self.check(False, "chain %d loops at %s" % (index, target))
                    break
                members.append(target)
                chained.add(target)
                net = self.pin_net.get((target, "Q"))
            if not self.check(end == "scan_out[%d]" % index, "chain %d from %s ends at %s" % (index, start, end)):
                continue
            domains = set()
            falling_after_rising = False
            seen_rising = False
            for flop in members:
                clock_pin = "CLK_N" if (flop, "CLK_N") in self.pin_net else "CLK"
                domains.add(self.clock_port(self.pin_net.get((flop, clock_pin)), drivers))
                if clock_pin == "CLK":
                    seen_rising = True
                elif seen_rising:
                    falling_after_rising = True
            print("  chain %d: %d flops on %s, %d inverting links" % (index, len(members), " ".join(sorted(map(str, domains))), inverted))
            self.check(len(members) <= limit, "chain %d has %d flops, over %d" % (index, len(members), limit))
            self.check(len(domains) == 1 and None not in domains, "chain %d mixes clock domains %s" % (index, sorted(map(str, domains))))
            self.check(not falling_after_rising, "chain %d shifts from a rising-edge flop into a falling-edge one" % index)
            if members:
                last = members[-1]
                self.check(not any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stage),
                           "chain %d ends on synchronizer flop %s by name" % (index, last))
                source = self.data_source(last, drivers)
                self.check(source != "tie" and (source is None or source == domains_of(last)),
                           "chain %d ends on %s, which samples %s like a synchronizer first stage" % (index, last, source))
        self.check(len(chained) == len(flops), "%d scan flops are on no chain" % (len(flops) - len(chained)))

        # Scan enable tree
        scan_enable = next((net for net, ports in port_loads.items() if "scan_en" in ports), None)
        fanout = int(self.settings["SCAN_ENABLE_FANOUT"])
        pending = [scan_enable] if scan_enable else []
        self.check(bool(pending), "scan_en drives nothing")
        while pending:
            net = pending.pop()
            self.check(len(loads[net]) <= fanout, "scan enable net %s drives %d pins" % (net, len(loads[net])))
            for inst, pin in loads[net]:
                if REPEATER.search(components[inst]["master"]):
                    pending.append(self.pin_net.get((inst, "X")) or self.pin_net.get((inst, "Y")))


def run(def_path, settings_path, lef_paths):
    print("check_floorplan: %s" % def_path)
    checker = Checker(read_def(def_path), read_settings(settings_path), read_lefs(lef_paths))
    checker.check_settings()
    checker.check_outline()
    checker.check_macros()
    checker.check_pins()
    checker.check_layers()
    checker.check_chains()
    return checker.failures


# Broken copies that the check must reject
def broken_copies(def_path, settings_path, folder):
    text = open(def_path).read()
    layout = read_def(def_path)
    os.makedirs(folder, exist_ok=True)
    copies = []

    # Turn the first macro to R0
    macro = re.search(r"(^\s*- \S+ %s \+ FIXED \( -?\d+ -?\d+ \) )FS" % MACRO_MASTER, text, re.M)
    copies.append(("macro orientation", text[:macro.start()] + macro.group(1) + "N" + text[macro.end():], None))

    # Swap the places of lane 0 and lane 7
    def lane_place(lane):
        return re.search(r"^\s*- lane_valid\\?\[%d\\?\] .*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))" % lane, text, re.M | re.S)
    first, last = lane_place(0), lane_place(7)
    swapped = text[:first.start(1)] + last.group(1) + text[first.end(1):last.start(1)] + first.group(1) + text[last.end(1):]
    copies.append(("lane order", swapped, None))

    # Move a usb pin onto met5
    copies.append(("pin layer", re.sub(r"(- usb_valid .*?\+ LAYER )met\d", r"\1met5", text, count=1, flags=re.S), None))

    # Clock a scan flop of a clk_rx chain from clk_reg
    clock = re.search(r"^\s*- clk_rx \( PIN clk_rx \)(.*?);\s*$", text, re.M | re.S)
    flop = next(match for match in re.finditer(r" \( (\S+) CLK \)", clock.group(1))
                if SCAN_FLOP.match(layout["components"][unescape(match.group(1))]["master"]))
    moved = text[:clock.start(1)] + clock.group(1).replace(flop.group(0), "", 1) + text[clock.end(1):]
    moved = re.sub(r"^(\s*- clk_reg \( PIN clk_reg \))", lambda match: match.group(1) + flop.group(0), moved, count=1, flags=re.M)
    copies.append(("mixed clock domains", moved, None))

    # Name the last flop of chain 0 as a synchronizer first stage
    scan_out = next(net for net, connections in layout["nets"].items() if ("PIN", "scan_out[0]") in connections)
    last = next(inst for inst, pin in layout["nets"][scan_out] if pin == "Q")
    raw = next(match.group(1) for match in re.finditer(r"^\s*- (\S+) sky130", text, re.M) if unescape(match.group(1)) == last)
    renamed = re.sub(r"(?<=[ (])%s(?=[ )])" % re.escape(raw), lambda match: "u_probe_sync.stage\\[0\\]", text)
    copies.append(("chain end on a synchronizer", renamed, None))

    # Raise the starting utilization in the settings
    settings = open(settings_path).read()
    copies.append(("utilization setting", text, re.sub(r"^set CORE_UTILIZATION \S+", "set CORE_UTILIZATION 60", settings, flags=re.M)))

    paths = []
    for index, (label, layout_text, settings_text) in enumerate(copies):
        broken_def = os.path.join(folder, "broken_%d.def" % index)
        open(broken_def, "w").write(layout_text)
        broken_settings = settings_path
        if settings_text is not None:
            broken_settings = os.path.join(folder, "broken_%d.tcl" % index)
            open(broken_settings, "w").write(settings_text)
        paths.append((label, broken_def, broken_settings))
    return paths


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--self-test", metavar="FOLDER", help="also check that broken copies written there fail")
    arguments = parser.parse_args()
    for path in [arguments.def_path, arguments.settings] + arguments.lef:
        if not os.path.isfile(path):
            print("check_floorplan: FAIL, missing input %s" % path)
            return 1

    failures = run(arguments.def_path, arguments.settings, arguments.lef)
    if failures:
        print("check_floorplan: FAIL, %d faults" % len(failures))
        return 1
    print("check_floorplan: PASS")

    if arguments.self_test:
        shutil.rmtree(arguments.self_test, ignore_errors=True)
        missed = 0
        for label, broken_def, broken_settings in broken_copies(arguments.def_path, arguments.settings, arguments.self_test):
            print("self-test: %s" % label)
            if run(broken_def, broken_settings, arguments.lef):
                print("self-test: %s rejected" % label)
            else:
                print("self-test: FAIL, %s passed" % label)
                missed += 1
        if missed:
            return 1
        print("self-test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
