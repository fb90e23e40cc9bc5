# Skien-CSIAGG sign-off limits: the specification's targets for the level csi_agg.

kind = "block"
kit = "sky130hd"
cells = 72000                      # twice the planned 36,000 instances, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # grid on met4 and met5

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }   # assumed power of each pool macro

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Clocks: 3% of each period for setup, 50 ps for hold.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_core", "clk_rx", "clk_reg"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Ports: drive and load everywhere, budgets by interface and mode.
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["usb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Link throughput: words per 1000 core cycles while the link has work (workload run).
[[goal]]
figure = "bench_link_permille"
min = 995

# Outline fixed at RTL freeze: core 3,024.04 x 2,159.68 um (1.40:1, 45% starting utilization), die 3,044.28 x 2,181.44 um
[[goal]]
figure = "die_area_um2"
max = 6641000
