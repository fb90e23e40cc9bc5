#!/usr/bin/env python3
"""Layer RC against OpenRCX"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

import numpy

MAP_ENTRY = re.compile(r"^\*\d+\s")
LAYER_RC = re.compile(r"^set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)")
OCCUPANCY_BINS = [0.0, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 1.0001]


class InputError(Exception):
    pass


def read_layer_caps(path):
    if not path.is_file():
        raise InputError(f"no layer RC file {path}")
    caps = {}
    for line in path.read_text().splitlines():
        match = LAYER_RC.match(line)
        if match:
            caps[match.group(1)] = float(match.group(2))
    if not caps:
        raise InputError(f"no set_layer_rc -layer line in {path}")
    return caps


def read_nets(path):
    if not path.is_file():
        raise InputError(f"no net table {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise InputError(f"net table {path} is empty")
    layers = [name[:-3] for name in rows[0] if name.endswith("_um")]
    nets = []
    for row in rows:
        nets.append({
            "name": row["net"],
            "id": int(row["net_id"]),
            "use": row["use"],
            "pins": float(row["pin_cap_ff"]),
            "rcx": float(row["rcx_total_ff"]),
            "coupling": float(row["rcx_coupling_ff"]),
            "lengths": {layer: float(row[layer + "_um"]) for layer in layers},
        })
    return layers, nets


def read_spef_totals(path):
    """Return D_NET totals in fF, keyed by net name without escapes."""
    if not path.is_file():
        raise InputError(f"no SPEF {path}")
    names = {}
    totals = {}
    scale = None
    section = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                _, key, total = line.split()[:3]
                totals[names.get(key, key).replace("\\", "")] = float(total) * scale
            elif section == "map" and MAP_ENTRY.match(line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*"):
                section = None
    if scale is None or not totals:
        raise InputError(f"SPEF {path} has no C_UNIT or no D_NET")
    return totals


def check_against_spef(nets, spef):
    worst = 0.0
    for net in nets:
        name = net["name"].replace("\\", "")
        if name not in spef:
            raise InputError(f"net {net['name']} is not in the SPEF")
        worst = max(worst, abs(spef[name] - net["rcx"]))
    if worst > 1e-3:
        raise InputError(f"table and SPEF totals differ by up to {worst:.4f} fF")
    return worst


def read_track_layers(path):
    if not path.is_file():
        raise InputError(f"no layer table {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise InputError(f"layer table {path} is empty")
    return {row["layer"]: {"direction": row["direction"], "pitch": int(row["pitch"]), "width": int(row["width"])}
            for row in rows}


def read_segments(path, layer_names):
    if not path.is_file():
        raise InputError(f"no segment table {path}")
    index = {name: number for number, name in enumerate(layer_names)}
    columns = [[] for _ in range(7)]
    with path.open() as handle:
        header = handle.readline().split()
        if header != ["net_id", "layer", "x1", "y1", "x2", "y2", "width"]:
            raise InputError(f"segment table {path} has the header {header}")
        for line in handle:
            fields = line.split()
            if fields[1] not in index:
                raise InputError(f"segment on unknown layer {fields[1]} in {path}")
            fields[1] = index[fields[1]]
            for column, value in zip(columns, fields):
                column.append(int(value))
    if not columns[0]:
        raise InputError(f"segment table {path} is empty")
    return [numpy.array(column, dtype=numpy.int64) for column in columns]


def merge_intervals(groups, starts, ends, span):
    """Union of intervals within each group, as sorted disjoint (group, start, end)."""
    if len(groups) == 0:
        return groups, starts, ends
    low = groups * span + starts
    high = groups * span + ends
    order = numpy.argsort(low, kind="stable")
    low = low[order]
    reach = numpy.maximum.accumulate(high[order])
    first = numpy.ones(len(low), dtype=bool)
    first[1:] = low[1:] > reach[:-1]
    begins = numpy.flatnonzero(first)
    last = numpy.append(begins[1:] - 1, len(low) - 1)
    merged_groups = low[begins] // span
    return merged_groups, low[begins] - merged_groups * span, reach[last] - merged_groups * span


class Coverage:
    """Covered length of a group's line between two coordinates, from disjoint sorted intervals."""

    def __init__(self, groups, starts, ends, span):
        self.span = span
        self.groups = groups
        self.starts = starts
        self.lengths = ends - starts
        self.keys = groups * span + starts
        self.before = numpy.concatenate([[0], numpy.cumsum(self.lengths)])

    def upto(self, groups, positions):
        if len(self.keys) == 0:
            return numpy.zeros(len(positions), dtype=numpy.int64)
        found = numpy.searchsorted(self.keys, groups * self.span + positions, side="right") - 1
        valid = found >= 0
        safe = numpy.where(valid, found, 0)
        same = valid & (self.groups[safe] == groups)
        partial = numpy.clip(positions - self.starts[safe], 0, self.lengths[safe])
        covered = self.before[safe] + numpy.where(same, partial, self.lengths[safe])
        return numpy.where(valid, covered, 0)

    def between(self, groups, lows, highs):
        return self.upto(groups, highs) - self.upto(groups, lows)


