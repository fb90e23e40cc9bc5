#!/usr/bin/env python3
"""Chip trial testbench generator"""

import argparse
import pathlib
import sys

# Each edit must match exactly once in the block's testbench
EDITS = [
    ("module csi_agg_tb;\n", "module chip_trial_tb;\n"),
    (
        "  logic [15:0] scan_out;\n",
        "  logic [15:0] scan_out;\n  logic [15:0] chip_bus_in = '0;\n  logic [15:0] chip_bus_out;\n",
    ),
    ("\n  csi_agg dut (\n", "\n  chip_trial dut (\n"),
    (
        "    .scan_out   (scan_out)\n  );\n",
        "    .scan_out   (scan_out),\n    .chip_bus_in  (chip_bus_in),\n    .chip_bus_out (chip_bus_out)\n  );\n",
    ),
    (
        '  `include "csi_agg_tests.svh"\n',
        '  `include "csi_agg_tests.svh"\n  `include "chip_trial_cases.svh"\n',
    ),
    ("    run_selected();\n", "    run_trial_selected();\n"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="tb/csi_agg_tb.sv")
    parser.add_argument("--output", default="trial/tb/chip_trial_tb.sv")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    text = source.read_text()

    # Apply the edits
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"generate: '{old.strip()}' found {count} times in {source}, expected once")
        text = text.replace(old, new)
        print(f"generate: edited '{old.strip().splitlines()[0]}'")

    # Mark the output as generated
    header = f"// Generated from {args.source} by trial/tb/{pathlib.Path(__file__).name}. Do not edit.\n"
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(header + text)
    print(f"generate: wrote {output}")


if __name__ == "__main__":
    main()
