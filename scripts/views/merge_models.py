#!/usr/bin/env python3
"""Timing model of every mode in one Liberty file"""

import argparse
import os
import re
import sys

import liberty

# Groups of a pin that stay as in the first mode
# The timer keeps one minimum period and pulse width for each pin whatever their condition,
# and the clock tree delays are the same in every mode.
PIN_LIMITS = {"minimum_period", "min_pulse_width", "min_clock_tree_path", "max_clock_tree_path"}


def mode_condition(sdc_path):
    """The mode's case analysis on ports, as a Liberty condition."""
    values = {}
    for value, port in re.findall(r"^set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\s\}\]]+)\}?\]", open(sdc_path).read(), re.M):
        if "[" in port:
            raise ValueError(f"{sdc_path}: case analysis on the bus bit {port} can't go into a condition")
        values[port] = int(value)
    if not values:
        raise ValueError(f"{sdc_path} holds no case analysis on a port, so its mode has no condition")
    return values


def condition_text(values):
    return "&".join(("" if value else "!") + port for port, value in values.items())


def timing_type(group):
    return group.value("timing_type") or "combinational"


def limit_key(group):
    return (timing_type(group), group.value("related_pin"))


def add_condition(group, condition):
    present = group.value("when")
    text = condition if present is None else f"({present})&({condition})"
    group.set_value("when", f'"{text}"', after="timing_type")


def plain_keys(group):
    return [item.key() for item in group.items if not isinstance(item, liberty.Group)]


def table_values(group):
    found = []
    for table in liberty.tables(group):
        values = [float(value) for item in table.items if isinstance(item, liberty.Complex) and item.name == "values"
                  for arg in item.args for value in arg.strip('"').split(",")]
        found.append((table.name, values))
    return found


def same_numbers(first, second, tolerance=0.001):
    """Timing groups alike but for table values within the tolerance, in ns."""
    first_tables, second_tables = table_values(first), table_values(second)
    if [(name, len(values)) for name, values in first_tables] != [(name, len(values)) for name, values in second_tables]:
        return False
    return all(abs(a - b) <= tolerance for (_, one), (_, other) in zip(first_tables, second_tables) for a, b in zip(one, other))


def rename_templates(group, names):
    for table in liberty.tables(group):
        if table.args[0] in names:
            table.args[0] = names[table.args[0]]


def merge(models, library_name):
    """Join the models, with each mode's arcs under its condition."""
    (first_mode, first, first_values), others = models[0], models[1:]
    for mode, _, values in others:
        if not any(port in first_values and first_values[port] != value for port, value in values.items()):
            raise ValueError(f"modes {first_mode} and {mode} are not told apart by their case analysis")
    merged = first.copy()
    merged.args = [f'"{library_name}"']
    merged_cell = liberty.cell(merged)
    merged_pins = liberty.pins(merged_cell)
    templates = {group.title(): group for group in merged.groups("lu_table_template")}
    types = {group.title(): group for group in merged.groups("type")}
    notes = []

    # Mark the first mode's arcs
    first_condition = condition_text(first_values)
    arcs = 0
    for pin in merged_pins.values():
        for group in pin.groups("timing"):
            if timing_type(group) not in PIN_LIMITS:
                add_condition(group, first_condition)
                arcs += 1
    print(f"merge_models: {first_mode}: {arcs} arcs when {first_condition}")

    for mode, model, values in others:
        condition = condition_text(values)

        # Take over the templates, renamed where a name is taken
        names = {}
        for group in model.groups("lu_table_template"):
            name = group.title()
            if name in templates and templates[name].key() == group.key():
                continue
            new_name = name if name not in templates else f"{name}_{mode}"
            if new_name in templates:
                raise ValueError(f"template {new_name} is taken")
            names[name] = new_name
            added = group.copy()
            added.args = [f'"{new_name}"' if group.args[0].startswith('"') else new_name]
            templates[new_name] = added
            last = max(index for index, item in enumerate(merged.items) if getattr(item, "name", "") == "lu_table_template")
            merged.items.insert(last + 1, added)
        for group in model.groups("type"):
            if group.title() not in types or types[group.title()].key() != group.key():
                raise ValueError(f"bus type {group.title()} differs in mode {mode}")

        # Add the mode's arcs to each pin
        model_cell = liberty.cell(model)
        buses = {group.title(): group for group in model_cell.groups("bus")}
        for bus in merged_cell.groups("bus"):
            other = buses.get(bus.title())
            if other is None or plain_keys(bus) != plain_keys(other):
                raise ValueError(f"bus {bus.title()} differs in mode {mode}")
        model_pins = liberty.pins(model_cell)
        if set(model_pins) != set(merged_pins):
            raise ValueError(f"mode {mode} has other pins: {sorted(set(model_pins) ^ set(merged_pins))[:8]}")
        arcs = 0
        for name, pin in merged_pins.items():
            other = model_pins[name]
            if plain_keys(pin) != plain_keys(other):
                raise ValueError(f"pin {name} has other attributes in mode {mode}")
            kept = {limit_key(group): group for group in pin.groups("timing") if timing_type(group) in PIN_LIMITS}
            for group in other.groups("timing"):
                added = group.copy()
                rename_templates(added, names)
                if timing_type(group) in PIN_LIMITS:
                    present = kept.get(limit_key(group))
                    if present is None or not same_numbers(present, added):
                        notes.append(f"{name} {timing_type(group)}: mode {mode} differs, mode {first_mode} kept")
                    continue
                add_condition(added, condition)
                pin.items.append(added)
                arcs += 1
        print(f"merge_models: {mode}: {arcs} arcs when {condition}, {len(names)} templates renamed")
    return merged, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", nargs=3, action="append", metavar=("NAME", "LIBERTY", "SDC"), required=True,
                        help="a mode's model and the constraints that it was written from; the first mode leads")
    parser.add_argument("--library-name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.mode) < 2:
        print("merge_models: FAIL, give two modes or more")
        sys.exit(1)
    try:
        models = []
        for name, liberty_path, sdc_path in args.mode:
            print(f"merge_models: reading {liberty_path}")
            models.append((name, liberty.read(liberty_path), mode_condition(sdc_path)))
        merged, notes = merge(models, args.library_name)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"merge_models: FAIL, {error}")
        sys.exit(1)

    # Describe the merge in the comment
    conditions = ", ".join(f"{name} when {condition_text(values)}" for name, _, values in models)
    comment, count = re.subn(rf"\bmode {models[0][0]}\b", f"modes {conditions}", models[0][1].value("comment") or "", count=1)
    if count == 0:
        print(f"merge_models: FAIL, the comment of {args.mode[0][1]} names no mode {models[0][0]}")
        sys.exit(1)
    comment += (f" Each mode's arcs hold only under its condition. The clock pins' minimum period and pulse width"
                f" are mode {models[0][0]}'s, since the timer keeps one of each per pin whatever its condition.")
    merged.set_value("comment", f'"{comment}"')
    for note in notes:
        print(f"merge_models: {note}")
    sources = " and ".join(os.path.basename(path) for _, path, _ in args.mode)
    liberty.write(args.out, merged, [f"generated-by: scripts/views/merge_models.py from {sources}",
                                     "A group with an sdf_cond holds early times, as in the models merged."])
    print(f"merge_models: wrote {args.out} ({os.path.getsize(args.out)} bytes)")


if __name__ == "__main__":
    main()
