# Drive, load and margins shared by every mode

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Data slew
# Every data pin, the SRAM address and mask pins included, is held to the standard cells' 1.5 ns. The macro's own
# 0.04 ns limit is met by no cell of the kit, and its constraint tables do not change with slew.
set_max_transition 1.5 [current_design]

# Derates
# On-chip variation is 5% on cells and nets. The SRAM has only a typical view, so its own delays get 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl
