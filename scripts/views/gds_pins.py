#!/usr/bin/env python3
"""Hand-off GDS with drawn pins"""

import argparse
import sys

import klayout.db as db

# sky130 metal layers, from li1 to met5
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged GDS of the final layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    print(f"gds_pins: reading {args.gds}")
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_pins: no cell {args.top} in {args.gds}")

    # Copy the top cell's pin shapes onto the drawn layer
    # The layout writes the block's pins on the pin datatype only, and the routed wire can stop
    # short of the pin's outer end. A chip wire that meets the pin at the edge would then be open.
    copied = 0
    for name, number in METAL_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawn_layer = layout.layer(number, DRAWN_DATATYPE)
        shapes = list(top.shapes(pin_layer).each())
        for shape in shapes:
            top.shapes(drawn_layer).insert(shape)
        if shapes:
            print(f"gds_pins: {len(shapes)} pin shapes of {name} copied to {number}/{DRAWN_DATATYPE}")
        copied += len(shapes)
    if copied == 0:
        sys.exit(f"gds_pins: no pin shape in the top cell of {args.gds}")

    # Write without time stamps, so that the file repeats
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds_pins: wrote {args.out}")


if __name__ == "__main__":
    main()
