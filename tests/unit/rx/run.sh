#!/usr/bin/env bash
# Receiver and register port unit benches
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${RX_BUILD:-$root/build/rx}
mkdir -p "$out/model"
cd "$root"

# Copy the SRAM model with its access log turned off
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
if [ ! -f "$sram_model" ]; then
  echo "FAIL missing SRAM model $sram_model"
  exit 1
fi
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_model" > "$out/model/sky130_sram_2kbyte_1rw1r_32x512_8.v"

cell_model=tests/models/sky130_fd_sc_hd__sdlclkp_1.sv
csi_rx_files="rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/hdr_ecc.sv rtl/crc16_32.sv
  rtl/rx_lane_align.sv rtl/rx_packet.sv rtl/cdc_fifo.sv rtl/csi_rx.sv $cell_model tests/unit/rx/tb_csi_rx.sv"
reg_if_files="rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/sat_counter.sv rtl/reg_if.sv
  rtl/reg_file.sv $cell_model tests/unit/rx/tb_reg_if.sv"
wrappers_files="rtl/clock_gate.sv rtl/reset_sync.sv rtl/sram_512x32.sv $cell_model
  $out/model/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/unit/rx/tb_wrappers.sv"

passed=0
failed=0

for bench in csi_rx reg_if wrappers; do
  files_var=${bench}_files
  echo "== tb_$bench: build"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "tb_$bench" \
       --Mdir "$out/obj_$bench" -o tb ${!files_var} > "$out/tb_$bench.build.log" 2>&1; then
    echo "FAIL tb_$bench: build, see $out/tb_$bench.build.log"
    failed=$((failed + 1))
    continue
  fi

  # Run with a time limit and require the closing line
  echo "== tb_$bench: run"
  timeout 120 "$out/obj_$bench/tb" > "$out/tb_$bench.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL)' "$out/tb_$bench.log"
  if [ $status -eq 0 ] && grep -qE "^tb_$bench: [0-9]+ passed, 0 failed$" "$out/tb_$bench.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL tb_$bench: exit $status, see $out/tb_$bench.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
