# Global route of the chip trial

source [file join [file dirname [info script]] common.tcl]

load_stage 4_cts
set ::clock_tree_built 1
read_sdc $SDC_FILE

# Set the capacity of each layer
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and stop on overflow
proc congested_gcells {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}
set congestion_report [file join $PNR_DIR reports 5_grt.congestion.rpt]
file mkdir [file dirname $congestion_report]
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set overflow [congested_gcells $congestion_report]
puts "5_grt: global route overflow $overflow"
if {$overflow > 0} {
  error "global route leaves $overflow overflow, see $congestion_report"
}

# Repair slew, load and timing on the global routes
# Nets that run round the block are longer than placement estimated, so slew and load
# are repaired here even where timing holds (scan_mode's net to the north stand-ins).
estimate_parasitics -global_routing
report_stage_timing 5_grt_pre_repair
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Protect long nets with diodes
global_route -start_incremental
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_RATIO_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
set antennas [check_antennas -report_file [file join $PNR_DIR reports 5_grt.antenna.rpt]]
puts "5_grt: antenna violations left on global routes $antennas"
set overflow [congested_gcells $congestion_report]
puts "5_grt: global route overflow after repair $overflow"
if {$overflow > 0} {
  error "global route leaves $overflow overflow after repair, see $congestion_report"
}

estimate_parasitics -global_routing
report_stage_timing 5_grt
report_design_area
save_stage 5_grt
