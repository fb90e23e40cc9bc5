#!/usr/bin/env python3
"""Spare cell clusters of the placed csi_agg"""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

import numpy

from check_floorplan import read_settings

NEEDED_SETTINGS = ("SPARE_PREFIX", "SPARE_CELLS", "SPARE_HOLD_CELL", "SPARE_HIGH_PINS", "SPARE_REACH", "SPARE_REGIONS",
                   "MACRO_MASTER", "MACRO_PLACE_HALO", "TAP_CELL_NAME", "ENDCAP_CELL_NAME")
ROTATED = {"E", "W", "FE", "FW"}

# Match physical-only cells
PHYSICAL_NAME = re.compile(r"__(fill|decap|lpflow_decapkapwr|tap|tapvgnd2?|tapvpwrvgnd|diode|fakediode)_\d+$")
PHYSICAL_CLASS = re.compile(r"^(CORE (SPACER|WELLTAP|ANTENNACELL)|ENDCAP)")

# Parse DEF statements
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)(?=\s|$)")
PORT = re.compile(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*);\s*$", re.S)
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(\+.*|;)?\s*$", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
SYNTHESIZED = re.compile(r"\(\s*\S+\s+\S+\s+\+\s+SYNTHESIZED\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")

CHUNK = 2048

# Use one worker per broken copy, which keeps the self-test within four CPU threads.
COPY_WORKERS = 3


class InputError(Exception):
    pass


def shorten(items, count=4):
    return ", ".join(items[:count]) + (" and %d more" % (len(items) - count) if len(items) > count else "")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Load the settings

def load_settings(path):
    if not os.path.isfile(path):
        raise InputError("missing file %s" % path)
    settings = read_settings(path)
    missing = [name for name in NEEDED_SETTINGS if name not in settings]
    if missing:
        raise InputError("missing setting %s in %s" % (" ".join(missing), path))
    cells = settings["SPARE_CELLS"]
    if not isinstance(cells, list) or not cells or len(cells) % 3:
        raise InputError("SPARE_CELLS is not a list of kind, master and count triples")
    kinds = {}
    for index in range(0, len(cells), 3):
        kind, master, count = cells[index:index + 3]
        if not count.isdigit() or kind in kinds:
            raise InputError("SPARE_CELLS entry %s %s %s is not a new kind with a count" % (kind, master, count))
        kinds[kind] = (master, int(count))
    try:
        reach = float(settings["SPARE_REACH"])
        halo = [float(value) for value in settings["MACRO_PLACE_HALO"]]
    except (TypeError, ValueError):
        raise InputError("SPARE_REACH or MACRO_PLACE_HALO is not a number")
    if len(halo) != 2:
        raise InputError("MACRO_PLACE_HALO is not an x and y pair")

    def as_list(value):
        return value if isinstance(value, list) else [value]

    return {
        "prefix": settings["SPARE_PREFIX"],
        "kinds": kinds,
        "hold": settings["SPARE_HOLD_CELL"],
        "high_pins": set(as_list(settings["SPARE_HIGH_PINS"])),
        "reach": reach,
        "regions": as_list(settings["SPARE_REGIONS"]),
        "macro": settings["MACRO_MASTER"],
        "halo": halo,
        "tap": settings["TAP_CELL_NAME"],
        "endcap": settings["ENDCAP_CELL_NAME"],
    }


