# Global route

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts stage_margin.tcl]

set_thread_count [env_or NUM_CORES 4]
load_corner_stage 7_cts
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Set the capacity of each layer
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and stop on overflow
proc stop_on_overflow {overflow report} {
  if {$overflow > 0} {
    error "global route leaves $overflow overflow, see $report"
  }
}

set congestion_report [file join $PNR_DIR reports 8_grt.congestion.rpt]
file mkdir [file dirname $congestion_report]
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set overflow [route_overflow $congestion_report]
puts "8_grt: global route overflow $overflow"
stop_on_overflow $overflow $congestion_report

# Protect long nets with diodes
# The SRAM LEF copy states a gate area on every input, so nets into the macros are judged too.
# Load, slew and hold are left to the ECO on extracted routes. Global routes run longer than
# the router's wires and put detours on met1 and met2, so their estimate gave about twice
# the extracted resistance (run 17), and the 170 cells that a load and hold repair added
# here pushed the east column's middle read channel from 0 to over 90 gcells of overflow
# (run 22).
file delete $congestion_report
global_route -start_incremental
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_RATIO_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
set antennas [check_antennas -report_file [file join $PNR_DIR reports 8_grt.antenna.rpt]]
puts "8_grt: antenna violations left on global routes $antennas"

# Route every net again where the incremental routes overflow
# Each incremental route reroutes only the nets that the repairs touched and those
# beside the overflow, which left a few tracks over at the south strip's mouth (run 17).
set overflow [route_overflow $congestion_report]
puts "8_grt: global route overflow after repair $overflow"
if {$overflow > 0} {
  file delete $congestion_report
  global_route -congestion_report_file $congestion_report -allow_congestion
  set overflow [route_overflow $congestion_report]
  puts "8_grt: global route overflow after a full route $overflow"
  set antennas [check_antennas -report_file [file join $PNR_DIR reports 8_grt.antenna.rpt]]
  puts "8_grt: antenna violations left on global routes $antennas"
}
stop_on_overflow $overflow $congestion_report

report_design_area
save_route_stage 8_grt

estimate_parasitics -global_routing
check_stage_margin 8_grt
