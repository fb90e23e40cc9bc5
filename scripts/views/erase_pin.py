#!/usr/bin/env python3
"""GDS with one pin left undrawn"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", type=int, default=69, help="metal layer number of the pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    pin_layer = layout.find_layer(args.layer, 16)
    drawn_layer = layout.find_layer(args.layer, 20)
    if top is None or pin_layer is None or drawn_layer is None:
        sys.exit(f"erase_pin: no top cell {args.top} or no layer {args.layer} in {args.gds}")

    # Cut the drawn metal out of the first pin's shape
    pins = list(top.shapes(pin_layer).each())
    if not pins:
        sys.exit(f"erase_pin: no pin shape on layer {args.layer}")
    box = pins[0].box
    drawn = db.Region(top.shapes(drawn_layer)) - db.Region(box)
    top.shapes(drawn_layer).clear()
    top.shapes(drawn_layer).insert(drawn)
    print(f"erase_pin: drawn layer {args.layer}/20 cut at {box}")
    layout.write(args.out)


if __name__ == "__main__":
    main()
