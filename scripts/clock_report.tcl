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

# Collect the sinks below a clock cell and count the tree cell levels to the deepest
proc clock_fanout {inst} {
  set sinks {}
  set depth 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set below [$load getInst]
      if {[regexp $::CLOCK_TREE_CELL_PATTERN [[$below getMaster] getName]]} {
        lassign [clock_fanout $below] more level
        set sinks [concat $sinks $more]
        set depth [expr {max($depth, $level + 1)}]
      } else {
        lappend sinks $load
      }
    }
  }
  return [list $sinks $depth]
}

# Late arrival of one edge of a clock at a pin, at one corner
proc clock_edge_arrival {pin clock edge corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {$edge eq "rise"} {
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
  } else {
    set pattern "\\($clock v\\) r \\S+ f (\\S+):(\\S+)"
  }
  if {![regexp $pattern $text -> early late] || ![string is double -strict $late]} {
    error "clock_report: no $clock $edge arrival at [get_full_name $pin] at $corner"
  }
  return $late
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
    dict set latencies $name [clock_edge_arrival $pin $clock rise $corner]
  }
  return $latencies
}

# List the core clock's gates with their sinks, the tree levels below them and their spread
proc report_clock_gates {stage handle} {
  set rows {}
  set levels {0 0 0 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $::CLOCK_GATE_PATTERN $master] && ![string match $::SCAN_CLOCK_GATE_PATTERN $master]} {
      continue
    }
    set clocks [get_property [get_pins [sta_pin_name $inst CLK]] clocks]
    if {$::CORE_CLOCK ni [lmap found $clocks {get_name $found}]} {
      continue
    }
    lassign [clock_fanout $inst] sinks depth
    set xs {}
    set ys {}
    foreach sink $sinks {
      set box [$sink getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set spread 0.0
    if {[llength $sinks] > 0} {
      set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    }
    set slot [expr {min($depth, 3)}]
    lset levels $slot [expr {[lindex $levels $slot] + 1}]
    lappend rows [list [$inst getName] $master [llength $sinks] $depth $spread]
  }
  if {[llength $rows] == 0} {
    error "clock_report: no clock gate of $::CORE_CLOCK matches $::CLOCK_GATE_PATTERN or $::SCAN_CLOCK_GATE_PATTERN"
  }

  set line [format "%s: %d %s clock gates, %s with 0 / 1 / 2 / 3+ tree levels below" \
    $stage [llength $rows] $::CORE_CLOCK [join $levels " / "]]
  puts $line
  puts $handle $line
  puts $handle [format "  %-56s %-28s %6s %7s %9s" gate cell sinks levels "spread um"]
  foreach row [lsort -index 0 $rows] {
    puts $handle [format "  %-56s %-28s %6d %7d %9.1f" {*}$row]
  }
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
  if {[catch {report_clock_gates $stage $handle} message]} {
    close $handle
    error $message
  }
  close $handle
  return $figures
}

