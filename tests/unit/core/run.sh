#!/usr/bin/env bash
# Build and run the core unit bench
set -uo pipefail
cd "$(dirname "$0")/../../.."

kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref"
build="${BUILD_DIR:-build/core/unit}"
mkdir -p "$build"

# Copy the SRAM model with its access log turned off
sram_model="$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
[ -f "$sram_model" ] || { echo "unit: missing $sram_model"; exit 1; }
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_model" >"$build/sram_model.v"

# Build with another POOL_CHUNKS from a copy of the package
chunks="${POOL_CHUNKS:-64}"
sed -E "s/(parameter int POOL_CHUNKS = )[0-9]+;/\1$chunks;/" rtl/csi_agg_pkg.sv >"$build/csi_agg_pkg.sv"
grep -q "POOL_CHUNKS = $chunks;" "$build/csi_agg_pkg.sv" || { echo "unit: could not set POOL_CHUNKS=$chunks"; exit 1; }
echo "unit: POOL_CHUNKS=$chunks"

sources=("$build/csi_agg_pkg.sv")
for file in rtl/*.sv; do
    [ "$file" = rtl/csi_agg_pkg.sv ] || sources+=("$file")
done

echo "unit: building the bench"
verilator --binary --timing -j 2 --top-module tb_core -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$build/obj" \
    "${sources[@]}" "$@" tests/unit/core/tb_core.sv \
    "$build/sram_model.v" \
    tests/models/sky130_fd_sc_hd__sdlclkp_1.sv \
    >"$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "unit: build FAILED"; exit 1; }

status=0
for scenario in ${SCENARIOS:-basic split ready rate quota disable full}; do
    echo "unit: running $scenario"
    "$build/obj/Vtb_core" +scenario="$scenario" >"$build/$scenario.log" 2>&1
    grep -E "^(FAIL|PASS|FIGURE|scenario|endpoint|pool|stream)" "$build/$scenario.log" | head -20
    grep -q "^PASS $scenario" "$build/$scenario.log" || status=1
done
[ "$status" -eq 0 ] && echo "unit: PASS" || echo "unit: FAIL"
exit "$status"