# Read the LEF masters

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("missing file %s" % path)
        macro = name = pin = pin_name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    name = words[1]
                    macro = masters[name] = {"class": "", "width": None, "height": None, "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif key == "PIN" and len(words) > 1:
                    pin_name = words[1]
                    pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL"}
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == name:
                        macro = pin = None
                elif pin is not None:
                    if key == "DIRECTION" and len(words) > 1:
                        pin["direction"] = words[1]
                    elif key == "USE" and len(words) > 1:
                        pin["use"] = words[1]
                elif key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["width"], macro["height"] = float(words[1]), float(words[3].rstrip(";"))
    for master in masters.values():
        pins = master["pins"]
        signal = {pin: info for pin, info in pins.items() if info["use"] not in ("POWER", "GROUND")}
        master["inputs"] = {pin for pin, info in signal.items() if info["direction"] == "INPUT"}
        master["outputs"] = {pin for pin, info in signal.items() if info["direction"] in ("OUTPUT", "INOUT")}
    return masters


# Read the DEF
# Record every statement that does not parse, because the check must refuse a file it has not read in full.

def read_def(path):
    if not os.path.isfile(path):
        raise InputError("missing file %s" % path)
    layout = {"units": None, "rows": [], "components": {}, "ports": {}, "nets": {}, "unparsed": [],
              "declared": {}, "duplicates": []}
    components = layout["components"]
    nets = layout["nets"]
    section = None
    statement = []
    start = 0
    head_done = False
    head = []

    def unparsed(kind, number, text):
        layout["unparsed"].append((kind, number, " ".join(text.split())[:160]))

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # Find the sections
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("ROW "):
                    match = ROW.match(line)
                    if not match:
                        unparsed("row", number, line)
                        continue
                    x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
                    width = count_x * step_x if count_y == 1 else step_x
                    layout["rows"].append((x, y, x + width))
                elif line[:1].isalpha():
                    words = line.split()
                    if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                        section = words[0]
                        layout["declared"][section] = int(words[1])
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section not in ("COMPONENTS", "PINS", "NETS"):
                continue
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("- ") or stripped == "-":
                if statement or head:
                    unparsed(section.lower(), start, " ".join(head or statement))
                statement, head, head_done, start = [], [], False, number
            elif not statement and not head:
                unparsed(section.lower(), number, stripped)
                continue
            ends = stripped.endswith(";")

            # Read net connections, skip routes
            if section == "NETS":
                if not head_done:
                    if stripped.startswith(("+", "NEW")) and head:
                        head_done = True
                    else:
                        head.append(stripped)
                        if "+" in SYNTHESIZED.sub("", stripped):
                            head_done = True
                if not ends:
                    continue
                text = " ".join(head)
                head = []
                match = NET_HEAD.match(text)
                if not match:
                    unparsed("net", start, text)
                    continue
                raw = match.group(1)
                name = unescape(raw)
                if name in nets:
                    layout["duplicates"].append(("net", name))
                pins = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(match.group(2))]
                nets[name] = {"raw": raw, "pins": pins}
                continue

            statement.append(stripped)
            if not ends:
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if not match:
                    unparsed("component", start, text)
                    continue
                raw, master, rest = match.groups()
                place = PLACEMENT.search(rest)
                if not place and re.search(r"\b(PLACED|FIXED|COVER)\b", rest):
                    unparsed("component", start, text)
                    continue
                name = unescape(raw)
                if name in components:
                    layout["duplicates"].append(("component", name))
                components[name] = {
                    "raw": raw,
                    "master": master,
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                }
            else:
                match = PORT.match(text)
                if not match:
                    unparsed("pin", start, text)
                    continue
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", match.group(3))
                layout["ports"][unescape(match.group(1))] = direction.group(1) if direction else None
    if statement or head:
        unparsed((section or "end").lower(), start, " ".join(head or statement))
    return layout


