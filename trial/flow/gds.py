#!/usr/bin/env python3
"""Stream the chip trial's routed DEF to GDS with the cells' and the block's layouts."""

import argparse
import os
import sys

import klayout.db as db

# sky130 metal layers and datatypes
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWN_DATATYPE = 20


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and the block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Read the routed DEF with every LEF named here
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    abstracts = set()
    for path in args.lef:
        with open(path) as handle:
            abstracts.update(line.split()[1] for line in handle if line.startswith("MACRO "))
    placed = {layout.cell(index).name for index in top.each_child_cell()} & abstracts
    print(f"gds: {len(placed)} kinds of placed cells and blocks to replace")

    # Replace each abstract by its drawn layout
    # A later file overwrites a cell of the same name, so the block's own copies of the kit's cells and vias,
    # which are the same, take the place of the earlier ones and the block's instances point at them.
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        names = set()
        source = db.Layout()
        source.read(path)
        names = {cell.name for cell in source.each_cell()}
        if args.top in names:
            sys.exit(f"gds: {path} holds a cell named {args.top}")
        layout.read(path, merge)
        drawn |= names & placed
        print(f"gds: {len(names & placed)} placed cells drawn from {path}")
    missing = sorted(placed - drawn)
    if missing:
        sys.exit(f"gds: {len(missing)} placed cells have no drawn layout: {' '.join(missing[:20])}")

    # Drop the library cells that nothing places
    dropped = 0
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
            dropped += 1
    print(f"gds: {dropped} unplaced library cells dropped")

    # Draw the top cell's pins in metal
    # The DEF's pins land on the pin datatype only, and a wire of the chip that meets a pin at the edge would
    # otherwise find no metal there.
    drawn_pins = 0
    for name, number in METAL_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawn_layer = layout.layer(number, DRAWN_DATATYPE)
        shapes = list(top.shapes(pin_layer).each())
        for shape in shapes:
            top.shapes(drawn_layer).insert(shape)
        if shapes:
            print(f"gds: {len(shapes)} pin shapes of {name} drawn on {number}/{DRAWN_DATATYPE}")
        drawn_pins += len(shapes)
    if drawn_pins == 0:
        sys.exit(f"gds: no pin shape in the top cell of {args.def_file}")

    # Write without time stamps, so that the file repeats
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"gds: wrote {args.out} with {len(drawn)} drawn cells and {drawn_pins} drawn pins")


if __name__ == "__main__":
    main()
