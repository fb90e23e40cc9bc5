# ECO rounds on the routed block

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts stage_margin.tcl]

# Change the routed design and route what changed
# An edit script works on the loaded design with the commands of the timer and resizer.
# Without one, or after the first round, the round repairs load and timing on the
# extracted wires.
proc eco_round {round edits} {
  global PNR_DIR eco_name
  set block [ord::get_db_block]

  # Note every cell's master and place
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if {$edits ne ""} {
    puts "eco round $round: applying $edits"
    uplevel #0 [list source $edits]
  } else {
    puts "eco round $round: repairing load and timing"
    if {$round == 1} {
      uplevel #0 [list source [file join $::FLOW_DIR eco_clock.tcl]]
      uplevel #0 [list source [file join $::FLOW_DIR eco_ports.tcl]]
    }
    # Keep the same share of the slew limit in hand, because the ECO buffers broke
    # sign-off's slew limit in the crowded strips as well.
    with_case_ports_free {repair_design -cap_margin $::ECO_CAP_MARGIN -slew_margin $::ECO_CAP_MARGIN}
    repair_timing -setup -skip_pin_swap -setup_margin $::ECO_SETUP_MARGIN
    repair_timing -hold -hold_margin $::HOLD_SLACK_MARGIN
    repair_scan_enable_hold
  }

  # Move only new and resized cells
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco round $round: [llength $changed] new or changed cells"

  # Unroute the nets whose pins changed
  # The incremental global route keeps the wires of every other net.
  set unrouted 0
  set seen {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
  }
  puts "eco round $round: unrouted $unrouted nets"
  global_route -end_incremental
  return [route_changes $round]
}

# Unroute the nets that the router's markers name
proc unroute_marker_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach line [regexp -all -inline -line {srcs:.*$} $text] {
    foreach source [regexp -all -inline {net:\S+} $line] {
      lappend names [string range $source 4 end]
    }
  }
  global_route -start_incremental
  set unrouted 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  global_route -end_incremental
  return $unrouted
}

# Route the changes, again while violations remain
# A route can stall on a few markers that a fresh call clears, and extraction refuses
# a layout that still holds any, so the next round could not be priced. Each later call
# first routes the nets at the markers anew, with a seed of its own, because in a crowded
# channel mouth plain calls stalled at 28, 19 and 18 markers.
# The router gets no wall-clock limit. Its passes repeat exactly, but where a limit cut
# them depended on the machine's load, and every later round followed that cut.
proc route_changes {round} {
  global PNR_DIR eco_name
  set drc_report [file join $PNR_DIR reports $eco_name.drc.rpt]
  for {set attempt 1} {$attempt <= $::ECO_ROUTE_ATTEMPTS} {incr attempt} {
    if {$attempt > 1} {
      puts "$eco_name round $round, route $attempt: unrouted [unroute_marker_nets $drc_report] nets at the markers"
    }
    detailed_route -output_drc $drc_report -droute_end_iter $::DRT_END_ITERATION \
      -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER -verbose 1 \
      -or_seed [expr {$attempt - 1}]
    set violations [route_violations $drc_report]
    puts "$eco_name round $round, route $attempt: routing violations $violations"
    if {$violations == 0} {
      break
    }
  }
  return $violations
}

# Run a script with the ports that the modes hold constant set free
# Neither mode times the nets behind those ports, so no repair saw their slew, but
# sign-off judges it: a scan_mode net reached 1.55 ns against 1.5 ns (run 17).
proc with_case_ports_free {script} {
  foreach port $::CASE_ANALYSIS_PORTS {
    unset_case_analysis [get_ports $port]
  }
  set result [uplevel 1 $script]
  read_constraints
  return $result
}

# Count slew and load violations on the current parasitics
proc electrical_violations {} {
  return [with_case_ports_free {list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]}]
}