class Spares:
    def __init__(self, settings, masters, layout):
        self.settings = settings
        self.masters = masters
        self.layout = layout
        self.units = layout["units"]
        self.faults = []
        self.lines = []

    def fault(self, kind, message):
        self.faults.append("%s: %s" % (kind, message))

    def say(self, text=""):
        self.lines.append(text)

    def microns(self, value):
        return value / self.units

    def sized(self, component):
        master = self.masters.get(component["master"])
        return master is not None and master["width"] is not None

    # Get the placed box in DEF units
    def box(self, component):
        master = self.masters[component["master"]]
        width = round(master["width"] * self.units)
        height = round(master["height"] * self.units)
        if component["orient"] in ROTATED:
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    # Name the region of a point
    # Keep this rule the same as region_of in flow/spares.tcl, which names the clusters.
    def region_of(self, x, y):
        if y >= self.north_edge:
            return "north"
        west_edge, writers_edge, east_edge = self.bounds
        if x < west_edge:
            return "west"
        if x < writers_edge:
            return "writers"
        if x < east_edge:
            return "channel"
        return "east"

    def run(self):
        settings = self.settings
        layout = self.layout
        components = layout["components"]

        # Refuse a file that could not be read in full
        if self.units is None:
            self.fault("input", "no UNITS DISTANCE MICRONS line")
            self.units = 1000
        for kind, number, text in layout["unparsed"]:
            names_spare = re.search(r"(^|[\s(])%s_" % re.escape(settings["prefix"]), text)
            self.fault("input", "unparsed %s statement at line %d%s: %s"
                       % (kind, number, ", which names a spare" if names_spare else "", text))
        for kind, name in layout["duplicates"]:
            self.fault("input", "%s %s is listed twice" % (kind, name))
        for section, records in (("COMPONENTS", components), ("PINS", layout["ports"]), ("NETS", layout["nets"])):
            if section not in layout["declared"]:
                self.fault("input", "no %s section" % section)
            elif layout["declared"][section] != len(records):
                self.fault("input", "%s declares %d entries, %d were read"
                           % (section, layout["declared"][section], len(records)))
        unknown = Counter(component["master"] for component in components.values() if not self.sized(component))
        for master, count in sorted(unknown.items()):
            self.fault("input", "no LEF size for %s, used by %d components" % (master, count))
        if not layout["rows"]:
            self.fault("input", "no ROW lines")

        # Find the macro columns and the north band
        self.bounds = None
        if layout["rows"] and settings["macro"] not in unknown:
            middle = (min(row[0] for row in layout["rows"]) + max(row[2] for row in layout["rows"])) // 2
            columns = {"west": None, "east": None}
            macro_top = 0
            for component in components.values():
                if component["master"] != settings["macro"] or component["x"] is None:
                    continue
                x1, _, x2, y2 = self.box(component)
                side = "west" if x2 <= middle else "east"
                column = columns[side]
                columns[side] = (x1, x2) if column is None else (min(column[0], x1), max(column[1], x2))
                macro_top = max(macro_top, y2)
            if columns["west"] is None or columns["east"] is None:
                self.fault("input", "no placed %s column on one side of the core" % settings["macro"])
            else:
                halo_x, halo_y = (round(value * self.units) for value in settings["halo"])
                self.bounds = (columns["west"][0] - halo_x, columns["west"][1] + halo_x, columns["east"][0] - halo_x)
                self.north_edge = macro_top + halo_y

        # Sort the cells
        prefix = settings["prefix"] + "_"
        spare_name = re.compile(r"^%s_([^_]+)_(\d+)_(.+)$" % re.escape(settings["prefix"]))
        clusters = defaultdict(lambda: {"region": None, "spares": [], "hold": None})
        self.cell_cluster = {}
        logic = []
        other_area = 0.0
        spare_area = 0.0
        for name, component in components.items():
            master = self.masters.get(component["master"])
            if name.startswith(prefix):
                match = spare_name.match(name)
                if not match:
                    self.fault("input", "component %s has the spare prefix but not the spare name form" % name)
                    continue
                region, number, rest = match.groups()
                cluster_name = "%s_%s_%s" % (settings["prefix"], region, number)
                cluster = clusters[cluster_name]
                cluster["region"] = region
                if rest == "hold":
                    cluster["hold"] = name
                else:
                    kind = re.match(r"^(.+)_(\d+)$", rest)
                    if not kind:
                        self.fault("input", "component %s has the spare prefix but no kind and index" % name)
                        continue
                    cluster["spares"].append((kind.group(1), int(kind.group(2)), name))
                self.cell_cluster[name] = cluster_name
                if master and master["width"] is not None:
                    spare_area += master["width"] * master["height"]
                if component["x"] is None:
                    self.fault("outside its region", "%s is not placed" % name)
                continue
            if master is None or master["class"].startswith("BLOCK") or component["master"] == settings["macro"]:
                continue
            if (PHYSICAL_NAME.search(component["master"]) or PHYSICAL_CLASS.match(master["class"])
                    or component["master"] in (settings["tap"], settings["endcap"])):
                continue
            if master["width"] is None:
                continue
            other_area += master["width"] * master["height"]
            if component["x"] is not None:
                logic.append(name)
            else:
                self.fault("input", "logic cell %s is not placed" % name)
        self.clusters = clusters
        self.logic = logic
        if not any(cluster["spares"] for cluster in clusters.values()):
            self.fault("no spares", "no component named %s<region>_<NN>_<kind>_<index>" % prefix)

        self.check_clusters()
        self.check_nets()
        reach = self.check_reach()
        self.write_report(spare_area, other_area, reach)
        return self.faults

    # Check the cluster contents
    def check_clusters(self):
        settings = self.settings
        components = self.layout["components"]
        self.centres = {}
        for cluster_name in sorted(self.clusters):
            cluster = self.clusters[cluster_name]
            if cluster["region"] not in settings["regions"]:
                self.fault("outside its region", "cluster %s names region %s, which is not in SPARE_REGIONS"
                           % (cluster_name, cluster["region"]))
            if cluster["hold"] is None:
                self.fault("no hold cell", "cluster %s has no %s_hold" % (cluster_name, cluster_name))
            elif components[cluster["hold"]]["master"] != settings["hold"]:
                self.fault("wrong master", "%s is a %s, not a %s"
                           % (cluster["hold"], components[cluster["hold"]]["master"], settings["hold"]))
            counts = Counter(kind for kind, _, _ in cluster["spares"])
            for kind, (master, count) in settings["kinds"].items():
                if counts[kind] != count:
                    self.fault("cluster count", "cluster %s has %d %s, not %d"
                               % (cluster_name, counts[kind], kind, count))
            for kind, index, name in sorted(cluster["spares"]):
                if kind not in settings["kinds"]:
                    self.fault("cluster count", "%s is of kind %s, which SPARE_CELLS does not list" % (name, kind))
                elif components[name]["master"] != settings["kinds"][kind][0]:
                    self.fault("wrong master", "%s is a %s, not a %s"
                               % (name, components[name]["master"], settings["kinds"][kind][0]))

            # Check the cell regions
            points = []
            for name in [name for _, _, name in cluster["spares"]] + ([cluster["hold"]] if cluster["hold"] else []):
                component = components[name]
                if component["x"] is None or not self.sized(component):
                    continue
                x1, y1, x2, y2 = self.box(component)
                points.append(((x1 + x2) / 2, (y1 + y2) / 2))
                if self.bounds is None:
                    continue
                region = self.region_of((x1 + x2) // 2, (y1 + y2) // 2)
                if region != cluster["region"]:
                    self.fault("outside its region", "%s at (%.2f, %.2f) um lies in %s, not %s"
                               % (name, self.microns(x1 + x2) / 2, self.microns(y1 + y2) / 2,
                                  region, cluster["region"]))
            if points:
                self.centres[cluster_name] = (self.microns(sum(x for x, _ in points) / len(points)),
                                              self.microns(sum(y for _, y in points) / len(points)))

    # Check the cluster nets
    def check_nets(self):
        settings = self.settings
        components = self.layout["components"]
        ports = self.layout["ports"]
        cell_cluster = self.cell_cluster
        pin_net = {}
        undriven = set()
        reaching = set()
        missing = set()
        for net, record in self.layout["nets"].items():
            touched = {cell_cluster[instance] for instance, _ in record["pins"] if instance in cell_cluster}
            if not touched:
                continue
            driven = False
            for instance, pin in record["pins"]:
                if instance == "PIN":
                    driven = driven or ports.get(pin) in (None, "INPUT", "INOUT")
                    continue
                component = components.get(instance)
                if component is None:
                    if instance not in missing:
                        self.fault("input", "net %s names %s, which COMPONENTS does not list" % (net, instance))
                    missing.add(instance)
                    continue
                master = self.masters.get(component["master"])
                driven = driven or bool(master and pin in master["outputs"])
                if instance in cell_cluster:
                    pin_net[(instance, pin)] = net
            if not driven:
                undriven.add(net)
            for cluster_name in sorted(touched):
                inside = ["%s/%s" % (instance, pin) for instance, pin in record["pins"]
                          if cell_cluster.get(instance) == cluster_name]
                outside = ["port %s" % pin if instance == "PIN" else "%s/%s" % (instance, pin)
                           for instance, pin in record["pins"]
                           if (instance == "PIN" or instance in components)
                           and cell_cluster.get(instance) != cluster_name]
                if outside:
                    reaching.add(net)
                    self.fault("connected to logic", "net %s joins %s of cluster %s to %s"
                               % (net, shorten(inside), cluster_name, shorten(outside)))

        # Check the spare pins
        for cluster_name in sorted(self.clusters):
            cluster = self.clusters[cluster_name]
            hold = cluster["hold"]
            levels = {level: pin_net.get((hold, pin)) for level, pin in (("low", "LO"), ("high", "HI"))} if hold else {}
            for kind, index, name in sorted(cluster["spares"]):
                master = self.masters.get(components[name]["master"])
                if master is None:
                    continue
                for pin in sorted(master["outputs"]):
                    if (name, pin) in pin_net:
                        self.fault("output on a net", "%s/%s is on net %s" % (name, pin, pin_net[(name, pin)]))
                for pin in sorted(master["inputs"]):
                    net = pin_net.get((name, pin))
                    if net is None:
                        self.fault("floating input", "%s/%s is on no net" % (name, pin))
                    elif net in undriven:
                        self.fault("floating input", "%s/%s is on net %s, which nothing drives" % (name, pin, net))
                    elif hold and net not in reaching:
                        level = "high" if pin in settings["high_pins"] else "low"
                        if net != levels[level]:
                            self.fault("wrong tie", "%s/%s is on net %s, not on the %s net of %s"
                                       % (name, pin, net, level, hold))

    # Measure the spare reach
    def check_reach(self):
        components = self.layout["components"]
        if not self.logic:
            return {}

        def centres(names):
            points = numpy.empty((len(names), 2))
            for row, name in enumerate(names):
                x1, y1, x2, y2 = self.box(components[name])
                points[row] = ((x1 + x2) / 2, (y1 + y2) / 2)
            return points / self.units
        logic = centres(self.logic)
        by_kind = defaultdict(list)
        for cluster in self.clusters.values():
            for kind, _, name in cluster["spares"]:
                component = components[name]
                if component["x"] is not None and self.sized(component):
                    by_kind[kind].append(name)
        reach = {}
        limit = self.settings["reach"]
        for kind in self.settings["kinds"]:
            if not by_kind[kind]:
                self.fault("out of reach", "no placed spare of kind %s" % kind)
                continue
            spares = numpy.unique(centres(by_kind[kind]), axis=0)
            distance = numpy.empty(len(logic))

            # Take the logic cells in chunks, because the whole distance matrix would need hundreds of megabytes.
            for first in range(0, len(logic), CHUNK):
                chunk = logic[first:first + CHUNK]
                distance[first:first + CHUNK] = (numpy.abs(chunk[:, 0, None] - spares[None, :, 0])
                                                 + numpy.abs(chunk[:, 1, None] - spares[None, :, 1])).min(axis=1)
            farthest = int(numpy.argmax(distance))
            over = int(numpy.count_nonzero(distance > limit))
            reach[kind] = (self.logic[farthest], logic[farthest], float(distance[farthest]), over, len(by_kind[kind]))
            if over:
                self.fault("out of reach", "%d logic cells lie farther than %.1f um from any %s spare, "
                           "the farthest %s at (%.2f, %.2f) um by %.1f um"
                           % (over, limit, kind, self.logic[farthest], logic[farthest][0], logic[farthest][1],
                              distance[farthest]))
        return reach

    def write_report(self, spare_area, other_area, reach):
        settings = self.settings
        kinds = list(settings["kinds"])
        order = {region: index for index, region in enumerate(settings["regions"])}

        def cluster_key(name):
            region = self.clusters[name]["region"]
            return order.get(region, len(order)), region, int(name.rsplit("_", 1)[1])

        names = sorted(self.clusters, key=cluster_key)
        spares = sum(len(cluster["spares"]) for cluster in self.clusters.values())
        holds = sum(1 for cluster in self.clusters.values() if cluster["hold"])
        self.say("spares: %d clusters, %d spares, %d hold cells, %d logic cells"
                 % (len(names), spares, holds, len(self.logic)))

        # List each cluster
        self.say()
        self.say("Clusters (centre of their cells, count of cells by kind)")
        width = max([len(name) for name in names] + [7])
        for name in names:
            cluster = self.clusters[name]
            counts = Counter(kind for kind, _, _ in cluster["spares"])
            centre = self.centres.get(name)
            place = "(%8.2f, %8.2f) um" % centre if centre else "(unplaced)"
            listed = " ".join("%s %d" % (kind, counts[kind]) for kind in kinds + sorted(set(counts) - set(kinds)))
            self.say("  %-*s  %-8s %s  %s, hold %d"
                     % (width, name, cluster["region"], place, listed, 1 if cluster["hold"] else 0))

        # Count the spares by region and kind
        self.say()
        self.say("Spares by region and kind")
        table = defaultdict(Counter)
        for cluster in self.clusters.values():
            row = table[cluster["region"]]
            for kind, _, _ in cluster["spares"]:
                row[kind] += 1
            row["spares"] += len(cluster["spares"])
            row["hold"] += 1 if cluster["hold"] else 0
            row["clusters"] += 1
        extra = sorted({kind for row in table.values() for kind in row} - set(kinds) - {"spares", "hold", "clusters"})
        columns = ["clusters"] + kinds + extra + ["spares", "hold"]
        regions = list(settings["regions"]) + sorted(set(table) - set(settings["regions"]), key=str)
        self.say("  %-8s" % "region" + "".join(" %*s" % (max(5, len(column)), column) for column in columns))
        totals = Counter()
        for region in regions:
            totals.update(table[region])
        for region, row in [(region, table[region]) for region in regions] + [("total", totals)]:
            self.say("  %-8s" % region + "".join(" %*d" % (max(5, len(column)), row[column]) for column in columns))

        # Compare the areas
        self.say()
        share = 100.0 * spare_area / other_area if other_area else float("nan")
        self.say("Area: spare and hold cells %.1f um2, %.2f%% of the %.1f um2 of the other standard cells "
                 "(not fill, tap, endcap, decap or antenna diode)" % (spare_area, share, other_area))

        # Report the reach
        self.say()
        self.say("Reach: the logic cell farthest from any spare of each kind, between cell centres, against %.1f um"
                 % settings["reach"])
        for kind in kinds:
            if kind not in reach:
                self.say("  %-6s no placed spare" % kind)
                continue
            name, (x, y), distance, over, count = reach[kind]
            verdict = "ok" if not over else "OVER, %d logic cells beyond" % over
            self.say("  %-6s %4d spares  farthest %s at (%.2f, %.2f) um, %.1f um  %s"
                     % (kind, count, name, x, y, distance, verdict))


# Run the check and write the report
def check(def_path, settings_path, lef_paths, report_path, quiet=False):
    started = time.time()
    checker = None
    try:
        settings = load_settings(settings_path)
        masters = read_lefs(lef_paths)
        layout = read_def(def_path)
        checker = Spares(settings, masters, layout)
        checker.run()
        lines, faults = checker.lines, checker.faults
    except InputError as error:
        lines, faults = [], ["input: %s" % error]
    lines = ["spares: %s" % def_path] + lines
    lines.append("")
    lines.append("spares: %d faults, checked in %.1f s" % (len(faults), time.time() - started))
    errors = ["spares: error: %s" % fault for fault in faults]
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines + errors) + "\n")
    if not quiet:
        print("\n".join(lines + errors))
        print("spares: %s" % ("FAIL" if faults else "PASS"))
    return checker, errors


