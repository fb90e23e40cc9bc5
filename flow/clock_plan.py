#!/usr/bin/env python3
"""Core clock tree plan"""

import argparse
import collections
import math
import sys

sys.setrecursionlimit(100000)

PARAMETERS = {
    "GRID": float, "LEAF_SINKS": int, "LEAF_SPAN": float, "TAP_LOADS": int, "TAP_SPAN": float,
    "REPEATER_INVERTS": int,
    "HUB_TAPS": int, "HUB_SPAN": float, "FAN": int, "LANE_STEP": float,
}


def read_sinks(path):
    plan = {"blocks": [], "sinks": [], "gates": [], "params": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "core":
                    plan["core"] = tuple(float(value) for value in fields[1:5])
                elif kind == "block":
                    plan["blocks"].append(tuple(float(value) for value in fields[1:5]))
                elif kind == "pin":
                    plan["pin"] = (float(fields[1]), float(fields[2]))
                elif kind == "sink":
                    plan["sinks"].append((fields[1], float(fields[2]), float(fields[3])))
                elif kind == "gate":
                    plan["gates"].append((fields[1], float(fields[2]), float(fields[3])))
                elif kind == "param":
                    plan["params"][fields[1]] = PARAMETERS[fields[1]](fields[2])
                else:
                    raise ValueError("unknown record " + kind)
            except (ValueError, IndexError, KeyError) as error:
                sys.exit("clock_plan: %s:%d: cannot read '%s' (%s)" % (path, number, line.strip(), error))
    for key in ("core", "pin"):
        if key not in plan:
            sys.exit("clock_plan: %s has no %s record" % (path, key))
    missing = [name for name in PARAMETERS if name not in plan["params"]]
    if missing:
        sys.exit("clock_plan: %s lacks parameters %s" % (path, " ".join(missing)))
    if not plan["sinks"] and not plan["gates"]:
        sys.exit("clock_plan: %s lists no sinks" % path)
    return plan


def span(items):
    xs = [item[1] for item in items]
    ys = [item[2] for item in items]
    return max(xs) - min(xs), max(ys) - min(ys)


def cluster(items, size, limit):
    """Split (name, x, y) items in halves across their longer side until each group
    holds at most size items within limit um."""
    width, height = span(items)
    if len(items) <= size and max(width, height) <= limit:
        return [items]
    axis = 1 if width >= height else 2
    ordered = sorted(items, key=lambda item: (item[axis], item[3 - axis], item[0]))
    half = len(ordered) // 2
    return cluster(ordered[:half], size, limit) + cluster(ordered[half:], size, limit)


def centre(items):
    # Sums of floats are exactly rounded, since sum() itself rounds differently from Python 3.12 on
    return (math.fsum(item[1] for item in items) / len(items), math.fsum(item[2] for item in items) / len(items))


class Grid:
    """Free space of the core on a square grid; a node is free when its centre lies
    outside every macro and halo."""

    def __init__(self, core, blocks, step):
        self.x0, self.y0, x1, y1 = core
        self.step = step
        self.columns = int((x1 - self.x0) // step)
        self.rows = int((y1 - self.y0) // step)
        self.free = bytearray(self.columns * self.rows)
        for row in range(self.rows):
            y = self.y0 + (row + 0.5) * step
            for column in range(self.columns):
                x = self.x0 + (column + 0.5) * step
                inside = any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in blocks)
                self.free[row * self.columns + column] = 0 if inside else 1

    def node(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) // self.step)))
        row = min(self.rows - 1, max(0, int((y - self.y0) // self.step)))
        return row * self.columns + column

    def point(self, node):
        row, column = divmod(node, self.columns)
        return (self.x0 + (column + 0.5) * self.step, self.y0 + (row + 0.5) * self.step)

    def neighbours(self, node):
        row, column = divmod(node, self.columns)
        if row + 1 < self.rows:
            yield node + self.columns
        if row > 0:
            yield node - self.columns
        if column + 1 < self.columns:
            yield node + 1
        if column > 0:
            yield node - 1

    def nearest_free(self, x, y):
        start = self.node(x, y)
        if self.free[start]:
            return start
        seen = {start}
        queue = collections.deque([start])
        while queue:
            node = queue.popleft()
            for other in self.neighbours(node):
                if other in seen:
                    continue
                if self.free[other]:
                    return other
                seen.add(other)
                queue.append(other)
        sys.exit("clock_plan: no free grid node near (%.1f, %.1f)" % (x, y))

    def path(self, source, target):
        """A shortest path through free nodes from source to target, both included."""
        if source == target:
            return [source]
        previous = {source: None}
        queue = collections.deque([source])
        while queue:
            node = queue.popleft()
            for other in self.neighbours(node):
                if other not in previous and (self.free[other] or other == target):
                    previous[other] = node
                    if other == target:
                        result = [other]
                        while previous[result[-1]] is not None:
                            result.append(previous[result[-1]])
                        return list(reversed(result))
                    queue.append(other)
        sys.exit("clock_plan: no path between (%.1f, %.1f) and (%.1f, %.1f)" % (self.point(source) + self.point(target)))

    def distances(self, source):
        distance = [-1] * (self.columns * self.rows)
        distance[source] = 0
        queue = collections.deque([source])
        while queue:
            node = queue.popleft()
            for other in self.neighbours(node):
                if distance[other] < 0 and self.free[other]:
                    distance[other] = distance[node] + 1
                    queue.append(other)
        return distance



def route_tree(grid, params, root, targets):
    """Join the targets (items with a node and an input pin load) to root by shortest paths
    through the channels, and buffer the joined paths. Traced back from the farthest target
    first, each path joins the tree where it can and otherwise runs across before it runs
    along, so that seen from the root the paths share a spine and leave it late. Bottom-up,
    where a cell's load would pass the limit, the branches off the way to the farthest
    target are cut first by a branch buffer, whose pin is a fifth of an inverter's, and only
    then the way itself by a repeater. Returns the items that hang below root."""
    distance = grid.distances(root)
    parent = {}
    for target in sorted(targets, key=lambda item: (-distance[item["node"]], item["name"])):
        node = target["node"]
        if distance[node] < 0:
            sys.exit("clock_plan: %s at (%.1f, %.1f) cannot be reached" % ((target["name"],) + grid.point(node)))
        while node != root and node not in parent:
            options = [other for other in grid.neighbours(node) if distance[other] == distance[node] - 1]
            joined = [other for other in options if other in parent or other == root]
            across = [other for other in options if abs(other - node) == 1]
            chosen = (joined or across or options)[0]
            parent[node] = chosen
            node = chosen
    children = collections.defaultdict(list)
    for node, above in sorted(parent.items()):
        children[above].append(node)
    hanging = collections.defaultdict(list)
    for target in targets:
        hanging[target["node"]].append(target)

    wire_ff = params["WIRE_FF_PER_UM"] * params["GRID"]
    load = {}
    farthest = {}
    repeater = set()
    branch = set()
    for node in sorted(list(parent) + [root], key=lambda node: (-distance[node], node)):
        farthest[node] = max([farthest[child] + params["GRID"] for child in children[node]] +
                             ([0.0] if hanging[node] else [-1.0]))

        def value(child):
            if child in repeater:
                return wire_ff + params["REPEATER_PIN_FF"]
            if child in branch:
                return wire_ff + params["BRANCH_PIN_FF"]
            return wire_ff + load[child]

        ordered = sorted(children[node], key=lambda child: (-farthest[child], -load[child], child))
        total = math.fsum(target["pin"] for target in hanging[node]) + math.fsum(value(child) for child in ordered)
        for child in sorted(ordered[1:], key=lambda child: (-load[child], child)):
            if total <= params["DRIVE_LIMIT_FF"]:
                break
            before = value(child)
            branch.add(child)
            total += value(child) - before
        if total > params["DRIVE_LIMIT_FF"] and ordered:
            before = value(ordered[0])
            repeater.add(ordered[0])
            total += value(ordered[0]) - before
        load[node] = total

    def below(node):
        items = list(hanging[node])
        for child in children[node]:
            if child in repeater or child in branch:
                items.append({"kind": "repeater" if child in repeater else "branch", "node": child,
                              "children": below(child)})
            else:
                items.extend(below(child))
        return items

    return below(root), max(distance[target["node"]] for target in targets) * params["GRID"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()
    plan = read_sinks(args.sinks)
    params = plan["params"]
    grid = Grid(plan["core"], plan["blocks"], params["GRID"])

    # Leaves of the free sinks, then taps over the leaves and the gates
    leaves = []
    for index, group in enumerate(cluster(plan["sinks"], params["LEAF_SINKS"], params["LEAF_SPAN"]) if plan["sinks"] else []):
        x, y = grid.point(grid.nearest_free(*centre(group)))
        leaves.append(("clock_leaf_%d" % index, x, y, [item[0] for item in group]))
    drivers = [(name, x, y) for name, x, y, _ in leaves] + list(plan["gates"])
    taps = []
    for index, group in enumerate(cluster(drivers, params["TAP_LOADS"], params["TAP_SPAN"])):
        node = grid.nearest_free(*centre(group))
        taps.append(("clock_tap_%d" % index, node, [item[0] for item in group]))

    # Hubs: the taps clustered by place, each hub at its cluster's centre driving a local
    # tree of at most FAN loads a cell, and each reached from the pin by a lane of its own:
    # a chain of repeaters along a shortest path through the channels, one every LANE_STEP
    # um, with nothing else hanging on it. The lanes' heads stand at the pin, FAN to a fan
    # cell below the root.
    root = grid.nearest_free(*plan["pin"])
    nodes = dict((name, node) for name, node, _ in taps)
    groups = cluster([(name, *grid.point(node)) for name, node, _ in taps], params["HUB_TAPS"], params["HUB_SPAN"])
    fan_levels = 0
    while params["FAN"] ** fan_levels < len(groups):
        fan_levels += 1
    hubs = []
    reach = 0.0
    for group in groups:
        items = [{"kind": "tap", "name": item[0], "node": nodes[item[0]], "children": []} for item in group]
        levels = 0
        while len(items) > params["FAN"]:
            points = [("%d" % index, *grid.point(item["node"])) for index, item in enumerate(items)]
            items = [{"kind": "repeater", "node": grid.nearest_free(*centre(part)),
                      "children": [items[int(point[0])] for point in part]}
                     for part in cluster(points, params["FAN"], float("inf"))]
            levels += 1
        hub_node = grid.nearest_free(*centre(group))
        hub = {"kind": "repeater", "name": "clock_hub_%d" % len(hubs), "node": hub_node, "children": items}
        path = grid.path(root, hub_node)
        length = (len(path) - 1) * params["GRID"]
        reach = max(reach, length)

        # Take one more lane segment where the taps would otherwise see an even count
        segments = max(1, int(-(-length // params["LANE_STEP"])))
        if (fan_levels + segments + 1 + levels) % 2 == 0:
            segments += 1
        lane = hub
        for index in range(segments - 1, -1, -1):
            lane = {"kind": "repeater", "node": path[(len(path) - 1) * index // segments], "children": [lane]}
        hubs.append(lane)
    items = hubs
    for level in range(fan_levels):
        items = [{"kind": "repeater", "node": root, "children": items[start:start + params["FAN"]]}
                 for start in range(0, len(items), params["FAN"])]
    tops = [{"kind": "root", "node": root, "name": "clock_root", "children": items}]

    # Name the cells top-down with their drivers and inversions from the pin
    cells = []
    counts = collections.Counter()

    def emit(item, driver, inversions):
        if item["kind"] == "tap":
            inversions_here = inversions
            kind = "tap_inverter" if inversions % 2 else "tap_buffer"
            name = item["name"]
        else:
            kind = item["kind"]
            inversions_here = inversions + (params["REPEATER_INVERTS"] if kind == "repeater" else 0)
            counts[kind] += 1
            name = item.get("name") or "clock_%s_%d" % (kind, counts[kind])
        x, y = grid.point(item["node"])
        cells.append((name, kind, x, y, driver, inversions_here))
        for child in item["children"]:
            emit(child, name, inversions_here)

    for top in tops:
        emit(top, "port", 0)
    loads = []
    for name, node, members in taps:
        loads += [(member, name) for member in members]
    tap_of = dict(loads)
    for name, x, y, members in leaves:
        cells.append((name, "leaf", x, y, tap_of[name], 0))
        loads += [(member, name) for member in members]
    summary = "%d leaves, %d gates, %d taps, %d hubs, %d tree cells, pin to the farthest hub %.0f um" % (
        len(leaves), len(plan["gates"]), len(taps), len(hubs), counts["repeater"], reach)

    with open(args.plan, "w") as handle:
        handle.write("# Core clock tree planned by flow/clock_plan.py from %s\n" % args.sinks)
        for cell in cells:
            handle.write("cell %s %s %.3f %.3f %s %d\n" % cell)
        for member, name in loads:
            handle.write("load %s %s\n" % (member, name))
        handle.write("# %s\n" % summary)
    print("clock_plan: " + summary)

if __name__ == "__main__":
    main()