# List the clock nets that drive a register clock pin over the ECO's clock slew limit
proc clock_leaves_over_limit {} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $::ECO_CLOCK_PIN_SLEW} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# Tell whether a round left the extracted layout clean
proc eco_clean {round} {
  global eco_name
  lassign [electrical_violations] slews loads
  set leaves [llength [clock_leaves_over_limit]]
  set setup [sta::worst_slack -max -corner [lindex $::TIMING_CORNERS 0]]
  set hold [sta::worst_slack -min -corner [lindex $::TIMING_CORNERS end]]
  puts [format "%s after round %d: %d slew and %d load violations, %d clock leaves over %.2f ns, setup WNS %.3f ns, hold WNS %.3f ns" \
    $eco_name $round $slews $loads $leaves $::ECO_CLOCK_PIN_SLEW $setup $hold]
  return [expr {$slews == 0 && $loads == 0 && $leaves == 0 && $setup >= 0 && $hold >= 0}]
}

set_thread_count [env_or NUM_CORES 4]
load_corner_stage [env_or ECO_FROM 9_route]
set eco_name [env_or ECO_NAME 9_eco]
file mkdir [file join $PNR_DIR reports]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_placement_padding -masters [get_lib_cells */$CONB_PADDING_CELL] -left $CONB_PADDING_SITES -right $CONB_PADDING_SITES

# Take out any fill
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $FILL_CELLS} {
    incr fillers
  }
}
remove_fillers

# Run the rounds
# New nets are priced without wires until they are routed, and in the crowded strips they
# came out long enough to break slew and load limits. Each round therefore starts from
# the extracted routes of the last, and the rounds end once that extraction is clean.
# Repair rounds come first, and the last rounds only size up drivers that are still
# over a limit, because repair buffered those nets again into the crowded strips.
set edits [env_or ECO_EDITS ""]
set rounds [env_or ECO_ROUNDS $ECO_ROUNDS]
set upsize_rounds [env_or ECO_UPSIZE_ROUNDS $ECO_UPSIZE_ROUNDS]
set upsize_edits [file join [file dirname [info script]] eco_upsize.tcl]
for {set round 1} {$round <= $rounds + $upsize_rounds} {incr round} {
  extract_corner_parasitics ${eco_name}_round$round
  if {$round > 1 && $edits eq "" && [eco_clean [expr {$round - 1}]]} {
    break
  }
  if {$round > $rounds} {
    set edits $upsize_edits
  }
  set violations [eco_round $round $edits]
  set edits ""
  if {$violations > 0} {
    error "$eco_name round $round leaves $violations routing violations, see [file join $PNR_DIR reports $eco_name.drc.rpt]"
  }
}
set antennas [check_antennas -report_file [file join $PNR_DIR reports $eco_name.antenna.rpt]]
puts "$eco_name: routing violations $violations, antenna violations $antennas"

# Fill again where the database came filled
if {$fillers > 0} {
  filler_placement $FILL_CELLS
  add_global_connection -net $VDD_NET -pin_pattern $PDN_POWER_PINS -power
  add_global_connection -net $VSS_NET -pin_pattern $PDN_GROUND_PINS -ground
  global_connect
}
check_placement -verbose
report_design_area

# Save before extraction, which drops the router's patches
write_db [file join $PNR_DIR $eco_name.odb]
write_def [file join $PNR_DIR $eco_name.def]
write_verilog -remove_cells [concat $FILL_CELLS [list $TAP_CELL_NAME $ENDCAP_CELL_NAME]] [file join $PNR_DIR $eco_name.v]
puts "saved [file join $PNR_DIR $eco_name].odb, .def and .v"

# Judge the extracted routes
extract_corner_parasitics $eco_name
lassign [electrical_violations] slews loads
puts "$eco_name: $slews slew and $loads load violations on the extracted routes"
# Report what is left and go on to the final database, since sign-off judges slew and load on its own extraction
report_check_types -max_slew -max_capacitance -violators > [file join $PNR_DIR reports $eco_name.electrical.rpt]
if {$slews > 0 || $loads > 0} {
  puts "warning: the ECO leaves $slews slew and $loads load violations, see [file join $PNR_DIR reports $eco_name.electrical.rpt]"
}
check_stage_margin $eco_name 9_eco