def track_occupancy(segments, layer_names, track_layers):
    """Per routed segment, the share of both neighbour tracks on its layer held by other nets or the grid."""
    net, layer, x1, y1, x2, y2, width = segments
    horizontal = y1 == y2
    along_low = numpy.where(horizontal, numpy.minimum(x1, x2), numpy.minimum(y1, y2))
    along_high = numpy.where(horizontal, numpy.maximum(x1, x2), numpy.maximum(y1, y2))
    across = numpy.where(horizontal, y1, x1)
    span = int(max(along_high.max(), across.max())) + 1
    occupancy = numpy.full(len(net), numpy.nan)

    for number, name in enumerate(layer_names):
        if name not in track_layers:
            continue
        pitch = track_layers[name]["pitch"]
        half_width = numpy.where(width > 0, width, track_layers[name]["width"]) // 2
        for orientation in (True, False):
            chosen = numpy.flatnonzero((layer == number) & (horizontal == orientation) & (along_high > along_low))
            if not (net[chosen] >= 0).any():
                continue

            # Find the track grid's offset from the routed wires
            residues = across[chosen[net[chosen] >= 0]] % pitch
            values, counts = numpy.unique(residues, return_counts=True)
            offset = values[numpy.argmax(counts)]

            # Spread each shape over every track that it covers
            centre = across[chosen] - offset
            first = numpy.ceil((centre - half_width[chosen]) / pitch).astype(numpy.int64)
            last = numpy.floor((centre + half_width[chosen]) / pitch).astype(numpy.int64)
            nearest = numpy.rint(centre / pitch).astype(numpy.int64)
            first = numpy.where(first > last, nearest, first)
            last = numpy.maximum(last, first)
            repeats = last - first + 1
            owner = numpy.repeat(chosen, repeats)
            steps = numpy.arange(repeats.sum()) - numpy.repeat(numpy.cumsum(repeats) - repeats, repeats)
            tracks = numpy.repeat(first, repeats) + steps + 2
            low = along_low[owner]
            high = along_high[owner]
            track_count = int(tracks.max()) + 3

            # Cover every track with all shapes, and each net's own tracks with its own shapes
            everyone = Coverage(*merge_intervals(tracks, low, high, span), span)
            own_groups = (net[owner] + 1) * track_count + tracks
            own_groups = numpy.where(net[owner] >= 0, own_groups, -1)
            keep = own_groups >= 0
            own = Coverage(*merge_intervals(own_groups[keep], low[keep], high[keep], span), span)

            # Measure both neighbour tracks of each routed segment
            single = numpy.flatnonzero((net[chosen] >= 0) & (repeats == 1))
            members = chosen[single]
            home = nearest[single] + 2
            lows = along_low[members]
            highs = along_high[members]
            held = numpy.zeros(len(members))
            for side in (-1, 1):
                neighbour = home + side
                others = everyone.between(neighbour, lows, highs) - own.between(
                    (net[members] + 1) * track_count + neighbour, lows, highs)
                held += numpy.clip(others, 0, highs - lows)
            occupancy[members] = held / (2.0 * (highs - lows))
    return occupancy


