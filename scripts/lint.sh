#!/usr/bin/env bash
# Lint the RTL with the kit's macro and cell models
set -uo pipefail
cd "$(dirname "$0")/.."

kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref"
sram_model="$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
cell_models="$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"
log_dir="${LINT_DIR:-build/lint}"
mkdir -p "$log_dir"

# Stop early when a model is missing
for model in "$sram_model" "$cell_models"; do
    if [ ! -f "$model" ]; then
        echo "lint: missing $model"
        exit 1
    fi
done

# List every source but the package
sources=()
for file in rtl/*.sv; do
    [ "$file" = rtl/csi_agg_pkg.sv ] || sources+=("$file")
done

# Run each POOL_CHUNKS value that synthesis may pick, from a copy of the package
status=0
for chunks in ${LINT_POOL_CHUNKS:-64 32 128}; do
    log="$log_dir/lint_$chunks.log"
    package="$log_dir/csi_agg_pkg_$chunks.sv"
    sed -E "s/(parameter int POOL_CHUNKS = )[0-9]+;/\1$chunks;/" rtl/csi_agg_pkg.sv >"$package"
    if ! grep -q "POOL_CHUNKS = $chunks;" "$package"; then
        echo "lint: could not set POOL_CHUNKS=$chunks in the package"
        exit 1
    fi
    echo "lint: POOL_CHUNKS=$chunks over $((${#sources[@]} + 1)) files"

    # Unconnected outputs of the macro wrapper are intended, so PINCONNECTEMPTY is off
    verilator --lint-only -Wall --top-module csi_agg --timescale 1ns/1ps \
        -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY \
        scripts/lint_waivers.vlt "$package" "$@" "${sources[@]}" \
        -v "$sram_model" -v "$cell_models" >"$log" 2>&1
    result=$?
    warnings=$(grep -c '^%Warning' "$log" || true)
    errors=$(grep -c '^%Error' "$log" || true)
    echo "lint: POOL_CHUNKS=$chunks exit $result, $errors errors, $warnings warnings ($log)"
    if [ "$result" -ne 0 ] || [ "$errors" -ne 0 ] || [ "$warnings" -ne 0 ]; then
        grep -E '^%(Warning|Error)' "$log" | head -40
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "lint: PASS"
else
    echo "lint: FAIL"
fi
exit "$status"
