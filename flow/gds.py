#!/usr/bin/env python3
"""Stream a routed DEF to GDS."""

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
    parser.add_argument("--gds", action="append", required=True, help="cell layouts, standard cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # Read the routed DEF with every LEF named here, not those of the technology file
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # KLayout resolves relative LEF paths from the DEF's folder, so give them whole
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    print(f"gds: {layout.cells()} cells after reading the DEF")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Replace each cell's abstract by its drawn layout
    replaced = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        count = 0
        for source_cell in source.each_cell():
            target = layout.cell(source_cell.name)
            if target is None or target.cell_index() == top.cell_index() or source_cell.name in replaced:
                continue
            target.clear()
            target.copy_tree(source_cell)
            replaced.add(source_cell.name)
            count += 1
        print(f"gds: {count} cells from {path}")

    # Stop on any placed cell that kept only its abstract
    macros = set()
    for path in args.lef:
        with open(path) as handle:
            macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    missing = sorted((placed & macros) - replaced)
    if missing:
        sys.exit(f"gds: {len(missing)} placed cells have no drawn layout: {' '.join(missing[:20])}")

    # Draw the top cell's pins in metal
    # The DEF's pins land on the pin datatype only, and the routed wire can stop short of a
    # pin's outer end, so a chip wire that meets the pin at the edge would be open.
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
    print(f"gds: wrote {args.out} with {len(replaced)} drawn cells and {drawn_pins} drawn pins")


if __name__ == "__main__":
    main()
