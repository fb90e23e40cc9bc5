# Detailed route

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts stage_margin.tcl]

set_thread_count [env_or NUM_CORES 4]
load_corner_stage 8_grt
set ::clock_tree_built 1
read_constraints

# Route on the signal layers
set drc_report [file join $PNR_DIR reports 9_route.drc.rpt]
file mkdir [file dirname $drc_report]
set time_limit [env_or DRT_TIME_LIMIT $DRT_TIME_LIMIT]
set limit_options {}
if {$time_limit > 0} {
  set limit_options [list -droute_time_limit $time_limit]
}
# Call the router again while violations remain
for {set attempt 1} {$attempt <= $DRT_ROUTE_ATTEMPTS} {incr attempt} {
  detailed_route -output_drc $drc_report -droute_end_iter $DRT_END_ITERATION {*}$limit_options \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  set violations [route_violations $drc_report]
  puts "9_route: route $attempt, detailed route violations $violations"
  if {$violations == 0} {
    break
  }
}
set antennas [check_antennas -report_file [file join $PNR_DIR reports 9_route.antenna.rpt]]
puts "9_route: antenna violations $antennas"

# Save before extraction, which drops the router's patches
report_design_area
save_route_stage 9_route

extract_corner_parasitics 9_route
check_stage_margin 9_route
if {$violations > 0} {
  error "detailed route leaves $violations violations, see $drc_report"
}
