#!/usr/bin/env bash
# Run 49: the fill latency of short lines, measured by the testbench's own fill check
#
# Usage, from the repository root: runs/r49_fill_probe.sh SCRATCH_FOLDER
#
# The probe copies the block's testbench into the scratch folder and adds to the copy one run, fillprobe, and two
# prints: the length and lane skew of each line on which the fill check arms, and the latency that the check then
# measures. It builds the copy alone (32 and 128 pool chunks) and through the chip trial's top (with the
# reference model's receive latency at 16 and at the committed value), runs it, and writes the figures to
# SCRATCH_FOLDER/summary.txt. Nothing in the repository is changed. Verilator only, about 30 minutes on 8 cores.
set -euo pipefail

out=${1:?usage: runs/r49_fill_probe.sh SCRATCH_FOLDER}
root=$(pwd)
jobs=${PROBE_JOBS:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)

make -s build/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
sram=$root/build/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# The testbench copy with the probe run
mkdir -p "$out/tb" "$out/trial" "$out/rtl128" "$out/pkg16"
cp tb/csi_agg_tb.sv tb/csi_agg_tests.svh "$out/tb/"
python3 - "$out/tb" <<'EOF'
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])


def edit(name, old, new):
    path = folder / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit("probe: %r is not found exactly once in %s" % (old, name))
    path.write_text(text.replace(old, new))


edit("csi_agg_tb.sv",
     "    fill_armed = 1;\n    fill_start = packet.end_cycle;\n",
     "    fill_armed = 1;\n    fill_start = packet.end_cycle;\n"
     "    $display(\"PROBE arm length %0d skew %0d\", packet.word_count, packet.skew);\n")
edit("csi_agg_tb.sv",
     "          latency = int'(core_cycle - fill_start);\n",
     "          latency = int'(core_cycle - fill_start);\n"
     "          $display(\"PROBE fill %0d\", latency);\n")
edit("csi_agg_tests.svh",
     "  task automatic run_selected();\n",
     """  // Probe: one stream, lines of 1 to maxlen bytes at lane skews of -4 to 4 and gaps of 4 to 63 rx cycles
  task automatic test_fillprobe();
    int receiver = 0;
    int maxlen = 3;
    int lines = 3000;
    void'($value$plusargs("receiver=%d", receiver));
    void'($value$plusargs("maxlen=%d", maxlen));
    void'($value$plusargs("lines=%d", lines));
    sof_period = 1 << 30;
    start_up();
    configure_stream(0, camera(receiver, 0, DT_YUV422, 1, pool_chunks, 1024));
    for (int i = 0; i < lines; i++) begin
      csi_packet packet;
      int length = 1 + int'(prng() % maxlen);
      packet = make_line(receiver, 0, DT_YUV422, 0, i, length);
      packet.skew = -4 + int'(prng() % 9);
      packet.gap = 4 + int'(prng() % 60);
      send(packet);
    end
    settle("fillprobe");
  endtask

  task automatic run_selected();
""")
edit("csi_agg_tests.svh",
     '      "workload": test_workload();\n',
     '      "workload": test_workload();\n      "fillprobe": test_fillprobe();\n')
EOF
python3 trial/tb/generate_chip_trial_tb.py --source "$out/tb/csi_agg_tb.sv" --output "$out/trial/chip_trial_tb.sv"
cp "$out/tb/csi_agg_tests.svh" trial/tb/chip_trial_cases.svh "$out/trial/"

# The reference model at its committed receive latency and at 16
cp model/csi_agg_ref_pkg.sv "$out/pkg_committed.sv"
sed -E 's/(localparam int RX_LATENCY = )[0-9]+;/\116;/' model/csi_agg_ref_pkg.sv > "$out/pkg16/csi_agg_ref_pkg.sv"
grep -q 'localparam int RX_LATENCY = 16;' "$out/pkg16/csi_agg_ref_pkg.sv"

