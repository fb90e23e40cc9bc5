# Fill and final views

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts stage_margin.tcl]

set_thread_count [env_or NUM_CORES 4]
load_corner_stage [env_or FINISH_FROM 9_fix]
set ::clock_tree_built 1
read_constraints

# Fill the rows and tie the new cells to the grid
filler_placement $FILL_CELLS
add_global_connection -net $VDD_NET -pin_pattern $PDN_POWER_PINS -power
add_global_connection -net $VSS_NET -pin_pattern $PDN_GROUND_PINS -ground
global_connect
check_placement -verbose

# Count what the router left
set drc_report [file join $PNR_DIR reports 10_final.drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [route_violations $drc_report]
puts "10_final: routing violations $violations"
set antennas [check_antennas -report_file [file join $PNR_DIR reports 10_final.antenna.rpt]]
puts "10_final: antenna violations $antennas"
report_design_area

# Write the final views before extraction, which drops the router's patches
set final [env_or FINAL_NAME final]
write_db [file join $PNR_DIR $final.odb]
write_def [file join $PNR_DIR $final.def]
write_verilog -remove_cells [concat $FILL_CELLS [list $TAP_CELL_NAME $ENDCAP_CELL_NAME]] [file join $PNR_DIR $final.v]
write_sdc [file join $PNR_DIR $final.sdc]
puts "wrote [file join $PNR_DIR $final].odb, .def, .v and .sdc"

extract_corner_parasitics 10_final
check_stage_margin 10_final
if {$violations > 0} {
  error "the final layout holds $violations routing violations, see $drc_report"
}