# Write the broken copies
def broken_copies(checker, def_path, folder):
    layout = checker.layout
    components = layout["components"]
    nets = layout["nets"]
    masters = checker.masters
    with open(def_path) as handle:
        text = handle.read()
    sections = [re.search(r"^%s \d+ ;" % section, text, re.M) for section in ("COMPONENTS", "NETS")]
    if None in sections or checker.bounds is None:
        raise InputError("self-test: the DEF lacks a COMPONENTS or NETS section or the macro columns")
    components_at, nets_at = (section.start() for section in sections)
    os.makedirs(folder, exist_ok=True)
    copies = []

    def write(label, broken, kind, token):
        path = os.path.join(folder, "broken_%d.def" % len(copies))
        with open(path, "w") as handle:
            handle.write(broken)
        copies.append((label, path, kind, token))

    # Leave out spares that already have faults, because each broken copy must add a new one.
    prefix = checker.settings["prefix"]
    faulty = set(re.findall(r"\b%s_\w+" % re.escape(prefix), "\n".join(checker.faults)))

    # Find spare inputs tied low
    pin_net = {}
    for net, record in nets.items():
        for instance, pin in record["pins"]:
            if instance in checker.cell_cluster:
                pin_net[(instance, pin)] = net
    tied = []
    for cluster_name in sorted(checker.clusters):
        cluster = checker.clusters[cluster_name]
        low = pin_net.get((cluster["hold"], "LO"))
        for kind, index, name in sorted(cluster["spares"]):
            for pin in sorted(masters[components[name]["master"]]["inputs"]):
                if low and pin_net.get((name, pin)) == low and name not in faulty:
                    tied.append((name, pin, low))
    if len(tied) < 2:
        raise InputError("self-test: fewer than two spare inputs sit cleanly on their low nets")

    def take_off(source, name, pin):
        edited, count = re.subn(r"\(\s*%s\s+%s\s*\)" % (re.escape(name), re.escape(pin)), "", source[nets_at:], count=1)
        if count != 1:
            raise InputError("self-test: %s/%s is not on a net in the DEF text" % (name, pin))
        return source[:nets_at] + edited

    # Move a spare input onto a nearby logic net
    name, pin, low = tied[0]
    spare = components[name]
    best = None
    for net, record in nets.items():
        if any(instance == "PIN" or instance in checker.cell_cluster for instance, _ in record["pins"]):
            continue
        for instance, net_pin in record["pins"]:
            component = components.get(instance)
            if component and component["x"] is not None and net_pin in masters[component["master"]]["outputs"]:
                distance = abs(component["x"] - spare["x"]) + abs(component["y"] - spare["y"])
                if best is None or distance < best[0]:
                    best = (distance, net)
    if best is None:
        raise InputError("self-test: no logic net to move a spare input onto")
    logic_net = best[1]
    edited = take_off(text, name, pin)
    head = re.compile(r"^(\s*-\s+%s)(?=\s)" % re.escape(nets[logic_net]["raw"]), re.M)
    match = head.search(edited, nets_at)
    if not match:
        raise InputError("self-test: net %s is not in the DEF text" % logic_net)
    edited = edited[:match.end()] + " ( %s %s )" % (name, pin) + edited[match.end():]
    write("spare input on a logic net", edited, "connected to logic", "%s/%s" % (name, pin))
    del edited

    # Move a spare into another region
    name = tied[0][0]
    spare = components[name]
    x1, y1, x2, y2 = checker.box(spare)
    own = checker.clusters[checker.cell_cluster[name]]["region"]
    target = None
    for logic_name in checker.logic:
        component = components[logic_name]
        x, y = component["x"], component["y"]
        if checker.region_of((2 * x + x2 - x1) // 2, (2 * y + y2 - y1) // 2) != own:
            target = (x, y)
            break
    if target is None:
        raise InputError("self-test: no place in another region for %s" % name)
    line = re.compile(r"^(\s*-\s+%s\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)-?\d+\s+-?\d+"
                      % re.escape(spare["raw"]), re.M)
    match = line.search(text, components_at, nets_at)
    if not match:
        raise InputError("self-test: component %s is not in the DEF text" % name)
    moved = text[:match.end(1)] + "%d %d" % target + text[match.end():]
    write("spare moved into another region", moved, "outside its region", name)
    del moved

    # Take a spare input off its tie net
    name, pin, low = tied[1]
    write("spare input off its tie net", take_off(text, name, pin), "floating input", "%s/%s" % (name, pin))
    return copies


def copy_errors(def_path, settings_path, lef_paths, report_path):
    return check(def_path, settings_path, lef_paths, report_path, quiet=True)[1]


def main():
    parser = argparse.ArgumentParser(description="Report the spare cell clusters and refuse faulty ones.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--self-test", metavar="FOLDER", help="also check that broken copies written there fail")
    arguments = parser.parse_args()

    checker, errors = check(arguments.def_path, arguments.settings, arguments.lef, arguments.report)
    status = 1 if errors else 0
    if not arguments.self_test:
        return status
    if checker is None:
        print("self-test: FAIL, the DEF could not be read")
        return 1

    # Check the broken copies
    try:
        copies = broken_copies(checker, arguments.def_path, arguments.self_test)
    except InputError as error:
        print("spares: error: input: %s" % error)
        print("self-test: FAIL")
        return 1
    for label, path, kind, token in copies:
        print("self-test: checking %s (%s)" % (label, path))
    sys.stdout.flush()
    with ProcessPoolExecutor(max_workers=COPY_WORKERS) as pool:
        runs = [pool.submit(copy_errors, path, arguments.settings, arguments.lef, path[:-4] + ".txt")
                for label, path, kind, token in copies]
        results = [run.result() for run in runs]
    missed = 0
    for (label, path, kind, token), broken_errors in zip(copies, results):
        named = re.compile(r"(?<![\w/])%s(?![\w/])" % re.escape(token))
        own = [error for error in broken_errors
               if error.startswith("spares: error: %s:" % kind) and named.search(error) and error not in errors]
        if own:
            print("self-test: %s rejected: %s" % (label, own[0]))
        else:
            print("self-test: FAIL, %s passed without a '%s' fault for %s" % (label, kind, token))
            missed += 1
    if missed:
        print("self-test: FAIL, %d broken copies passed" % missed)
        return 1
    print("self-test: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
