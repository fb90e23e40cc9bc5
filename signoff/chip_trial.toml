# Skien-CSIAGG sign-off configuration of the chip trial

include = "signoff/chip_trial.limits.toml"
design = "designs/chip_trial.json"

# Planned size of the trial's own logic: the stand-ins' 121 registers, the enables of the 43 USB registers and
# the two reset bypasses. The block counts at its own level.
cells = 170

# Build folders
# A release build keeps the trial, the block's views, the technology set-up and the block's sign-off run under
# build/. A trial against another build of the block names them with -D (make trial-signoff does so).
[vars]
trial = "build/trial"
views = "build/views"
tech = "build/tech"
block_report = "build/signoff/csi_agg/report.json"

[files]
synth = "$trial/synth/chip_trial.v"
def = "$trial/pnr/final.def"
gds = "$trial/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["trial/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["trial/constraints/shift.sdc"]

# Hardened block
# Its DRC and LVS passed in its own sign-off run on the same GDS, which the report names. Each corner's model
# holds both modes' arcs, each under its mode's case analysis on scan_mode and scan_en. Gate-level runs take the
# block's hand-off netlist: its RTL holds a simulation check of the pool's chunk count that a random start can
# trip before the first reset, because that check waits only for unknown values.
[[macro]]
name = "csi_agg"
lef = "$views/csi_agg.lef"
gds = "$views/csi_agg.gds"
lib = { ss_100C_1v60 = "$views/csi_agg_modes_ss_100C_1v60.lib", tt_025C_1v80 = "$views/csi_agg_modes_tt_025C_1v80.lib", ff_n40C_1v95 = "$views/csi_agg_modes_ff_n40C_1v95.lib" }
model = ["$views/csi_agg.v"]
report = "$block_report"

# Pool macros inside the block
# The LEF is the block's run-time copy with a gate area on every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Chip bus and scan ports in functional mode
# The chip bus is registered at both edges on clk_rx. The block's chains stay stitched in functional operation,
# so the scan ports keep the shift budget on their own clock, as at the block.
[[timing.port]]
name = ["chip_bus_in*", "chip_bus_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Crossings
# The stand-ins' reset synchronizers assert at once and release through two flops of their own domain.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_link_reset.stage"]
reason = "the core reset pin, released to the USB stand-in through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_bus_reset.stage"]
reason = "the register bus reset pin, released to the bus stand-in through its own synchronizer"

# The block takes each reset pin raw and releases it through its own synchronizer, which its own sign-off judges.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx_n", "rst_reg_n"]
to = ["u_csi_agg.rst_core_n", "u_csi_agg.rst_rx_n", "u_csi_agg.rst_reg_n"]
reason = "the block synchronizes its own resets, as its sign-off run shows"

# In scan mode the synchronizers pass the pins straight through, so the tester drives every clear directly.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_rx_n", "rst_reg_n"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds the resets steady during shift"

# Chip bus testbench
[[extra_bench]]
top = "chip_bus_tb"
files = ["trial/tb/chip_bus_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# Block testbench at the top
# Three cases that the block's own runs leave out: a stream matched but disabled, a long packet with bit 12 of its
# word count set, and a register transfer with scan_mode high.
[[extra_bench]]
top = "chip_block_tb"
files = ["model/csi_agg_ref_pkg.sv", "trial/tb/chip_block_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
