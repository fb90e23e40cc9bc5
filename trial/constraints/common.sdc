# Drive, load, slew and derates of both modes

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Data slew
set_max_transition 1.5 [current_design]

# Derates
# The block's timing models hold its own 5% derate on setup and hold arcs but not on clock to output, so the same
# 5% on every cell and net covers both the stand-ins and the model's output arcs.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