# The RTL at 128 pool chunks
cp rtl/*.sv "$out/rtl128/"
sed -i -E 's/(parameter int POOL_CHUNKS = )[0-9]+;/\1128;/' "$out/rtl128/csi_agg_pkg.sv"
grep -q 'parameter int POOL_CHUNKS = 128;' "$out/rtl128/csi_agg_pkg.sv"

rtl_list() {
    ls "$1"/*_pkg.sv
    ls "$1"/*.sv | grep -v '_pkg\.sv$'
}

build() {
    local name=$1 top=$2 include=$3 pkg=$4 rtl=$5
    shift 5
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
        -Wno-ZERODLY -Wno-MULTIDRIVEN --timescale 1ns/1ps --top-module "$top" -I"$include" -Mdir "$out/$name" \
        "$sram" tests/models/*.sv $(rtl_list "$rtl") "$@" "$pkg" "$include/$top.sv" > "$out/$name.build.log" 2>&1 \
        || { tail -n 20 "$out/$name.build.log"; exit 1; }
}

build bench32 csi_agg_tb "$out/tb" "$out/pkg_committed.sv" rtl &
build bench128 csi_agg_tb "$out/tb" "$out/pkg_committed.sv" "$out/rtl128" &
wait
build trial16 chip_trial_tb "$out/trial" "$out/pkg16/csi_agg_ref_pkg.sv" rtl trial/rtl/chip_trial.sv &
build trial_committed chip_trial_tb "$out/trial" "$out/pkg_committed.sv" rtl trial/rtl/chip_trial.sv &
wait

# name, binary, receiver, maxlen, lines, core period: the periods step the phase of the two clocks
runs=(
    "bench32_r0_short bench32/Vcsi_agg_tb 0 3 3000 12.50"
    "bench32_r1_short bench32/Vcsi_agg_tb 1 3 3000 12.51"
    "bench32_r2_short bench32/Vcsi_agg_tb 2 3 3000 12.52"
    "bench32_r3_short bench32/Vcsi_agg_tb 3 3 3000 12.53"
    "bench128_r0_short bench128/Vcsi_agg_tb 0 3 3000 12.50"
    "bench128_r1_short bench128/Vcsi_agg_tb 1 3 3000 12.51"
    "bench128_r2_short bench128/Vcsi_agg_tb 2 3 3000 12.52"
    "bench128_r3_short bench128/Vcsi_agg_tb 3 3 3000 12.53"
    "bench32_r0_long bench32/Vcsi_agg_tb 0 300 2000 12.54"
    "bench32_r1_long bench32/Vcsi_agg_tb 1 300 2000 12.55"
    "bench32_r2_long bench32/Vcsi_agg_tb 2 300 2000 12.56"
    "bench32_r3_long bench32/Vcsi_agg_tb 3 300 2000 12.57"
    "trial16_r0_short trial16/Vchip_trial_tb 0 3 3000 12.50"
    "trial16_r1_short trial16/Vchip_trial_tb 1 3 3000 12.51"
    "trial_committed_r0_short trial_committed/Vchip_trial_tb 0 3 3000 12.50"
    "trial_committed_r1_short trial_committed/Vchip_trial_tb 1 3 3000 12.51"
)
for entry in "${runs[@]}"; do
    read -r name binary receiver maxlen lines period <<< "$entry"
    "$out/$binary" +test=fillprobe +seed=1 +receiver="$receiver" +maxlen="$maxlen" +lines="$lines" \
        +period_ns="$period" +watchdog_ns=40000000 > "$out/$name.log" 2>&1 &
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do sleep 2; done
done
wait

python3 - "$out" "${runs[@]}" > "$out/summary.txt" <<'EOF'
import collections
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
print("%-26s %-10s %-44s %s" % ("run", "verdict", "one byte, lane 2R+1 later: fill cycles",
                                "every other line: fill cycles 19 and over"))
for entry in sys.argv[2:]:
    name = entry.split()[0]
    lines = (folder / (name + ".log")).read_text(errors="replace").splitlines()
    special = collections.Counter()
    other = collections.Counter()
    armed = None
    for line in lines:
        match = re.match(r"PROBE arm length (\d+) skew (-?\d+)$", line)
        if match:
            armed = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.match(r"PROBE fill (\d+)$", line)
        if match:
            if armed is None:
                sys.exit("probe: %s: a fill without an arm" % name)
            (special if armed[0] == 1 and armed[1] > 0 else other)[int(match.group(1))] += 1
            armed = None
    if not special and not other:
        sys.exit("probe: %s: no fill was measured" % name)
    kept = [line for line in lines if not line.startswith("- ")]
    passed = kept and kept[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    failures = sum(1 for line in lines if line.startswith("BENCH FAIL first word"))
    verdict = "pass" if passed else "fail (%d)" % failures
    low = sum(count for value, count in other.items() if value < 19)
    print("%-26s %-10s %-44s %s (%d lines, %d below 19)" % (
        name, verdict,
        " ".join("%d:%d" % item for item in sorted(special.items())) or "-",
        " ".join("%d:%d" % item for item in sorted(other.items()) if item[0] >= 19),
        sum(other.values()), low))
EOF
cat "$out/summary.txt"
