#!/usr/bin/env python3
# Masks changed between two layouts

import argparse
import sys

import klayout.db as db

# GDS layers of the wiring masks, from the kit's layer map
MASKS = [
    ('li1', 67, 20), ('mcon', 67, 44), ('met1', 68, 20), ('via', 68, 44), ('met2', 69, 20), ('via2', 69, 44),
    ('met3', 70, 20), ('via3', 70, 44), ('met4', 71, 20), ('via4', 71, 44), ('met5', 72, 20),
]


def wiring(layout, layer, datatype, cells):
    # Take the top cell's own shapes and its vias, but not the shapes inside cells and macros
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.unselect_cells(cells)
    return db.Region(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--cells', default='sky130_*', help='pattern of library cells whose insides are skipped')
    parser.add_argument('--held', default='', help='comma-separated masks that must not change')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f'eco_masks: {path} has no single top cell')
        layouts.append(layout)
        print(f'eco_masks: read {path}', flush=True)

    # Compare each mask's drawn wiring
    rows = []
    for name, layer, datatype in MASKS:
        before = wiring(layouts[0], layer, datatype, args.cells)
        after = wiring(layouts[1], layer, datatype, args.cells)
        difference = before ^ after
        area = difference.area() / 1e6
        rows.append((name, layer, datatype, before.count(), after.count(), difference.count(), area))
        print(f'eco_masks: {name} {layer}/{datatype}: {difference.count()} differing polygons, {area:.3f} um2',
              flush=True)

    held = [mask for mask in args.held.split(',') if mask]
    unknown = [mask for mask in held if mask not in [row[0] for row in rows]]
    if unknown:
        sys.exit(f'eco_masks: unknown masks {unknown}')
    with open(args.report, 'w') as out:
        out.write('mask\tgds\tshapes_before\tshapes_after\tdiffering_polygons\tdiffering_area_um2\tchanged\n')
        for name, layer, datatype, count_before, count_after, count_diff, area in rows:
            out.write(f'{name}\t{layer}/{datatype}\t{count_before}\t{count_after}\t{count_diff}\t{area:.3f}\t'
                      f'{"yes" if count_diff else "no"}\n')
    changed = [row[0] for row in rows if row[5]]
    print(f'eco_masks: masks changed: {", ".join(changed) if changed else "none"}', flush=True)
    broken = [mask for mask in held if mask in changed]
    if broken:
        sys.exit(f'eco_masks: held masks changed: {", ".join(broken)}')


if __name__ == '__main__':
    main()
