# Shared layout procedures

source [file join [file dirname [info script]] settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set PNR_DIR [env_or PNR_DIR build/pnr]
set TECH_DIR [env_or TECH_DIR build/tech]
set SRAM_LIB [env_or SRAM_LIB $TECH_DIR/${MACRO_MASTER}_$MACRO_CORNER.lib]
set SRAM_LEF [env_or SRAM_LEF $TECH_DIR/${MACRO_MASTER}.lef]
set SDC_FILE [env_or SDC_FILE constraints/func.sdc]

proc read_libraries {} {
  foreach lib $::SLOW_LIB_FILES {
    read_liberty $lib
  }
  read_liberty $::SRAM_LIB
}

proc set_layer_parasitics {} {
  source [env_or RC_FILE $::TECH_DIR/rc_max.tcl]
}

proc set_dont_use_cells {} {
  set cells {}
  set handle [open [env_or DONT_USE_FILE $::TECH_DIR/dont_use.txt]]
  foreach word [split [read $handle]] {
    if {$word ne ""} {
      lappend cells $word
    }
  }
  close $handle
  set_dont_use $cells
}

# Reopen the database that an earlier stage saved
proc load_stage {name} {
  read_libraries
  read_db [file join $::PNR_DIR $name.odb]
  read_sdc $::SDC_FILE
  set_layer_parasitics
  set_dont_use_cells
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

proc save_stage {name} {
  write_db [file join $::PNR_DIR $name.odb]
  puts "saved [file join $::PNR_DIR $name.odb]"
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::MACRO_MASTER} {
      lappend macros $inst
    }
  }
  return $macros
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Report slow-corner setup slack
# Scan ports carry delays on every clock, so in the functional mode their paths meet the
# crossing bounds. The slack is given with and without them.
proc report_setup {stage} {
  set report [file join $::PNR_DIR reports $stage.timing.rpt]
  file mkdir [file dirname $report]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]

  set functional_wns 1e9
  set functional_tns 0.0
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [$path_end startpoint]]
    set to [get_full_name [$path_end endpoint]]
    if {[string match $::SCAN_PORT_PATTERN $from] || [string match $::SCAN_PORT_PATTERN $to]} {
      continue
    }
    set slack [expr {[$path_end slack] * 1e9}]
    if {[llength $worst] < 40} {
      lappend worst [format "%8.3f  %s -> %s" $slack $from $to]
    }
    set functional_wns [expr {min($functional_wns, $slack)}]
    if {$slack < 0} {
      set functional_tns [expr {$functional_tns + $slack}]
    }
  }

  set handle [open $report a]
  puts $handle "worst endpoints without scan ports"
  puts $handle [join $worst \n]
  puts $handle [format "wns %.3f\ntns %.3f\nwns_without_scan_ports %.3f\ntns_without_scan_ports %.3f" $wns $tns $functional_wns $functional_tns]
  close $handle
  foreach {label value total} [list "all paths" $wns $tns "without scan ports" $functional_wns $functional_tns] {
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns at the slow corner, %s" $stage $value $total $label]
    puts [format "%s: stage margin %.2f ns %s, %s" $stage \
      $::PLACE_WNS_MARGIN [expr {$value >= $::PLACE_WNS_MARGIN ? "met" : "missed"}] $label]
  }
  return $functional_wns
}
