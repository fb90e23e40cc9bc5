# Clock trees and timing repair of the chip trial

source [file join [file dirname [info script]] common.tcl]

load_stage 3_place
set block [ord::get_db_block]
set_placement_padding -masters [get_lib_cells */$TIE_CELL] -left $TIE_PADDING_SITES -right $TIE_PADDING_SITES

# Build the trees
# The builder reads the clock tree path arcs of the block's timing model as the insertion delay behind each of
# its clock pins, so it balances the stand-ins against the block's registers and not against its pins. Both
# trees are made of buffers, so the balance tracks the corners.
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW
detailed_placement

# Let the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $SDC_FILE
estimate_parasitics -placement
report_clock_arrival 4_cts_pre_repair

# Repair setup and hold at both corners
repair_design_all
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrival 4_cts
report_stage_timing 4_cts
report_design_area
save_stage 4_cts
