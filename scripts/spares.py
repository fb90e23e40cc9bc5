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

NEEDED_SETTINGS = ("SPARE_PREFIX", "SPARE_CELLS", "SPARE_HOLD_CELL", "SPARE_HIGH_PINS", "SPARE_REACH",
                   "SPARE_COLUMN_REGIONS", "SPARE_NORTH_REGION", "MACRO_MASTER", "MACRO_PLACE_HALO", "TAP_CELL_NAME",
                   "ENDCAP_CELL_NAME")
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

# Check at most three broken copies at a time, which keeps the self-test within four CPU threads.
COPY_WORKERS = 3

# ECO edits
EDIT_FIELDS = {"disconnect": 4, "connect": 4, "rename": 3, "reroute": 2}
RETIRED_PREFIX = "retired_"

# Allow a taken spare 20 um outside the box of its cluster's other cells when no base DEF is given.
# In release 1.5 no spare or hold cell lies more than 11.04 um outside that box.
CLUSTER_MARGIN = 20.0

# List this many cells beyond reach per kind in the report, and all of them in a TSV beside it
BEYOND_LISTED = 10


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

    column_regions = as_list(settings["SPARE_COLUMN_REGIONS"])
    north = as_list(settings["SPARE_NORTH_REGION"])
    if not column_regions or len(north) > 1:
        raise InputError("SPARE_COLUMN_REGIONS is empty or SPARE_NORTH_REGION is not one name")

    return {
        "prefix": settings["SPARE_PREFIX"],
        "kinds": kinds,
        "hold": settings["SPARE_HOLD_CELL"],
        "high_pins": set(as_list(settings["SPARE_HIGH_PINS"])),
        "reach": reach,
        "column_regions": column_regions,
        "north": north[0] if north else None,
        "regions": column_regions + north,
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


# Read the ECO edit list

def read_edits(path):
    if not os.path.isfile(path):
        raise InputError("missing file %s" % path)
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\r\n").split("\t")
            if EDIT_FIELDS.get(fields[0]) != len(fields) or not all(fields):
                raise InputError("%s line %d is not a disconnect, connect, rename or reroute edit: %s"
                                 % (path, number, " ".join(line.split())[:160]))
            # Names in the edits carry the database's escapes, as the DEF's do
            edits.append([fields[0]] + [unescape(field) for field in fields[1:]])
    return edits


# Follow each spare through the edits
# A spare is taken when a connect or rename names it. Track renames in order, so an edit can name
# the cell by its spare name or by its new one.
def trace_edits(edits, prefix):
    spare_form = re.compile(r"^%s_[^_]+_\d+_.+_\d+$" % re.escape(prefix))
    origin = {}
    taken = {}
    retired = {}
    for fields in edits:
        action = fields[0]
        if action == "rename":
            old, new = fields[1:]
            first = origin.pop(old, old)
            origin[new] = first
            if spare_form.match(first):
                taken.setdefault(first, {"name": first, "pins": {}})["name"] = new
            if new.startswith(RETIRED_PREFIX):
                retired[new] = first
        elif action in ("connect", "disconnect"):
            instance, pin, net = fields[1:]
            first = origin.get(instance, instance)
            if action == "connect" and spare_form.match(first):
                taken.setdefault(first, {"name": instance, "pins": {}})["pins"][pin] = net
            elif action == "disconnect" and first in taken and taken[first]["pins"].get(pin) == net:
                del taken[first]["pins"][pin]
    return taken, retired


# Read the base placement of some components

def read_placements(path, names):
    if not os.path.isfile(path):
        raise InputError("missing file %s" % path)
    found = {}
    inside = seen = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = seen = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(" ".join(statement))
            statement = []
            if not match or unescape(match.group(1)) not in names:
                continue
            place = PLACEMENT.search(match.group(3))
            found[unescape(match.group(1))] = {
                "master": match.group(2),
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
    if not seen:
        raise InputError("no COMPONENTS section in %s" % path)
    return found


class Spares:
    def __init__(self, settings, masters, layout, taken=None, retired=None, base=None):
        self.settings = settings
        self.masters = masters
        self.layout = layout
        self.units = layout["units"]
        self.faults = []
        self.findings = []
        self.lines = []
        self.taken = taken
        self.retired_names = retired or {}
        self.base = base
        self.beyond = {}

    def fault(self, kind, message):
        self.faults.append("%s: %s" % (kind, message))

    def finding(self, kind, message):
        self.findings.append("%s: %s" % (kind, message))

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
        if self.settings["north"] and y >= self.north_edge:
            return self.settings["north"]
        for region, edge in zip(self.settings["column_regions"], self.bounds):
            if x < edge:
                return region
        return self.settings["column_regions"][-1]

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
        # A macro that overlaps the column to its west in x joins it.
        self.bounds = None
        if layout["rows"] and settings["macro"] not in unknown:
            boxes = sorted(self.box(component) for component in components.values()
                           if component["master"] == settings["macro"] and component["x"] is not None)
            columns = []
            for x1, _, x2, _ in boxes:
                if columns and x1 < columns[-1][1]:
                    columns[-1][1] = max(columns[-1][1], x2)
                else:
                    columns.append([x1, x2])
            halo_x, halo_y = (round(value * self.units) for value in settings["halo"])
            edges = [edge for x1, x2 in columns for edge in (x1 - halo_x, x2 + halo_x)]
            needed = len(settings["column_regions"]) - 1
            if len(edges) < needed:
                self.fault("input", "SPARE_COLUMN_REGIONS needs %d column edges, the %d placed %s columns give %d"
                           % (needed, len(columns), settings["macro"], len(edges)))
            else:
                self.bounds = tuple(edges[:needed])
                self.north_edge = max((box[3] for box in boxes), default=0) + halo_y

        # Sort the cells
        prefix = settings["prefix"] + "_"
        spare_name = re.compile(r"^%s_([^_]+)_(\d+)_(.+)$" % re.escape(settings["prefix"]))
        clusters = defaultdict(lambda: {"region": None, "spares": [], "hold": None, "taken": []})
        self.cell_cluster = {}
        self.taken_cluster = {}
        taken = self.taken or {}
        taken_names = {record["name"] for record in taken.values()}
        retired = []
        logic = []
        other_area = 0.0
        spare_area = 0.0

        # Place the taken spares in their clusters
        for original in sorted(taken):
            record = taken[original]
            region, number, rest = spare_name.match(original).groups()
            kind, index = re.match(r"^(.+)_(\d+)$", rest).groups()
            cluster_name = "%s_%s_%s" % (settings["prefix"], region, number)
            clusters[cluster_name]["region"] = region
            clusters[cluster_name]["taken"].append((kind, int(index), original, record["name"]))
            record.update(kind=kind, cluster=cluster_name, region=region)
            self.taken_cluster[record["name"]] = cluster_name

        for name, component in components.items():
            master = self.masters.get(component["master"])
            if name in taken and name not in taken_names:
                self.fault("taken spare", "%s is still in the DEF under its spare name, but the edits rename it %s"
                           % (name, taken[name]["name"]))
                continue
            if name.startswith(prefix) and name not in taken_names:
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
            if self.taken is not None and name.startswith(RETIRED_PREFIX):
                retired.append(name)
            elif component["x"] is not None:
                logic.append(name)
            else:
                self.fault("input", "logic cell %s is not placed" % name)
        self.clusters = clusters
        self.logic = logic
        self.retired = retired
        if not any(cluster["spares"] for cluster in clusters.values()):
            self.fault("no spares", "no component named %s<region>_<NN>_<kind>_<index>" % prefix)
        for name in sorted(set(self.retired_names) - set(components)):
            self.fault("retired cell", "%s, retired from %s, is not in the DEF" % (name, self.retired_names[name]))

        self.check_clusters()
        self.check_taken()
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
                self.fault("outside its region", "cluster %s names region %s, which neither SPARE_COLUMN_REGIONS nor "
                           "SPARE_NORTH_REGION holds" % (cluster_name, cluster["region"]))
            if cluster["hold"] is None:
                self.fault("no hold cell", "cluster %s has no %s_hold" % (cluster_name, cluster_name))
            elif components[cluster["hold"]]["master"] != settings["hold"]:
                self.fault("wrong master", "%s is a %s, not a %s"
                           % (cluster["hold"], components[cluster["hold"]]["master"], settings["hold"]))
            counts = Counter(kind for kind, _, _ in cluster["spares"])
            counts.update(kind for kind, _, _, _ in cluster["taken"])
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
            names = [name for _, _, name in cluster["spares"]] + ([cluster["hold"]] if cluster["hold"] else [])
            names += [name for _, _, _, name in cluster["taken"] if name in components]
            for name in names:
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

    # Check the taken spares
    # A taken spare must keep its master and place, because a metal-only ECO cannot move a cell.
    def check_taken(self):
        settings = self.settings
        components = self.layout["components"]
        margin = round(CLUSTER_MARGIN * self.units)
        for cluster_name in sorted(self.clusters):
            cluster = self.clusters[cluster_name]
            for kind, index, original, name in sorted(cluster["taken"]):
                label = name if name == original else "%s (taken from %s)" % (name, original)
                component = components.get(name)
                if component is None:
                    self.fault("taken spare", "%s is not in the DEF" % label)
                    continue
                if kind not in settings["kinds"]:
                    self.fault("taken spare", "%s is of kind %s, which SPARE_CELLS does not list" % (label, kind))
                elif component["master"] != settings["kinds"][kind][0]:
                    self.fault("taken spare", "%s is a %s, not a %s"
                               % (label, component["master"], settings["kinds"][kind][0]))
                if component["x"] is None:
                    self.fault("taken spare", "%s is not placed" % label)
                    continue

                # Compare with the base DEF
                if self.base is not None:
                    before = self.base.get(original)
                    if before is None:
                        self.fault("taken spare", "%s is not in the base DEF" % label)
                    else:
                        if component["master"] != before["master"]:
                            self.fault("taken spare", "%s is a %s, but %s was a %s in the base DEF"
                                       % (label, component["master"], original, before["master"]))
                        now = (component["x"], component["y"], component["orient"])
                        if now != (before["x"], before["y"], before["orient"]):
                            was = "unplaced" if before["x"] is None else "at (%.3f, %.3f) um %s" % (
                                self.microns(before["x"]), self.microns(before["y"]), before["orient"])
                            self.fault("taken spare", "%s is at (%.3f, %.3f) um %s, but %s was %s in the base DEF"
                                       % (label, self.microns(now[0]), self.microns(now[1]), now[2], original, was))

                # Check that it stands in its cluster
                if not self.sized(component):
                    continue
                others = [components[other] for _, _, other in cluster["spares"]]
                others += [components[cluster["hold"]]] if cluster["hold"] else []
                boxes = [self.box(other) for other in others if other["x"] is not None and self.sized(other)]
                if not boxes:
                    continue
                x1, y1, x2, y2 = self.box(component)
                gap = (max(0, min(box[0] for box in boxes) - x2, x1 - max(box[2] for box in boxes))
                       + max(0, min(box[1] for box in boxes) - y2, y1 - max(box[3] for box in boxes)))
                if gap > margin:
                    self.fault("taken spare", "%s at (%.2f, %.2f) um lies %.1f um outside the cells of cluster %s"
                               % (label, self.microns(x1 + x2) / 2, self.microns(y1 + y2) / 2, self.microns(gap),
                                  cluster_name))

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
        watched = {name for name in self.taken_cluster if name in components} | set(self.retired)

        # Let a taken spare keep an input on its own cluster's tie net
        def member(instance, pin, cluster_name):
            if cell_cluster.get(instance) == cluster_name:
                return True
            if self.taken_cluster.get(instance) != cluster_name or instance not in components:
                return False
            master = self.masters.get(components[instance]["master"])
            return bool(master) and pin in master["inputs"]

        for net, record in self.layout["nets"].items():
            touched = {cell_cluster[instance] for instance, _ in record["pins"] if instance in cell_cluster}
            if not touched and not (watched and any(instance in watched for instance, _ in record["pins"])):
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
                if instance in cell_cluster or instance in watched:
                    pin_net[(instance, pin)] = net
            if not driven:
                undriven.add(net)
            for cluster_name in sorted(touched):
                inside = ["%s/%s" % (instance, pin) for instance, pin in record["pins"]
                          if member(instance, pin, cluster_name)]
                outside = ["port %s" % pin if instance == "PIN" else "%s/%s" % (instance, pin)
                           for instance, pin in record["pins"]
                           if (instance == "PIN" or instance in components)
                           and not member(instance, pin, cluster_name)]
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

        # Check the taken spare pins
        # Any net may hold a taken spare's pins, but every input must be driven and every connect edit applied.
        for original, record in sorted((self.taken or {}).items()):
            name = record["name"]
            if name not in components:
                continue
            master = self.masters.get(components[name]["master"])
            for pin in sorted(master["inputs"] if master else []):
                net = pin_net.get((name, pin))
                if net is None:
                    self.fault("floating input", "%s/%s is on no net" % (name, pin))
                elif net in undriven:
                    self.fault("floating input", "%s/%s is on net %s, which nothing drives" % (name, pin, net))
            for pin, net in sorted(record["pins"].items()):
                if pin_net.get((name, pin)) != net:
                    now = pin_net.get((name, pin))
                    self.fault("taken spare", "%s/%s is on %s, but the edits connect it to %s"
                               % (name, pin, "net %s" % now if now else "no net", net))

        # Check the retired cells
        for name in self.retired:
            for pin in sorted(self.masters[components[name]["master"]]["outputs"]):
                if (name, pin) in pin_net:
                    self.fault("output on a net", "retired cell %s/%s is on net %s"
                               % (name, pin, pin_net[(name, pin)]))
        self.pin_net = pin_net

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
        # Report the cells beyond the remaining spares as findings, because an ECO uses up spares.
        report = self.fault if self.taken is None else self.finding
        remaining = "" if self.taken is None else "remaining "
        for kind in self.settings["kinds"]:
            if not by_kind[kind]:
                report("out of reach", "no placed %sspare of kind %s" % (remaining, kind))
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
                report("out of reach", "%d logic cells lie farther than %.1f um from any %s%s spare, "
                       "the farthest %s at (%.2f, %.2f) um by %.1f um"
                       % (over, limit, remaining, kind, self.logic[farthest], logic[farthest][0], logic[farthest][1],
                          distance[farthest]))
                rows = numpy.flatnonzero(distance > limit)
                rows = rows[numpy.argsort(-distance[rows], kind="stable")]
                self.beyond[kind] = [(self.logic[row], logic[row][0], logic[row][1], float(distance[row]))
                                     for row in rows]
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
        if self.taken is not None:
            self.say("spares: %d spares taken by the ECO and counted as logic, %d retired cells"
                     % (len(self.taken), len(self.retired)))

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
            taken = ", taken %d" % len(cluster["taken"]) if cluster["taken"] else ""
            self.say("  %-*s  %-8s %s  %s, hold %d%s"
                     % (width, name, cluster["region"], place, listed, 1 if cluster["hold"] else 0, taken))

        # Count the spares by region and kind
        self.say()
        self.say("Spares by region and kind" if self.taken is None else "Remaining spares by region and kind")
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
        if self.taken is not None:
            self.write_taken(names, kinds)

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
            if over and self.taken is not None:
                verdict = "finding, %d logic cells beyond" % over
            self.say("  %-6s %4d spares  farthest %s at (%.2f, %.2f) um, %.1f um  %s"
                     % (kind, count, name, x, y, distance, verdict))

        # Name the farthest cells beyond the remaining spares
        if self.taken is None:
            return
        for kind in kinds:
            cells = self.beyond.get(kind)
            if not cells:
                continue
            self.say()
            self.say("Logic cells beyond %.1f um of any remaining %s spare (%d, the farthest %d listed)"
                     % (settings["reach"], kind, len(cells), min(len(cells), BEYOND_LISTED)))
            for name, x, y, distance in cells[:BEYOND_LISTED]:
                self.say("  %-40s (%8.2f, %8.2f) um  %6.1f um" % (name, x, y, distance))

    # List the spares the ECO took and the cells it retired
    def write_taken(self, names, kinds):
        components = self.layout["components"]
        self.say()
        self.say("Taken spares (spare, kind, cluster, region, new name, nets from the edits)")
        rows = [(original, record) for cluster_name in names
                for _, _, original, _ in sorted(self.clusters[cluster_name]["taken"])
                for record in [self.taken[original]]]
        if not rows:
            self.say("  none")
        width = max([len(original) for original, _ in rows] + [5])
        new_width = max([len(record["name"]) for _, record in rows] + [8])
        for original, record in rows:
            nets = " ".join("%s=%s" % (pin, net) for pin, net in sorted(record["pins"].items())) or "no connect edits"
            self.say("  %-*s  %-6s %-16s %-8s %-*s  %s" % (width, original, record["kind"], record["cluster"],
                                                         record["region"], new_width, record["name"], nets))

        # Count the taken spares by region and kind
        self.say()
        self.say("Taken spares by region and kind")
        table = defaultdict(Counter)
        for _, record in rows:
            table[record["region"]][record["kind"]] += 1
        regions = list(self.settings["regions"]) + sorted(set(table) - set(self.settings["regions"]), key=str)
        columns = kinds + sorted({kind for row in table.values() for kind in row} - set(kinds))
        self.say("  %-8s" % "region" + "".join(" %*s" % (max(5, len(column)), column) for column in columns)
                 + " taken")
        totals = Counter()
        for region in regions:
            totals.update(table[region])
        for region, row in [(region, table[region]) for region in regions] + [("total", totals)]:
            self.say("  %-8s" % region + "".join(" %*d" % (max(5, len(column)), row[column]) for column in columns)
                     + " %5d" % sum(row.values()))

        # List the retired cells
        self.say()
        self.say("Retired cells (master, output)")
        if not self.retired:
            self.say("  none")
        width = max([len(name) for name in self.retired] + [5])
        for name in sorted(self.retired):
            outputs = sorted(self.masters[components[name]["master"]]["outputs"])
            used = ["%s on %s" % (pin, self.pin_net[(name, pin)]) for pin in outputs if (name, pin) in self.pin_net]
            self.say("  %-*s  %-26s %s" % (width, name, components[name]["master"], ", ".join(used) or "open"))


# Run the check and write the report
def check(def_path, settings_path, lef_paths, report_path, quiet=False, taken_path=None, base_path=None):
    started = time.time()
    checker = None
    findings = []
    try:
        settings = load_settings(settings_path)
        masters = read_lefs(lef_paths)
        layout = read_def(def_path)
        taken = retired = base = None
        if taken_path:
            taken, retired = trace_edits(read_edits(taken_path), settings["prefix"])
            if base_path:
                base = read_placements(base_path, set(taken))
        checker = Spares(settings, masters, layout, taken, retired, base)
        checker.run()
        lines, faults, findings = checker.lines, checker.faults, checker.findings
    except InputError as error:
        lines, faults = [], ["input: %s" % error]
    head = ["spares: %s" % def_path]
    if taken_path:
        head.append("spares: taken spares from %s, base placement from %s" % (taken_path, base_path or "none"))
    lines = head + lines
    lines.append("")

    # Write every cell beyond the remaining spares to a list beside the report
    if report_path and checker is not None and checker.beyond and taken_path:
        beyond_path = os.path.splitext(report_path)[0] + "_beyond.tsv"
        os.makedirs(os.path.dirname(os.path.abspath(beyond_path)), exist_ok=True)
        with open(beyond_path, "w") as handle:
            handle.write("kind\tcell\tx_um\ty_um\tdistance_um\n")
            for kind, cells in checker.beyond.items():
                for name, x, y, distance in cells:
                    handle.write("%s\t%s\t%.2f\t%.2f\t%.1f\n" % (kind, name, x, y, distance))
        lines.append("spares: %d findings, every cell beyond reach is listed in %s" % (len(findings), beyond_path))
    elif taken_path:
        lines.append("spares: %d findings" % len(findings))
    lines.append("spares: %d faults, checked in %.1f s" % (len(faults), time.time() - started))
    notes = ["spares: finding: %s" % finding for finding in findings]
    errors = ["spares: error: %s" % fault for fault in faults]
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines + notes + errors) + "\n")
    if not quiet:
        print("\n".join(lines + notes + errors))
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

    def move(component, name, target):
        line = re.compile(r"^(\s*-\s+%s\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)-?\d+\s+-?\d+"
                          % re.escape(component["raw"]), re.M)
        match = line.search(text, components_at, nets_at)
        if not match:
            raise InputError("self-test: component %s is not in the DEF text" % name)
        return text[:match.end(1)] + "%d %d" % target + text[match.end():]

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
    write("spare moved into another region", move(spare, name, target), "outside its region", name)

    # Take a spare input off its tie net
    name, pin, low = tied[1]
    write("spare input off its tie net", take_off(text, name, pin), "floating input", "%s/%s" % (name, pin))
    if checker.taken is None:
        return copies

    # Move a taken spare out of its cluster but keep it in its region
    margin = 2 * round(CLUSTER_MARGIN * checker.units)
    found = sorted(name for name in checker.taken_cluster
                   if name in components and components[name]["x"] is not None and checker.sized(components[name]))
    if not found:
        raise InputError("self-test: no placed taken spare to move")
    name = found[0]
    spare = components[name]
    x1, y1, x2, y2 = checker.box(spare)
    cluster = checker.clusters[checker.taken_cluster[name]]
    others = [checker.box(components[other]) for other in [other for _, _, other in cluster["spares"]]
              + [cluster["hold"]] if other and components[other]["x"] is not None]
    if not others:
        raise InputError("self-test: cluster %s has no placed cell beside %s" % (checker.taken_cluster[name], name))
    left, bottom = min(box[0] for box in others), min(box[1] for box in others)
    right, top = max(box[2] for box in others), max(box[3] for box in others)
    target = None
    for logic_name in checker.logic:
        component = components[logic_name]
        x, y = component["x"], component["y"]
        gap = (max(0, left - (x + x2 - x1), x - right) + max(0, bottom - (y + y2 - y1), y - top))
        if gap > margin and checker.region_of((2 * x + x2 - x1) // 2, (2 * y + y2 - y1) // 2) == cluster["region"]:
            target = (x, y)
            break
    if target is None:
        raise InputError("self-test: no place outside its cluster for %s" % name)
    write("taken spare moved", move(spare, name, target), "taken spare", name)
    return copies


def copy_errors(def_path, settings_path, lef_paths, report_path, taken_path, base_path):
    return check(def_path, settings_path, lef_paths, report_path, True, taken_path, base_path)[1]


def main():
    parser = argparse.ArgumentParser(description="Report the spare cell clusters and refuse faulty ones.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--self-test", metavar="FOLDER", help="also check that broken copies written there fail")
    parser.add_argument("--taken", metavar="EDITS", help="ECO edit list, whose connect and rename lines take spares")
    parser.add_argument("--base", metavar="BASE_DEF", help="DEF before the ECO, to compare the taken spares with")
    arguments = parser.parse_args()
    if arguments.base and not arguments.taken:
        parser.error("--base needs --taken")

    checker, errors = check(arguments.def_path, arguments.settings, arguments.lef, arguments.report,
                            taken_path=arguments.taken, base_path=arguments.base)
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
        runs = [pool.submit(copy_errors, path, arguments.settings, arguments.lef, path[:-4] + ".txt",
                            arguments.taken, arguments.base)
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
