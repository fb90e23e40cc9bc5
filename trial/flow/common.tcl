# Shared procedures of the chip trial's layout

source [file join [file dirname [info script]] settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set FLOW_DIR [file dirname [info script]]
set PNR_DIR [env_or PNR_DIR build/trial/pnr]
set TECH_DIR [env_or TECH_DIR build/tech]
set BLOCK_VIEWS [env_or TRIAL_BLOCK_VIEWS build/views]
set BLOCK_LEF [file join $BLOCK_VIEWS $BLOCK_MASTER.lef]
set SDC_FILE [env_or SDC_FILE trial/constraints/func.sdc]

proc corner_name {corner} {
  return [dict get $::CORNER_NAMES $corner]
}

proc read_physical {} {
  read_lef $::TECH_LEF
  read_lef $::SC_LEF
  read_lef $::BLOCK_LEF
}

# Read the cells and the block's model of each corner
proc read_corner_libraries {} {
  define_corners {*}$::TIMING_CORNERS
  foreach corner $::TIMING_CORNERS {
    set name [corner_name $corner]
    read_liberty -corner $corner [format $::CELL_LIB_FORMAT $name]
    read_liberty -corner $corner [file join $::BLOCK_VIEWS [format $::BLOCK_LIB_FORMAT $name]]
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

proc set_dont_use_cells {} {
  set handle [open [file join $::TECH_DIR dont_use.txt]]
  set cells [split [string trim [read $handle]]]
  close $handle
  set_dont_use [lsearch -all -inline -not $cells ""]
}

proc set_layers {} {
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_CLK_ROUTING_LAYER
}

# Reopen the database that an earlier stage saved
proc load_stage {name} {
  set_thread_count [env_or NUM_CORES 4]
  read_corner_libraries
  read_db [file join $::PNR_DIR $name.odb]
  read_sdc $::SDC_FILE
  set_corner_parasitics
  set_dont_use_cells
  set_layers
}

proc save_stage {name} {
  write_db [file join $::PNR_DIR $name.odb]
  write_def [file join $::PNR_DIR $name.def]
  puts "saved [file join $::PNR_DIR $name].odb and .def"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_instance {} {
  set inst [[ord::get_db_block] findInst $::BLOCK_INSTANCE]
  if {$inst eq "NULL"} {
    error "no instance $::BLOCK_INSTANCE in the design"
  }
  return $inst
}

# Side of the block whose edge a box touches
proc block_side {box} {
  set block [[block_instance] getBBox]
  if {[$box xMin] <= [$block xMin]} {
    return west
  } elseif {[$box xMax] >= [$block xMax]} {
    return east
  } elseif {[$box yMin] <= [$block yMin]} {
    return south
  } elseif {[$box yMax] >= [$block yMax]} {
    return north
  }
  return inside
}

# Name an instance pin for the timer, with its brackets escaped
proc sta_pin_name {inst pin} {
  return [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]
}

# Report the worst setup and hold slack of each corner
proc report_stage_timing {stage} {
  set report [file join $::PNR_DIR reports $stage.timing.rpt]
  file mkdir [file dirname $report]
  set handle [open $report w]
  foreach corner $::TIMING_CORNERS {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set line [format "%s: %s setup WNS %.3f ns, hold WNS %.3f ns" $stage [corner_name $corner] \
      $setup $hold]
    puts $line
    puts $handle $line
  }
  close $handle
  report_checks -path_delay max -corner [lindex $::TIMING_CORNERS 0] -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay min -corner [lindex $::TIMING_CORNERS end] -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} >> $report
}

# Repair slew, load and fanout, the nets of constant ports too
# The modes hold the test ports constant, so repair leaves their nets alone even with -case_ports once a port
# buffer stands between. Their case analysis is lifted while the design is repaired and comes back with the
# constraints.
proc repair_design_all {} {
  foreach port $::CASE_ANALYSIS_PORTS {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  read_sdc $::SDC_FILE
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

# Report the clock arrival at the stand-ins against the block's registers
# The block's mean register arrival behind its clock pin is taken from its own sign-off run. The difference is
# the skew that the top adds to every path between a stand-in and the block.
proc report_clock_arrival {stage} {
  set inside {}
  set block_report [env_or TRIAL_BLOCK_REPORT ""]
  if {$block_report ne "" && [file exists $block_report]} {
    set handle [open $block_report]
    foreach {- clock corner value} [regexp -all -inline {"clock_arrival_(\w+)_func_(\w+)_ns":\s*([-0-9.eE+]+)} [read $handle]] {
      dict set inside $clock $corner $value
    }
    close $handle
  }
  set report [file join $::PNR_DIR reports $stage.clock.rpt]
  file mkdir [file dirname $report]
  set handle [open $report w]
  foreach corner $::TIMING_CORNERS {
    set name [corner_name $corner]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set standins [mean_clock_arrival $clock $corner]
      if {$standins == 0.0} {
        set line "$stage $name $clock: no stand-in registers"
        puts $line
        puts $handle $line
        continue
      }
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 "$::BLOCK_INSTANCE/$clock"]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $::BLOCK_INSTANCE"
      }
      set pin [expr {($early + $late) / 2.0}]
      if {[dict exists $inside $clock $name]} {
        set registers [expr {$pin + [dict get $inside $clock $name]}]
        set line [format "%s %s %s: stand-ins %.3f ns, block pin %.3f ns + %.3f ns inside = %.3f ns, stand-ins %+.3f ns" \
          $stage $name $clock $standins $pin [dict get $inside $clock $name] $registers [expr {$standins - $registers}]]
      } else {
        set line [format "%s %s %s: stand-ins %.3f ns, block pin %.3f ns" $stage $name $clock $standins $pin]
      }
      puts $line
      puts $handle $line
    }
  }
  close $handle
}

# Extract a routed stage with OpenRCX, one job a corner side by side, and read each corner's parasitics
# The corners are named by the kit's libraries, each with its RC (ss_100C_1v60 max and so on).
proc extract_stage {stage corners} {
  set def [file join $::PNR_DIR $stage.def]
  file mkdir [file join $::PNR_DIR logs]
  set script ""
  foreach {name rc} $corners {
    set rules [string map [list RC $rc] $::KIT_RCX_RULES]
    set spef [file join $::PNR_DIR $stage.$name.spef]
    set log [file join $::PNR_DIR logs $stage.$name.extract.log]
    file delete $spef
    append script "RCX_DEF=$def RCX_RULES=$rules RCX_SPEF=$spef [env_or RCX_EXTRACTOR openroad] -no_splash -exit" \
      " [file join $::FLOW_DIR rcx.tcl] > $log 2>&1 &\n" "pid_$name=\$!\n"
  }
  foreach {name rc} $corners {
    append script "wait \$pid_$name || exit 1\n"
  }
  if {[catch {exec sh -c $script} message]} {
    error "extraction of $stage failed, see [file join $::PNR_DIR logs]/$stage.*.extract.log: $message"
  }
  foreach {name rc} $corners {
    set spef [file join $::PNR_DIR $stage.$name.spef]
    if {![file exists $spef] || [file size $spef] == 0} {
      error "extraction of $stage wrote no parasitics for $name"
    }
    foreach corner $::TIMING_CORNERS {
      if {[corner_name $corner] eq $name} {
        read_spef -corner $corner $spef
      }
    }
  }
}
