# Two-corner timing set-up

source [file join [file dirname [info script]] lib.tcl]
set FLOW_DIR [file dirname [info script]]
set RCX_EXTRACTOR [env_or RCX_EXTRACTOR openroad]

# Read the cell and macro views of each corner
# The SRAM has only a typical view, so both corners share it and the SDC derates it.
proc read_corner_libraries {} {
  define_corners {*}$::TIMING_CORNERS
  foreach corner $::TIMING_CORNERS {
    foreach lib [dict get $::CORNER_LIB_FILES $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::SRAM_LIB
  }
}

# Give each corner its own layer RC
proc set_corner_parasitics {} {
  foreach corner $::TIMING_CORNERS {
    set handle [open [file join $::TECH_DIR [dict get $::CORNER_RC $corner].tcl]]
    foreach line [split [read $handle] \n] {
      if {[regexp {^set_(layer|wire)_rc } $line]} {
        {*}$line -corner $corner
      }
    }
    close $handle
  }
}

proc read_constraints {} {
  read_sdc $::SDC_FILE
}

# Repair scan enable's hold as well
# The functional constraints hold scan enable constant, and shift mode launches it at the
# clock's edge with no latency, so a short branch of its tree misses hold at the fast
# corner against the tree's latency. Its setup in shift mode has 20 ns, so it is left out.
proc repair_scan_enable_hold {} {
  unset_case_analysis [get_ports $::SCAN_ENABLE_PORT]
  foreach clock [all_clocks] {
    set_input_delay -clock $clock -min 0.0 -add_delay [get_ports $::SCAN_ENABLE_PORT]
    set_input_delay -clock $clock -max 0.0 -add_delay [get_ports $::SCAN_ENABLE_PORT]
  }
  repair_timing -hold -hold_margin $::HOLD_SLACK_MARGIN
  read_constraints
}

# Reopen a saved stage with both corners
proc load_corner_stage {name} {
  read_corner_libraries
  read_db [file join $::PNR_DIR $name.odb]
  read_constraints
  set_corner_parasitics
  set_dont_use_cells
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Save a stage with its DEF
proc save_route_stage {name} {
  save_stage $name
  write_def [file join $::PNR_DIR $name.def]
}

# Name an instance pin for the timer, with its brackets escaped
proc sta_pin_name {inst pin} {
  return [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]
}

proc pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc pin_y {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Count the congested gcells in a global route's congestion report
# The router writes the report only where it finds congestion.
proc route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# Count the markers in a router's violation report
proc route_violations {report} {
  if {![file exists $report]} {
    error "no violation report at $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# Extract the routed wires of each corner with OpenRCX
# Each corner is extracted from the kit's own rules (max RC for the slow corner, min
# for the fast one) by OpenRCX, as sign-off extracts it. One nominal extraction read
# 126 ps more setup slack than sign-off (run 9), and the router's own extraction with
# the kit's rules still read 177 ps more on one path (run 13).
proc extract_corner_parasitics {stage} {
  set def [file join $::PNR_DIR $stage.extract.def]
  file mkdir [file join $::PNR_DIR logs]
  write_def $def
  set script ""
  foreach corner $::TIMING_CORNERS {
    set rules [string map [list RC [string range [dict get $::CORNER_RC $corner] 3 end]] $::KIT_RCX_RULES]
    set spef [file join $::PNR_DIR $stage.$corner.spef]
    set log [file join $::PNR_DIR logs $stage.$corner.extract.log]
    file delete $spef
    append script "RCX_DEF=$def RCX_RULES=$rules RCX_SPEF=$spef $::RCX_EXTRACTOR -no_splash -exit" \
      " [file join $::FLOW_DIR rcx.tcl] > $log 2>&1 &\n" "pid_$corner=\$!\n"
  }

  # Run the corners side by side and stop on any failure
  foreach corner $::TIMING_CORNERS {
    append script "wait \$pid_$corner || exit 1\n"
  }
  if {[catch {exec sh -c $script} message]} {
    error "extraction of $stage failed, see [file join $::PNR_DIR logs]/$stage.*.extract.log: $message"
  }
  foreach corner $::TIMING_CORNERS {
    set spef [file join $::PNR_DIR $stage.$corner.spef]
    if {![file exists $spef] || [file size $spef] == 0} {
      error "extraction of $stage wrote no parasitics for $corner"
    }
    read_spef -corner $corner $spef
  }
  file delete $def
}