def net_occupancy(segments, occupancy, ids):
    """Length-weighted neighbour occupancy of each net, over its segments that have a value."""
    net, _, x1, y1, x2, y2, _ = segments
    length = (numpy.abs(x2 - x1) + numpy.abs(y2 - y1)).astype(float)
    chosen = ~numpy.isnan(occupancy) & (net >= 0)
    size = int(max(net.max(), max(ids))) + 1
    weighted = numpy.bincount(net[chosen], weights=(length * occupancy)[chosen], minlength=size)
    total = numpy.bincount(net[chosen], weights=length[chosen], minlength=size)
    ids = numpy.asarray(ids)
    with numpy.errstate(invalid="ignore", divide="ignore"):
        return weighted[ids] / total[ids]


def layer_occupancy(segments, occupancy, layer_names, ids):
    """Length-weighted neighbour occupancy of each net on each layer, as an array of nets by layers."""
    net, layer, x1, y1, x2, y2, _ = segments
    length = (numpy.abs(x2 - x1) + numpy.abs(y2 - y1)).astype(float)
    measured = (~numpy.isnan(occupancy)) & (net >= 0)
    size = int(max(net.max(), max(ids))) + 1
    ids = numpy.asarray(ids)
    result = numpy.zeros((len(ids), len(layer_names)))
    for number in range(len(layer_names)):
        chosen = measured & (layer == number)
        weighted = numpy.bincount(net[chosen], weights=(length * occupancy)[chosen], minlength=size)
        total = numpy.bincount(net[chosen], weights=length[chosen], minlength=size)
        with numpy.errstate(invalid="ignore", divide="ignore"):
            result[:, number] = numpy.nan_to_num(weighted[ids] / total[ids])
    return result