# Count the inverting cells above every clock sink
# Sinks are the CLK pins of registers and clock gates and the macro clock pins. Flops
# clocked on CLK_N are left out, because they are meant to take the falling edge.
proc clock_polarity {stage} {
  set inverting {__(clkinv|clkinvlp|inv)_}
  set counts {}
  set spares 0
  set unclocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::MACRO_MASTER} {
      set names $::MACRO_CLOCK_PINS
    } elseif {[regexp $::REGISTER_PATTERN $master] || [string match $::CLOCK_GATE_PATTERN $master] \
        || [string match $::SCAN_CLOCK_GATE_PATTERN $master]} {
      set names CLK
    } else {
      continue
    }
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL"} {
        continue
      }
      set clocks [lmap found [get_property [get_pins [sta_pin_name $inst $name]] clocks] {get_name $found}]
      if {[llength $clocks] == 0} {
        if {[string match "${::SPARE_PREFIX}_*" [$inst getName]]} {
          incr spares
        } elseif {[regexp $::REGISTER_PATTERN $master]} {
          lappend unclocked "[$inst getName]/$name"
        }
        continue
      }
      set count 0
      foreach cell [lindex [clock_path $iterm] 0] {
        if {[regexp $inverting [[$cell getMaster] getName]]} {
          incr count
        }
      }
      foreach clock $clocks {
        dict lappend counts $clock [list "[$inst getName]/$name" $count]
      }
    }
  }

  # Count the registers that no clock reaches
  # Only spare flops may stand unclocked, since their clock pins are tied until a metal fix.
  set lines {}
  set faults {}
  set line [format "%s: %d registers without a clock besides %d spare flops" $stage [llength $unclocked] $spares]
  puts $line
  lappend lines $line
  foreach pin [lrange [lsort $unclocked] 0 9] {
    lappend faults "register $pin has no clock"
  }
  if {[llength $unclocked] > 10} {
    lappend faults "[expr {[llength $unclocked] - 10}] more registers have no clock"
  }

  # Summarize each clock and list its inverted sinks
  foreach clock [lmap found [all_clocks] {get_name $found}] {
    if {![dict exists $counts $clock]} {
      continue
    }
    set sinks [dict get $counts $clock]
    set depths {}
    set inverted {}
    foreach sink $sinks {
      lappend depths [lindex $sink 1]
      if {[lindex $sink 1] % 2} {
        lappend inverted $sink
      }
    }
    set inverted [lsort -index 0 $inverted]
    set line [format "%s: %s polarity, %d sinks, %d inverted, path inverters %d to %d" $stage $clock \
      [llength $sinks] [llength $inverted] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    puts $line
    lappend lines $line
    foreach sink $inverted {
      lassign $sink pin count
      lappend lines "  $pin inverted through $count"
      if {[llength $faults] < 10} {
        lappend faults "$pin receives $clock inverted through $count [expr {$count == 1 ? "inverter" : "inverters"}]"
      }
    }
    if {[llength $inverted] > 10} {
      lappend faults "[expr {[llength $inverted] - 10}] more sinks receive $clock inverted"
    }
  }
  return [list $lines $faults]
}

# Print the faults and stop the check
proc fail_clock_tree {stage faults} {
  foreach fault $faults {
    puts "clock_report: $fault"
  }
  error "clock_report: $stage fails [llength $faults] clock tree checks"
}

