# Fill and final views of the chip trial

source [file join [file dirname [info script]] common.tcl]

load_stage 6_route
set ::clock_tree_built 1
read_sdc $SDC_FILE

# Fill the rows and tie the new cells to the grid
filler_placement $FILL_CELLS
add_global_connection -net $VDD_NET -pin_pattern $PDN_POWER_PINS -power
add_global_connection -net $VSS_NET -pin_pattern $PDN_GROUND_PINS -ground
global_connect
check_placement -verbose

# Count what the router left
set drc_report [file join $PNR_DIR reports final.drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations [route_violations $drc_report]
puts "final: routing violations $violations"
set antennas [check_antennas -report_file [file join $PNR_DIR reports final.antenna.rpt]]
puts "final: antenna violations $antennas"
report_design_area

# Write the final views before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $FILL_CELLS [list $TAP_CELL_NAME $ENDCAP_CELL_NAME]] [file join $PNR_DIR final.v]
puts "wrote [file join $PNR_DIR final].v"

extract_stage final $VIEW_CORNER_RC
report_stage_timing final
if {$violations > 0 || $antennas > 0} {
  error "the final layout holds $violations routing and $antennas antenna violations"
}
