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
            "use": row["use"],
            "pins": float(row["pin_cap_ff"]),
            "rcx": float(row["rcx_total_ff"]),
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


def fit_layers(nets, layers):
    """Least-squares capacitance per um of each layer that carries wire, from the extracted totals."""
    used = [layer for layer in layers if sum(net["lengths"][layer] for net in nets) > 0]
    matrix = numpy.array([[net["lengths"][layer] for layer in used] for net in nets])
    target = numpy.array([net["rcx"] for net in nets])
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    return dict(zip(used, solution / 1000.0)), {layer: matrix[:, used.index(layer)].sum() for layer in used}


def dominant_layer(net, share=0.7):
    total = sum(net["lengths"].values())
    for layer, length in net["lengths"].items():
        if length >= share * total:
            return layer
    return "mixed"


def analyse_corner(corner, args, out):
    layers, nets = read_nets(args.rc_dir / corner / "nets.tsv")
    caps = read_layer_caps(args.rc_file_dir / f"rc_{corner}.tcl")
    for layer in layers:
        if layer not in caps and any(net["lengths"][layer] > 0 for net in nets):
            raise InputError(f"wire on {layer} but no capacitance for it at {corner}")
    print(f"rc_correlation: {corner}: checking {len(nets)} nets against the SPEF")
    spef_error = check_against_spef(nets, read_spef_totals(args.rc_dir / corner / "rcx.spef"))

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
    out.append(f"{'compared':32} {'nets':>6} {'median':>8} {'p90 |e|':>8} {'within':>8}")
    for label, summary in (("signal, wire and pins", result["total"]),
                           ("signal, wire only", result["wire"]),
                           ("clock, wire and pins", result["clock"])):
        if summary:
            out.append(f"{label:32} {summary['nets']:6d} {summary['median']:+8.1%} {summary['p90']:8.1%} "
                       f"{summary['within']:8.1%}")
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
    refit = []
    for net in signal:
        wire = sum(length * fitted.get(layer, 0.0) for layer, length in net["lengths"].items()) * 1000.0
        refit.append(wire / net["rcx"] - 1.0 if args.basis == "wire"
                     else (wire + net["pins"]) / (net["rcx"] + net["pins"]) - 1.0)
    best = summarize(refit, args.limit)
    out.append(f"with the fitted capacitance of every layer: median {best['median']:+.1%}, p90 |e| {best['p90']:.1%}, "
               f"{best['within']:.1%} within {args.limit:.0%}")
    out.append("")

    out.append("worst signal nets")
    out.append(f"{'error':>8} {'length um':>10} {'flow fF':>9} {'rcx fF':>9} {'pins fF':>8}  net")
    for net in sorted(signal, key=lambda net: -abs(net[key]))[:args.worst]:
        out.append(f"{net[key]:+8.1%} {net['length']:10.1f} {net['flow']:9.2f} {net['rcx']:9.2f} "
                   f"{net['pins']:8.2f}  {net['name']}")
    out.append("")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rc-dir", type=Path, default=Path("build/rc"),
                        help="folder with one subfolder of nets.tsv and rcx.spef per corner")
    parser.add_argument("--rc-file-dir", type=Path, default=Path("build/tech"),
                        help="folder of the flow's rc_<corner>.tcl")
    parser.add_argument("--corners", nargs="+", default=["nom", "max", "min"])
    parser.add_argument("--basis", choices=["total", "wire"], default="total")
    parser.add_argument("--limit", type=float, default=0.10)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--report", type=Path, default=Path("build/rc/rc_correlation.rpt"))
    args = parser.parse_args()

    out = ["Layer RC against OpenRCX", ""]
    out.append(f"Signal nets over 100 um of routed wire. The error is estimate / OpenRCX - 1. The verdict asks")
    out.append(f"{args.share:.0%} of nets within {args.limit:.0%} at every corner, on the '{args.basis}' basis.")
    out.append("")
    results = {}
    try:
        for corner in args.corners:
            results[corner] = analyse_corner(corner, args, out)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"rc_correlation: FAIL, cannot compare: {error}")
        return 2

    verdict = "PASS" if all(result["pass"] for result in results.values()) else "FAIL"
    figures = ", ".join(f"{corner} {result[args.basis]['within']:.1%} within {args.limit:.0%}"
                        for corner, result in results.items())
    line = f"rc_correlation: {verdict}, {figures} (needs {args.share:.0%})"
    out.append(line)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"rc_correlation: wrote {args.report}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
