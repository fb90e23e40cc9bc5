# Clock tree report

# Find the instance that drives an instance pin's net, or the port name
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[llength [$net getBTerms]] > 0} {
    return "port:[[lindex [$net getBTerms] 0] getName]"
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Clock input of a tree cell: CLK on a clock gate, A on a buffer or inverter
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock_report: [$inst getName] has no clock input"
}

# List the cells from a sink up to the clock port
proc clock_path {iterm} {
  set path {}
  set driver [clock_driver $iterm]
  while {$driver ne "" && ![string match port:* $driver]} {
    if {[llength $path] > 64} {
      error "clock_report: no clock port above [[$iterm getInst] getName]"
    }
    lappend path $driver
    set driver [clock_driver [clock_input $driver]]
  }
  return [list $path $driver]
}

# Count the sinks below a tree cell, and the largest fanout of a net that drives sinks
proc clock_cone {inst} {
  set sinks 0
  set leaf 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set loads {}
  foreach load [[$output getNet] getITerms] {
    if {$load ne $output && [$load isInputSignal]} {
      lappend loads $load
    }
  }
  set direct 0
  foreach load $loads {
    set master [[$load getInst] getMaster]
    if {[regexp $::CLOCK_TREE_CELL_PATTERN [$master getName]]} {
      lassign [clock_cone [$load getInst]] below below_leaf
      incr sinks $below
      set leaf [expr {max($leaf, $below_leaf)}]
    } else {
      incr sinks
      incr direct
    }
  }
  return [list $sinks [expr {max($leaf, $direct)}]]
}

# Late rise latency of every sink of a clock, registers and macro clock pins, at one corner
proc clock_sink_latencies {clock corner} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach inst [macro_instances] {
    foreach name $::MACRO_CLOCK_PINS {
      set pin [get_pins [sta_pin_name $inst $name]]
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set latencies {}
  dict for {name pin} $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $late]} {
      error "clock_report: no $clock arrival at $name"
    }
    dict set latencies $name $late
  }
  return $latencies
}

# Report insertion and skew of every clock at the slow corner
proc report_clock_tree {stage} {
  set corner [lindex $::TIMING_CORNERS 0]
  set report [file join [env_or REPORT_DIR [file join $::PNR_DIR reports]] $stage.clock.rpt]
  file mkdir [file dirname $report]
  set handle [open $report w]
  set figures {}
  foreach clock [lmap found [all_clocks] {get_name $found}] {
    if {![get_property [get_clocks $clock] is_propagated]} {
      close $handle
      error "clock_report: $clock is not propagated, so no tree is built"
    }
    set latencies [clock_sink_latencies $clock $corner]
    if {[dict size $latencies] == 0} {
      close $handle
      error "clock_report: $clock has no sinks"
    }
    set sorted [lsort -real -stride 2 -index 1 $latencies]
    set first [lindex $sorted 1]
    set last [lindex $sorted end]
    set skew [expr {$last - $first}]
    dict set figures $clock [list $last $skew [dict size $latencies]]
    set line [format "%s: %s insertion %.3f ns, earliest %.3f ns, skew %.3f ns over %d sinks at %s" \
      $stage $clock $last $first $skew [dict size $latencies] $corner]
    puts $line
    puts $handle $line
    puts $handle "  earliest [lindex $sorted 0], latest [lindex $sorted end-1]"
  }
  close $handle
  return $figures
}

# Judge the core tree and the read parents
proc check_clock_tree {stage} {
  set block [ord::get_db_block]
  set figures [report_clock_tree $stage]
  set faults {}
  lassign [dict get $figures $::CORE_CLOCK] insertion skew count
  if {$insertion > $::CLOCK_INSERTION_LIMIT} {
    lappend faults [format "%s insertion %.3f ns over %.2f ns" $::CORE_CLOCK $insertion $::CLOCK_INSERTION_LIMIT]
  }
  if {$skew > $::CLOCK_SKEW_LIMIT} {
    lappend faults [format "%s skew %.3f ns over %.2f ns" $::CORE_CLOCK $skew $::CLOCK_SKEW_LIMIT]
  }

  # Every sink must sit below a tree cell, never on the port net
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins $::MACRO_CLOCK_PINS
    } elseif {[$master findMTerm CLK] ne "NULL" && [regexp $::REGISTER_PATTERN [$master getName]]} {
      set pins CLK
    } else {
      continue
    }
    foreach pin $pins {
      if {[string match port:* [clock_driver [$inst findITerm $pin]]]} {
        lappend faults "[$inst getName]/$pin hangs on the clock port with no tree"
      }
    }
  }

  # clk1 and the read registers of each macro must share one parent with nothing else below it
  set handle [open [file join [env_or REPORT_DIR [file join $::PNR_DIR reports]] $stage.clock.rpt] a]
  foreach inst [macro_instances] {
    set name [$inst getName]
    set group [$block findGroup "$::READ_GROUP_PREFIX$name"]
    if {$group eq "NULL"} {
      lappend faults "$name has no read register group"
      continue
    }
    set sinks [list [$inst findITerm $::MACRO_READ_CLOCK_PIN]]
    foreach register [$group getInsts] {
      if {[$register findITerm CLK] ne "NULL"} {
        lappend sinks [$register findITerm CLK]
      }
    }
    set common {}
    foreach sink $sinks {
      set path [lindex [clock_path $sink] 0]
      if {$common eq {}} {
        set common $path
      } else {
        set common [lmap cell $common {expr {$cell in $path ? $cell : [continue]}}]
      }
    }
    if {$common eq {}} {
      lappend faults "$name: clk1 and its read registers share no buffer"
      continue
    }
    set parent [lindex $common 0]
    lassign [clock_cone $parent] below leaf
    set line [format "%s: read parent %s drives %d sinks for %d, largest leaf %d" \
      $name [$parent getName] $below [llength $sinks] $leaf]
    puts $line
    puts $handle $line
    if {$below != [llength $sinks]} {
      lappend faults "$name: parent [$parent getName] drives $below sinks, not the [llength $sinks] of the read side"
    }
  }
  close $handle

  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "clock_report: $fault"
    }
    error "clock_report: $stage fails [llength $faults] clock tree checks"
  }
  puts "clock_report: $stage meets insertion [format %.2f $::CLOCK_INSERTION_LIMIT] ns and skew [format %.2f $::CLOCK_SKEW_LIMIT] ns"
}

# Judge a saved stage on its own
if {[info exists ::env(CHECK_STAGE)] && [file tail [info script]] eq "clock_report.tcl" && ![info exists ::clock_report_loaded]} {
  set ::clock_report_loaded 1
  source [file join [file dirname [info script]] .. flow corners.tcl]
  set stage $::env(CHECK_STAGE)
  puts "clock_report: loading $stage"
  load_corner_stage $stage
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  if {[catch {check_clock_tree $stage} message]} {
    puts "FAIL $message"
    exit 1
  }
  puts "PASS $stage"
  exit 0
}
