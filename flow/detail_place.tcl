# Detailed placement

source [file join [file dirname [info script]] lib.tcl]

set_thread_count [env_or NUM_CORES 4]
load_stage 5_spares
set block [ord::get_db_block]

# Lift the soft and partial channel blockages
# They steered global placement only. Legalization and repair may use the channels, and
# the cell check counts taps under them as misplaced.
set lifted 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "lifted $lifted channel blockages"

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
set_placement_padding -masters [get_lib_cells */$CONB_PADDING_CELL] -left $CONB_PADDING_SITES -right $CONB_PADDING_SITES
detailed_placement
optimize_mirroring
improve_placement

# Repair setup to the stage margin on the final places
# The scan port paths that meet the crossing bounds cannot be repaired, and the repair sets
# them apart on its own. The worst paths, the scheduler's deficit sums, are mostly logic
# (8.3 ns in 32 gates), so the repair may swap pins and rebuild cones of logic.
estimate_parasitics -placement
repair_timing -setup -setup_margin $PLACE_WNS_MARGIN
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set wns [report_setup 6_detail]
report_design_area
save_stage 6_detail
write_def [file join $PNR_DIR 6_detail.def]
write_verilog -remove_cells [list $TAP_CELL_NAME $ENDCAP_CELL_NAME] [file join $PNR_DIR 6_detail.v]

# Record whether the stage holds its stop target
set verdict [expr {$wns >= $PLACE_WNS_STOP ? "met" : "missed"}]
set handle [open [file join $PNR_DIR reports 6_detail.verdict] w]
puts $handle [format "%s WNS %.3f ns against %.2f ns" $verdict $wns $PLACE_WNS_STOP]
close $handle
