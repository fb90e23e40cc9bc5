#!/usr/bin/env python3
"""Compare the trial's interface slack through the block's model with flat timing."""

import argparse
import csv
import sys


def read_table(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != 4:
                sys.exit(f"compare_interface: unreadable line in {path}: {row}")
            pin, direction, delay, slack = row
            slacks[(pin, direction, delay)] = None if slack == "none" else float(slack)
    if not slacks:
        sys.exit(f"compare_interface: {path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--label", required=True, help="mode and corner, for the report")
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    args = parser.parse_args()

    model = read_table(args.model)
    flat = read_table(args.flat)
    misses = []
    worst = (0.0, None)
    compared = 0

    # Compare each pin arc that either side times
    for key in sorted(set(model) | set(flat)):
        pin, direction, delay = key
        label = {"max": "setup", "min": "hold"}[delay]
        model_slack, flat_slack = model.get(key), flat.get(key)
        if model_slack is None and flat_slack is None:
            continue
        if model_slack is None or flat_slack is None:
            side = "model" if model_slack is None else "flat timing"
            misses.append(f"{pin} {label}: no path in the {side}")
            continue
        compared += 1
        difference = model_slack - flat_slack
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{pin} {label}")
        if abs(difference) > args.tolerance:
            misses.append(f"{pin} {label}: model {model_slack:.4f} ns, flat {flat_slack:.4f} ns, "
                          f"{difference * 1000:+.1f} ps")

    # Report every miss, then the verdict
    print(f"compare_interface: {args.label}: {compared} pin arcs compared, largest difference "
          f"{worst[0] * 1000:+.1f} ps at {worst[1]}, tolerance {args.tolerance * 1000:.0f} ps")
    for miss in misses:
        print(f"MISS {args.label} {miss}")
    if compared == 0:
        print(f"FAIL {args.label}: nothing compared")
        return 1
    if misses:
        print(f"FAIL {args.label}: {len(misses)} pin arcs differ")
        return 1
    print(f"PASS {args.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
