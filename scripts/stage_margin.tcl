# Stage setup margin

# Report setup at the slow corner and hold at the fast one, and stop on a missed margin
# The stage margins cover what later stages cost: the tree's skew after placement,
# routing detours after the tree. Setup must never be negative once routed.
proc check_stage_margin {stage {margin_stage ""}} {
  if {$margin_stage eq ""} {
    set margin_stage $stage
  }
  if {![dict exists $::STAGE_SETUP_MARGINS $margin_stage]} {
    error "stage_margin: no setup margin is set for stage $margin_stage"
  }
  set margin [dict get $::STAGE_SETUP_MARGINS $margin_stage]
  set slow [lindex $::TIMING_CORNERS 0]
  set fast [lindex $::TIMING_CORNERS end]

  set report [file join [env_or REPORT_DIR [file join $::PNR_DIR reports]] $stage.timing.rpt]
  file mkdir [file dirname $report]
  report_checks -path_delay max -corner $slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $report
  report_checks -path_delay min -corner $fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} >> $report

  # Read the endpoints, so that a timer without paths cannot pass
  set paths [find_timing_paths -path_delay max -corner $slow -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "stage_margin: $stage has no timed setup path at corner $slow"
  }
  set setup_wns [sta::worst_slack -max -corner $slow]
  set setup_tns [sta::total_negative_slack -max -corner $slow]
  set hold_wns [sta::worst_slack -min -corner $fast]
  set hold_tns [sta::total_negative_slack -min -corner $fast]
  foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e3} {
      error "stage_margin: $stage has no slack to judge ($value)"
    }
  }
  set area [sta::format_area [rsz::design_area] 0]

  if {$margin eq "report"} {
    set verdict "reported"
    set judged "no margin"
  } else {
    set verdict [expr {$setup_wns >= $margin ? "met" : "missed"}]
    set judged [format "margin %.2f ns" $margin]
  }
  set line [format "%s: setup WNS %.3f ns TNS %.3f ns (%s), hold WNS %.3f ns TNS %.3f ns (%s), area %s um2, %s %s" \
    $stage $setup_wns $setup_tns $slow $hold_wns $hold_tns $fast $area $judged $verdict]
  puts $line
  set handle [open [file join [env_or REPORT_DIR [file join $::PNR_DIR reports]] $stage.margin] w]
  puts $handle $line
  close $handle
  if {$verdict eq "missed"} {
    error "stage_margin: $stage misses its setup margin of $margin ns by [format %.3f [expr {$margin - $setup_wns}]] ns"
  }
  return $setup_wns
}

# Judge a saved stage on its own
# CHECK_STAGE names the database under PNR_DIR. Routed stages are extracted, earlier ones estimated.
if {[info exists ::env(CHECK_STAGE)] && [file tail [info script]] eq "stage_margin.tcl" && ![info exists ::stage_margin_loaded]} {
  set ::stage_margin_loaded 1
  source [file join [file dirname [info script]] .. flow corners.tcl]
  set stage $::env(CHECK_STAGE)
  puts "stage_margin: loading $stage"
  load_corner_stage $stage
  if {$stage ni {4_place 5_stitch 6_detail}} {
    set ::clock_tree_built 1
    read_constraints
  }
  if {[regexp {^(9_|10_|final)} $stage]} {
    extract_corner_parasitics $stage
  } else {
    estimate_parasitics -placement
  }
  if {[catch {check_stage_margin $stage} message]} {
    puts "FAIL $message"
    exit 1
  }
  puts "PASS $stage"
  exit 0
}
