# Detailed route of the chip trial

source [file join [file dirname [info script]] common.tcl]

load_stage 5_grt
set ::clock_tree_built 1
read_sdc $SDC_FILE

# Route, and call the router again while violations remain
set drc_report [file join $PNR_DIR reports 6_route.drc.rpt]
file mkdir [file dirname $drc_report]
for {set attempt 1} {$attempt <= $DRT_ROUTE_ATTEMPTS} {incr attempt} {
  detailed_route -output_drc $drc_report -droute_end_iter $DRT_END_ITERATION \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  set violations [route_violations $drc_report]
  puts "6_route: route $attempt, detailed route violations $violations"
  if {$violations == 0} {
    break
  }
}
set antennas [check_antennas -report_file [file join $PNR_DIR reports 6_route.antenna.rpt]]
puts "6_route: antenna violations $antennas"

# Save before extraction, which drops the router's patches
report_design_area
save_stage 6_route
if {$violations > 0} {
  error "detailed route leaves $violations violations, see $drc_report"
}

extract_stage 6_route [list [corner_name slow] max [corner_name fast] min]
report_stage_timing 6_route
