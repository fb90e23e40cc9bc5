# Skien-CSIAGG sign-off limits for the level chip_trial: a trial top of the chip
# around the hardened csi_agg block, with the block's clocks, modes and port budgets,
# and the chip's routing on met5 over the block.

kind = "block"
kit = "sky130hd"

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "met5"                 # the chip routes on met5, over the block too
top_supply_layer = "met5"          # the chip's grid on met4 and met5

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

# Clocks: the block's, 3% of each period for setup, 50 ps for hold.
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

# Ports: the block's interfaces reach the trial's edges with the block's budgets.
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