# Judge the core tree and the read skew of each macro
proc check_clock_tree {stage} {
  set block [ord::get_db_block]
  set report [file join [env_or REPORT_DIR [file join $::PNR_DIR reports]] $stage.clock.rpt]

  # Check the clock polarity at every sink ahead of the timing
  # The timer finds no rising edge at a sink that receives its clock inverted, so the check
  # ends on the polarity faults alone when there are any.
  lassign [clock_polarity $stage] polarity faults
  if {[llength $faults] > 0} {
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle [join $polarity \n]
    close $handle
    fail_clock_tree $stage $faults
  }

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

  # Hold each macro's read registers within the read skew limits of its clk1
  # The macro launches dout1 on the falling edge of clk1, so the fall latency of clk1
  # is set against the rise latency of the registers at every corner.
  set period [get_property [get_clocks $::CORE_CLOCK] period]
  set handle [open $report a]
  puts $handle [join $polarity \n]
  foreach inst [macro_instances] {
    set name [$inst getName]
    set group [$block findGroup "$::READ_GROUP_PREFIX$name"]
    if {$group eq "NULL"} {
      lappend faults "$name has no read register group"
      continue
    }
    set registers {}
    foreach member [$group getInsts] {
      if {[regexp $::REGISTER_PATTERN [[$member getMaster] getName]] && [$member findITerm CLK] ne "NULL"} {
        lappend registers [get_pins [sta_pin_name $member CLK]]
      }
    }
    if {[llength $registers] == 0} {
      lappend faults "$name has no read registers in its group"
      continue
    }
    set clock_pin [get_pins [sta_pin_name $inst $::MACRO_READ_CLOCK_PIN]]
    set early {}
    set late {}
    foreach corner $::TIMING_CORNERS {
      set fall [expr {[clock_edge_arrival $clock_pin $::CORE_CLOCK fall $corner] - $period / 2.0}]
      foreach pin $registers {
        set rise [clock_edge_arrival $pin $::CORE_CLOCK rise $corner]
        if {$early eq {} || $fall - $rise > [lindex $early 0]} {
          set early [list [expr {$fall - $rise}] $corner]
        }
        if {$late eq {} || $rise - $fall > [lindex $late 0]} {
          set late [list [expr {$rise - $fall}] $corner]
        }
      }
    }
    set line [format "%s: %s read skew over %d registers, early %.3f ns at %s, late %.3f ns at %s" \
      $stage $name [llength $registers] {*}$early {*}$late]
    puts $line
    puts $handle $line
    if {[lindex $early 0] > $::READ_SKEW_EARLY_LIMIT} {
      lappend faults [format "%s read skew: registers %.3f ns before clk1 at %s, over the early limit %.1f ns" \
        $name {*}$early $::READ_SKEW_EARLY_LIMIT]
    }
    if {[lindex $late 0] > $::READ_SKEW_LATE_LIMIT} {
      lappend faults [format "%s read skew: registers %.3f ns after clk1 at %s, over the late limit %.1f ns" \
        $name {*}$late $::READ_SKEW_LATE_LIMIT]
    }
  }
  close $handle

  if {[llength $faults] > 0} {
    fail_clock_tree $stage $faults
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

  # Delay one macro's clk1 for the bad-input run
  # A chain of delay cells puts clk1 far behind its read registers, past the early read skew limit.
  set delayed [env_or CHECK_DELAY_READ_CLOCK ""]
  if {$delayed ne ""} {
    set inst [[ord::get_db_block] findInst $delayed]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::MACRO_MASTER} {
      puts "FAIL clock_report: no macro $delayed to delay"
      exit 1
    }
    set clock_pin [get_pins [sta_pin_name $inst $::MACRO_READ_CLOCK_PIN]]
    set stages 12
    for {set index 0} {$index < $stages} {incr index} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $clock_pin \
        -buffer_name check_delay_$index -net_name check_delay_$index
    }
    puts "clock_report: delayed $delayed/$::MACRO_READ_CLOCK_PIN by $stages delay cells"
  }

  # Cut the clock from one register for the bad-input run
  if {[env_or CHECK_CUT_CLOCK ""] eq "first"} {
    set names [lmap pin [all_registers -clock $::CORE_CLOCK -edge_triggered -clock_pins] {get_full_name $pin}]
    set cut [lindex [lsort [lsearch -all -inline -glob $names */CLK]] 0]
    regexp {^(.+)/CLK$} $cut -> name
    set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
    $iterm disconnect
    puts "clock_report: cut the clock from $cut"
  }

  # Invert the clock at one sink for the bad-input run
  # The resizer inserts only buffers, so the inverter is placed and wired in the database.
  set inverted [env_or CHECK_INVERT_CLOCK ""]
  if {$inverted ne ""} {
    if {$inverted eq "first"} {
      set names [lmap pin [all_registers -clock $::CORE_CLOCK -edge_triggered -clock_pins] {get_full_name $pin}]
      set inverted [lindex [lsort [lsearch -all -inline -glob $names */CLK]] 0]
    }
    if {![regexp {^(.+)/([^/]+)$} $inverted -> name pin]} {
      set name $inverted
      set pin CLK
    }
    set block [ord::get_db_block]
    set sink [$block findInst $name]
    if {$sink eq "NULL" || [$sink findITerm $pin] eq "NULL" || [[$sink findITerm $pin] getNet] eq "NULL"} {
      puts "FAIL clock_report: no connected pin $name/$pin to invert"
      exit 1
    }
    set iterm [$sink findITerm $pin]
    set clock_net [$iterm getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_2] check_invert]
    $inverter setLocation {*}[$sink getLocation]
    $inverter setPlacementStatus PLACED
    set inverted_net [odb::dbNet_create $block check_invert]
    $iterm disconnect
    [$inverter findITerm A] connect $clock_net
    [$inverter findITerm Y] connect $inverted_net
    $iterm connect $inverted_net
    puts "clock_report: inverted the clock at $name/$pin with one sky130_fd_sc_hd__clkinv_2"
  }
  # Read the routed stage's extracted parasitics, or estimate them from placement
  set parasitics [env_or CHECK_PARASITICS ""]
  if {$parasitics eq ""} {
    estimate_parasitics -placement
  } else {
    foreach corner $::TIMING_CORNERS {
      set spef [file join $::PNR_DIR $parasitics.$corner.spef]
      if {![file exists $spef] || [file size $spef] == 0} {
        puts "FAIL clock_report: no extracted parasitics $spef"
        exit 1
      }
      read_spef -corner $corner $spef
      puts "clock_report: read $spef for $corner"
    }
  }
  if {[catch {check_clock_tree $stage} message]} {
    puts "FAIL $message"
    exit 1
  }
  puts "PASS $stage"
  exit 0
}