def layer_density(segments, layer_names, track_layers, ids, cell=10000, piece=2000):
    """Wire density of the layers below and above each net, as two arrays of nets by layers.

    Density is the share of a square cell covered by wire of any net or the grid. Each segment is cut into pieces
    so that a long wire samples every cell that it crosses. The cell and piece sizes are in database units, 10 um
    and 2 um at 1,000 units per um. The layer below the lowest one counts as full."""
    net, layer, x1, y1, x2, y2, width = segments
    length = numpy.abs(x2 - x1) + numpy.abs(y2 - y1)
    width = numpy.where(width > 0, width, numpy.array([track_layers[name]["width"] for name in layer_names])[layer])
    count = numpy.maximum(1, numpy.ceil(length / piece).astype(numpy.int64))
    owner = numpy.repeat(numpy.arange(len(net)), count)
    step = (numpy.arange(count.sum()) - numpy.repeat(numpy.cumsum(count) - count, count) + 0.5) / count[owner]
    columns = int(max(x1.max(), x2.max()) // cell) + 1
    rows = int(max(y1.max(), y2.max()) // cell) + 1
    column = numpy.clip(((x1[owner] + (x2[owner] - x1[owner]) * step) // cell).astype(numpy.int64), 0, columns - 1)
    row = numpy.clip(((y1[owner] + (y2[owner] - y1[owner]) * step) // cell).astype(numpy.int64), 0, rows - 1)
    place = column * rows + row
    piece_length = length[owner] / count[owner]
    levels = layer[owner]

    # Fill the density map of each layer
    density = numpy.zeros((len(layer_names), columns * rows))
    for number in range(len(layer_names)):
        chosen = levels == number
        density[number] = numpy.bincount(place[chosen], weights=(piece_length * width[owner])[chosen],
                                         minlength=columns * rows) / float(cell * cell)
    density = numpy.clip(density, 0.0, 1.0)
    top = len(layer_names) - 1
    below = numpy.where(levels > 0, density[numpy.maximum(levels - 1, 0), place], 1.0)
    above = numpy.where(levels < top, density[numpy.minimum(levels + 1, top), place], 0.0)

    # Average over each net's pieces on each layer
    routed = net[owner] >= 0
    size = int(max(net.max(), max(ids))) + 1
    ids = numpy.asarray(ids)
    results = []
    for values in (below, above):
        result = numpy.zeros((len(ids), len(layer_names)))
        for number in range(len(layer_names)):
            chosen = routed & (levels == number)
            weighted = numpy.bincount(net[owner][chosen], weights=(piece_length * values)[chosen], minlength=size)
            total = numpy.bincount(net[owner][chosen], weights=piece_length[chosen], minlength=size)
            with numpy.errstate(invalid="ignore", divide="ignore"):
                result[:, number] = numpy.nan_to_num(weighted[ids] / total[ids])
        results.append(result)
    return results


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


def summarize(errors, limit):
    absolute = [abs(error) for error in errors]
    return {
        "nets": len(errors),
        "median": percentile(errors, 0.5),
        "p90": percentile(absolute, 0.9),
        "within": sum(value <= limit for value in absolute) / len(errors),
    }


def summary_line(label, summary):
    return (f"{label:40} {summary['nets']:6d} {summary['median']:+8.1%} {summary['p90']:8.1%} "
            f"{summary['within']:8.1%}")


def fit_layers(nets, layers):
    """Least-squares capacitance per um of each layer that carries wire, from the extracted totals."""
    used = [layer for layer in layers if sum(net["lengths"][layer] for net in nets) > 0]
    matrix = numpy.array([[net["lengths"][layer] for layer in used] for net in nets])
    target = numpy.array([net["rcx"] for net in nets])
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    return dict(zip(used, solution / 1000.0)), {layer: matrix[:, used.index(layer)].sum() for layer in used}


def within_count(matrix, pins, target, caps, limit):
    estimate = matrix @ caps + pins
    return numpy.count_nonzero(numpy.abs(estimate / target - 1.0) <= limit)


def fit_most_within(matrix, pins, target, start, limit):
    """Per-layer capacitance that puts the most nets within the limit, by coordinate search from a start.

    The count is a step function of the constants, so a gradient method stalls. Each pass scans one layer at a
    time over a range of scales around its value, and the range narrows once no layer improves."""
    caps = numpy.array(start, dtype=float)
    best = within_count(matrix, pins, target, caps, limit)
    for width in (0.4, 0.1, 0.025, 0.006):
        improved = True
        while improved:
            improved = False
            for column in range(len(caps)):
                for scale in numpy.linspace(1.0 - width, 1.0 + width, 81):
                    trial = caps.copy()
                    trial[column] *= scale
                    count = within_count(matrix, pins, target, trial, limit)
                    if count > best:
                        best, caps, improved = count, trial, True
    return caps, best


def write_fitted_rc(flow_file, fitted, path, corner):
    lines = [f"# Layer RC at the {corner} corner, written by scripts/rc_correlation.py",
             "# Each layer's capacitance puts the most nets of one routed layout within the limit of OpenRCX. The",
             "# resistances, vias and wire layers are copied from the flow's own file."]
    for line in flow_file.read_text().splitlines():
        match = LAYER_RC.match(line)
        if line.startswith("#"):
            continue
        if match and match.group(1) in fitted:
            line = line[:match.start(2)] + f"{fitted[match.group(1)]:.5e}"
        lines.append(line)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def dominant_layer(net, share=0.7):
    total = sum(net["lengths"].values())
    for layer, length in net["lengths"].items():
        if length >= share * total:
            return layer
    return "mixed"


def analyse_corner(corner, args, out):
    corner_dir = args.rc_dir / corner
    layers, nets = read_nets(corner_dir / "nets.tsv")
    caps = read_layer_caps(args.rc_file_dir / f"rc_{corner}.tcl")
    for layer in layers:
        if layer not in caps and any(net["lengths"][layer] > 0 for net in nets):
            raise InputError(f"wire on {layer} but no capacitance for it at {corner}")
    print(f"rc_correlation: {corner}: checking {len(nets)} nets against the SPEF")
    spef_error = check_against_spef(nets, read_spef_totals(corner_dir / "rcx.spef"))

    # Apply the layer RC to the routed lengths
    for net in nets:
        wire = sum(length * caps.get(layer, 0.0) for layer, length in net["lengths"].items()) * 1000.0
        net["flow"] = wire
        net["wire_error"] = wire / net["rcx"] - 1.0
        net["total_error"] = (wire + net["pins"]) / (net["rcx"] + net["pins"]) - 1.0
        net["length"] = sum(net["lengths"].values())
    signal = [net for net in nets if net["use"] == "signal"]
    clock = [net for net in nets if net["use"] == "clock"]
    if not signal:
        raise InputError(f"no signal net at {corner}")

    result = {
        "total": summarize([net["total_error"] for net in signal], args.limit),
        "wire": summarize([net["wire_error"] for net in signal], args.limit),
        "clock": summarize([net["total_error"] for net in clock], args.limit) if clock else None,
    }
    key = "total_error" if args.basis == "total" else "wire_error"
    result["pass"] = result[args.basis]["within"] >= args.share

    out.append(f"Corner {corner}")
    out.append("=" * len(out[-1]))
    out.append(f"layer RC {args.rc_file_dir / f'rc_{corner}.tcl'}, rules rules.openrcx.sky130A.{corner}.calibre")
    out.append(f"table against SPEF D_NET totals: largest difference {spef_error:.5f} fF")
    out.append("")
    out.append(f"{'compared':40} {'nets':>6} {'median':>8} {'p90 |e|':>8} {'within':>8}")
    for label, summary in (("signal, wire and pins", result["total"]),
                           ("signal, wire only", result["wire"]),
                           ("clock, wire and pins", result["clock"])):
        if summary:
            out.append(summary_line(label, summary))
    out.append("")

    # Break the error down by layer
    fitted, lengths = fit_layers(signal, layers)
    out.append(f"{'layer':6} {'wire mm':>9} {'flow pF/um':>11} {'fitted':>11} {'flow/fit':>9} "
               f"{'nets':>6} {'median e':>9}")
    groups = {}
    for net in signal:
        groups.setdefault(dominant_layer(net), []).append(net[key])
    for layer in layers + ["mixed"]:
        group = groups.get(layer, [])
        median = f"{percentile(group, 0.5):+9.1%}" if group else f"{'-':>9}"
        if layer in fitted:
            ratio = caps[layer] / fitted[layer] if fitted[layer] > 0 else float("nan")
            out.append(f"{layer:6} {lengths[layer] / 1000.0:9.1f} {caps[layer]:11.4e} {fitted[layer]:11.4e} "
                       f"{ratio:9.3f} {len(group):6d} {median}")
        elif group:
            out.append(f"{layer:6} {'-':>9} {'-':>11} {'-':>11} {'-':>9} {len(group):6d} {median}")
    out.append("")

    # Try other per-layer constants on the same nets
    used = list(fitted)
    matrix = numpy.array([[net["lengths"][layer] for layer in used] for net in signal]) * 1000.0
    rcx = numpy.array([net["rcx"] for net in signal])
    pins = numpy.array([net["pins"] for net in signal])
    if args.basis == "wire":
        pins = numpy.zeros(len(signal))
    target = rcx + pins

    def errors_of(values):
        return list((matrix @ values + pins) / target - 1.0)

    flow_caps = numpy.array([caps[layer] for layer in used])
    least_squares = numpy.array([fitted[layer] for layer in used])
    most, _ = fit_most_within(matrix, pins, target, flow_caps, args.limit)
    result["most_within"] = summarize(errors_of(most), args.limit)
    result["fitted"] = dict(zip(used, most))

    # Fit on half the nets and measure on the other half
    halves = numpy.arange(len(signal)) % 2 == 0
    held_out = []
    for train in (halves, ~halves):
        half_caps, _ = fit_most_within(matrix[train], pins[train], target[train], flow_caps, args.limit)
        held_out.extend(list((matrix[~train] @ half_caps + pins[~train]) / target[~train] - 1.0))
    result["held_out"] = summarize(held_out, args.limit)

    out.append(f"{'per-layer constants':40} {'nets':>6} {'median':>8} {'p90 |e|':>8} {'within':>8}")
    out.append(summary_line("flow", result["total"] if args.basis == "total" else result["wire"]))
    out.append(summary_line("least squares on OpenRCX", summarize(errors_of(least_squares), args.limit)))
    out.append(summary_line("most within the limit", result["most_within"]))
    out.append(summary_line("most within, fitted on the other half", result["held_out"]))
    out.append("")
    out.append(f"{'layer':6} {'flow pF/um':>11} {'lsq pF/um':>11} {'most pF/um':>11} {'most/flow':>10}")
    for number, layer in enumerate(used):
        out.append(f"{layer:6} {flow_caps[number]:11.4e} {least_squares[number]:11.4e} {most[number]:11.4e} "
                   f"{most[number] / flow_caps[number]:10.3f}")
    out.append("")
    out.append("worst signal nets with the flow's constants")
    out.append(f"{'error':>8} {'length um':>10} {'flow fF':>9} {'rcx fF':>9} {'pins fF':>8}  net")
    for net in sorted(signal, key=lambda net: -abs(net[key]))[:args.worst]:
        out.append(f"{net[key]:+8.1%} {net['length']:10.1f} {net['flow']:9.2f} {net['rcx']:9.2f} "
                   f"{net['pins']:8.2f}  {net['name']}")
    out.append("")
    if args.fit_dir:
        write_fitted_rc(args.rc_file_dir / f"rc_{corner}.tcl", result["fitted"], args.fit_dir / f"rc_{corner}.tcl",
                        corner)

    # Relate the error to the occupancy of the neighbour tracks
    if args.occupancy:
        track_layers = read_track_layers(corner_dir / "layers.tsv")
        segments = read_segments(corner_dir / "segments.tsv", list(track_layers))
        occupancy = track_occupancy(segments, list(track_layers), track_layers)
        ids = [net["id"] for net in signal]
        shares = net_occupancy(segments, occupancy, ids)
        if numpy.isnan(shares).any():
            raise InputError(f"{int(numpy.isnan(shares).sum())} nets at {corner} have no measured segment")
        by_layer = layer_occupancy(segments, occupancy, list(track_layers), ids)
        below, above = layer_density(segments, list(track_layers), track_layers, ids)
        result["occupancy"] = analyse_occupancy(signal, shares, (by_layer, below, above), list(track_layers), used,
                                                matrix, pins, target, flow_caps, most, args, out)
    return result


def fit_context(design, pins, target, limit):
    """Least-squares fit of the wire capacitance on context terms, in sample and on held-out halves."""
    solution, *_ = numpy.linalg.lstsq(design, target - pins, rcond=None)
    in_sample = (design @ solution + pins) / target - 1.0
    halves = numpy.arange(len(target)) % 2 == 0
    held_out = []
    for train in (halves, ~halves):
        half, *_ = numpy.linalg.lstsq(design[train], (target - pins)[train], rcond=None)
        held_out.extend(list((design[~train] @ half + pins[~train]) / target[~train] - 1.0))
    return solution, summarize(list(in_sample), limit), summarize(held_out, limit)


def analyse_occupancy(signal, shares, context, track_names, used, matrix, pins, target, flow_caps, most, args, out):
    flow_errors = (matrix @ flow_caps + pins) / target - 1.0
    most_errors = (matrix @ most + pins) / target - 1.0
    coupling = numpy.array([net["coupling"] / net["rcx"] for net in signal])
    length = numpy.array([net["length"] for net in signal])
    out.append("Error by the occupancy of the neighbour tracks")
    out.append(f"{'occupancy':>10} {'nets':>6} {'share':>6} {'um':>6} {'coupling':>9} "
               f"{'flow med':>9} {'within':>7} {'most med':>9} {'within':>7}")
    rows = []
    for low, high in zip(OCCUPANCY_BINS[:-1], OCCUPANCY_BINS[1:]):
        chosen = (shares >= low) & (shares < high)
        if not chosen.any():
            continue
        row = {
            "range": f"{low:.0%}-{min(high, 1.0):.0%}",
            "nets": int(chosen.sum()),
            "share": chosen.mean(),
            "length": float(numpy.median(length[chosen])),
            "coupling": float(numpy.median(coupling[chosen])),
            "flow": summarize(list(flow_errors[chosen]), args.limit),
            "most": summarize(list(most_errors[chosen]), args.limit),
        }
        rows.append(row)
        out.append(f"{row['range']:>10} {row['nets']:6d} {row['share']:6.1%} {row['length']:6.0f} "
                   f"{row['coupling']:9.1%} {row['flow']['median']:+9.1%} {row['flow']['within']:7.1%} "
                   f"{row['most']['median']:+9.1%} {row['most']['within']:7.1%}")
    out.append(f"median occupancy {numpy.median(shares):.1%}, middle 80% of nets from "
               f"{numpy.percentile(shares, 10):.1%} to {numpy.percentile(shares, 90):.1%}")
    out.append("")

    # Fit each layer as an area part and a coupling part that scales with the occupancy
    columns = [track_names.index(layer) for layer in used]
    share_matrix, below, above = (part[:, columns] for part in context)
    solution, per_net, held_out = fit_context(numpy.hstack([matrix, matrix * share_matrix]), pins, target,
                                              args.limit)
    area, coupling_part = solution[:len(used)], solution[len(used):]
    _, with_density, density_held_out = fit_context(
        numpy.hstack([matrix, matrix * share_matrix, matrix * below, matrix * above]), pins, target, args.limit)
    weights = matrix.sum(axis=0)
    typical = (matrix * share_matrix).sum(axis=0) / numpy.where(weights > 0, weights, 1.0)
    typical_caps = area + coupling_part * typical
    typical_errors = (matrix @ typical_caps + pins) / target - 1.0
    split = {
        "area": dict(zip(used, area)),
        "coupling": dict(zip(used, coupling_part)),
        "typical": dict(zip(used, typical)),
        "per_net": per_net,
        "held_out": held_out,
        "with_density": with_density,
        "density_held_out": density_held_out,
        "at_typical": summarize(list(typical_errors), args.limit),
    }
    out.append("Area and coupling parts of each layer, fitted with each net's occupancy")
    out.append(f"{'layer':6} {'area pF/um':>11} {'coupling':>11} {'typical':>8} {'constant':>11}")
    for number, layer in enumerate(used):
        out.append(f"{layer:6} {area[number]:11.4e} {coupling_part[number]:11.4e} {typical[number]:8.1%} "
                   f"{typical_caps[number]:11.4e}")
    out.append(f"{'estimate':40} {'nets':>6} {'median':>8} {'p90 |e|':>8} {'within':>8}")
    out.append(summary_line("per-layer constant at typical occupancy", split["at_typical"]))
    out.append(summary_line("each net's own occupancy", split["per_net"]))
    out.append(summary_line("each net's own, fitted on the other half", split["held_out"]))
    out.append(summary_line("own occupancy, density below and above", split["with_density"]))
    out.append(summary_line("the same, fitted on the other half", split["density_held_out"]))
    out.append("")
    return {"bins": rows, "split": split}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rc-dir", type=Path, default=Path("build/rc"),
                        help="folder with one subfolder of nets.tsv, rcx.spef, segments.tsv and layers.tsv per corner")
    parser.add_argument("--rc-file-dir", type=Path, default=Path("build/tech"),
                        help="folder of the layer RC files rc_<corner>.tcl that decide the verdict")
    parser.add_argument("--fit-dir", type=Path,
                        help="write the per-layer constants that put the most nets within the limit here")
    parser.add_argument("--occupancy", action="store_true",
                        help="bin the error by the occupancy of the neighbour tracks")
    parser.add_argument("--corners", nargs="+", default=["nom", "max", "min"])
    parser.add_argument("--basis", choices=["total", "wire"], default="total")
    parser.add_argument("--limit", type=float, default=0.10)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--report", type=Path, default=Path("build/rc/rc_correlation.rpt"))
    args = parser.parse_args()

    out = ["Layer RC against OpenRCX", ""]
    out.append("Signal nets over 100 um of routed wire. The error is estimate / OpenRCX - 1. The verdict asks")
    out.append(f"{args.share:.0%} of nets within {args.limit:.0%} at every corner, on the '{args.basis}' basis.")
    out.append("")
    results = {}
    try:
        for corner in args.corners:
            print(f"rc_correlation: {corner}: comparing")
            results[corner] = analyse_corner(corner, args, out)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"rc_correlation: FAIL, cannot compare: {error}")
        return 2

    verdict = "PASS" if all(result["pass"] for result in results.values()) else "FAIL"
    figures = ", ".join(f"{corner} {result[args.basis]['within']:.1%} within {args.limit:.0%}"
                        for corner, result in results.items())
    fitted = ", ".join(f"{corner} {result['most_within']['within']:.1%}" for corner, result in results.items())
    out.append(f"rc_correlation: per-layer constants chosen on this layout reach {fitted} within {args.limit:.0%}")
    line = f"rc_correlation: {verdict}, {figures} (needs {args.share:.0%})"
    out.append(line)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"rc_correlation: wrote {args.report}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
