# Clock insertion floor

source [file join [file dirname [info script]] .. flow corners.tcl]

set probe_prefix clock_floor_probe
set probe_clock clock_floor_probe
set probe_insts {}
set probe_nets {}
set probe_sources {}

# Place a probe cell with its lower left corner at x y (um)
proc probe_cell {master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_floor: no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master "$::probe_prefix[llength $::probe_insts]"]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::probe_insts $inst
  return $inst
}

# Join a driver pin and its loads on a new clock net
proc probe_net {driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] "${::probe_prefix}_net[llength $::probe_nets]"]
  $net setSigType CLOCK
  lappend ::probe_nets $net
  foreach iterm [concat $driver $loads] {
    $iterm connect $net
  }
  return $net
}

# Take out every probe cell, net and the probe clock
proc remove_probes {} {
  if {[llength [get_clocks -quiet $::probe_clock]] > 0} {
    delete_clock [get_clocks $::probe_clock]
  }
  foreach inst $::probe_insts {
    odb::dbInst_destroy $inst
  }
  foreach net $::probe_nets {
    odb::dbNet_destroy $net
  }
  set ::probe_insts {}
  set ::probe_nets {}
  set ::probe_sources {}
}

# Find the single input or output signal pin of a buffer or inverter
proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "clock_floor: [[$inst getMaster] getName] has no $direction pin"
}

proc timer_pin {iterm} {
  return [get_pins [sta_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]]
}

proc check_number {value what} {
  if {![string is double -strict $value] || $value != $value || abs($value) > 1e4} {
    error "clock_floor: $what is not a number ($value)"
  }
  return $value
}

# Read the late arrival of a clock's rising edge at a pin, as a rise or a fall
proc late_arrival {clock iterm} {
  set pin [timer_pin $iterm]
  with_output_to_variable text [list report_arrival -scene $::floor_corner -digits 5 $pin]
  set values {}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> early_rise rise early_fall fall]} {
    foreach value [list $rise $fall] {
      if {[string is double -strict $value]} {
        lappend values $value
      }
    }
  }
  if {[llength $values] == 0} {
    error "clock_floor: no $clock arrival at [get_full_name $pin]"
  }
  return [check_number [tcl::mathfunc::max {*}$values] "the arrival at [get_full_name $pin]"]
}

proc pin_slew {iterm} {
  set pin [timer_pin $iterm]
  return [check_number [get_property $pin slew_max] "the slew at [get_full_name $pin]"]
}

# Read the estimated wire capacitance of a net in fF/um over a length in um
proc wire_cap_per_um {net length} {
  with_output_to_variable text [list report_net -scene $::floor_corner -digits 6 [$net getName]]
  if {![regexp {Wire capacitance: (\S+)} $text -> cap]} {
    error "clock_floor: no wire capacitance for [$net getName]"
  }
  return [expr {[check_number $cap "the wire capacitance of [$net getName]"] * 1000.0 / $length}]
}

# Find the middle and width (um) of the widest band across the core along x or y that no macro reaches
proc clear_band {axis} {
  set core [[ord::get_db_block] getCoreArea]
  set halo [lindex $::MACRO_PLACE_HALO [expr {$axis eq "x" ? 0 : 1}]]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [expr {[microns [$box ${axis}Min]] - $halo}] [expr {[microns [$box ${axis}Max]] + $halo}]]
    }
  }
  set edge [microns [$core ${axis}Min]]
  set best [list $edge 0.0]
  foreach span [concat [lsort -real -index 0 $spans] [list [list [microns [$core ${axis}Max]] 1e9]]] {
    lassign $span low high
    if {$low - $edge > [lindex $best 1]} {
      set best [list $edge [expr {$low - $edge}]]
    }
    set edge [expr {max($edge, $high)}]
  }
  lassign $best low width
  return [list [expr {$low + $width / 2}] $width]
}

# Lay a chain of cells that zigzags between two points one spacing apart
proc probe_chain {cell axis spacing x y count} {
  set insts {}
  for {set index 0} {$index < $count} {incr index} {
    set step [expr {($index % 2) * $spacing}]
    if {$axis eq "x"} {
      lappend insts [probe_cell $cell [expr {$x + $step}] $y]
    } else {
      lappend insts [probe_cell $cell $x [expr {$y + $step}]]
    }
  }
  probe_net {} [signal_pin [lindex $insts 0] input]
  for {set index 1} {$index < $count} {incr index} {
    probe_net [signal_pin [lindex $insts $index-1] output] [signal_pin [lindex $insts $index] input]
  }
  return $insts
}

# Place a cell one trunk spacing beyond a trunk stage that the probe clock starts at
proc probe_behind_trunk {cell trunk_cell x y far {input ""}} {
  set driver [probe_cell $trunk_cell $x $y]
  set inst [probe_cell $cell $x $far]
  probe_net {} [signal_pin $driver input]
  probe_net [signal_pin $driver output] [expr {$input eq "" ? [signal_pin $inst input] : [$inst findITerm $input]}]
  lappend ::probe_sources [signal_pin $driver input]
  return $inst
}

# Hang flops on a grid that fills a square of the leaf span around x y
proc probe_leaf {driver flop count span x y} {
  set columns [expr {int(ceil(sqrt($count)))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set pins {}
  for {set index 0} {$index < $count} {incr index} {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set inst [probe_cell $flop [expr {$x - $span / 2 + $span * $column / max(1, $columns - 1)}] \
      [expr {$y - $span / 2 + $span * $row / max(1, $rows - 1)}]]
    lappend pins [$inst findITerm CLK]
  }
  probe_net $driver $pins
  return $pins
}

# Latest arrival and worst slew over a leaf's clock pins
proc leaf_timing {pins} {
  set arrival 0.0
  set slew 0.0
  foreach pin $pins {
    set arrival [expr {max($arrival, [late_arrival $::probe_clock $pin])}]
    set slew [expr {max($slew, [pin_slew $pin])}]
  }
  return [list $arrival $slew]
}

# Start the probe clock at the probes' first pins and time them
proc time_probes {} {
  create_clock -name $::probe_clock -period $::floor_period [lmap iterm $::probe_sources {timer_pin $iterm}]
  set_propagated_clock [get_clocks $::probe_clock]
  estimate_parasitics -placement
}

# Trace a sink up to its clock port and count the clock gates on the way
proc sink_gates {iterm} {
  set gates 0
  set tree 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock_floor: [[$iterm getInst] getName] has no clock net"
    }
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      if {$port ne $::CORE_CLOCK} {
        error "clock_floor: [[$iterm getInst] getName] is clocked from $port, not $::CORE_CLOCK"
      }
      return [list $gates $tree]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "clock_floor: the clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match $::CLOCK_GATE_PATTERN $master] || [string match $::SCAN_CLOCK_GATE_PATTERN $master]} {
      incr gates
      set iterm [$driver findITerm CLK]
    } elseif {[regexp $::CLOCK_TREE_CELL_PATTERN $master]} {
      incr tree
      set iterm [signal_pin $driver input]
    } else {
      error "clock_floor: $master [$driver getName] on the clock path of [[$iterm getInst] getName] is no gate or tree cell"
    }
  }
  error "clock_floor: no clock port above [[$iterm getInst] getName]"
}

proc unit_of {name} {
  if {[string first . $name] < 0} {
    return top
  }
  return [lindex [split $name .] 0]
}

proc report_clock_floor {stage} {
  global CORE_CLOCK
  set ::floor_corner [lindex $::TIMING_CORNERS 0]
  set corner_lib [file rootname [file tail [lindex [dict get $::CORNER_LIB_FILES $::floor_corner] 0]]]
  set slew_limit [check_number $::ECO_CLOCK_PIN_SLEW "the clock pin slew limit ECO_CLOCK_PIN_SLEW"]

  # Check the clock layers before the stage is loaded
  foreach name {MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::$name] || [set ::$name] eq ""} {
      error "clock_floor: the settings name no clock layer in $name"
    }
  }

  puts "clock_floor: loading $stage"
  load_corner_stage $stage
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach name {MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer [set ::$name]]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "clock_floor: $name [set ::$name] is no routing layer"
    }
  }
  set clock_layers "$::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER"

  # Find the clock port and the core clock
  set port [$block findBTerm $CORE_CLOCK]
  if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
    error "clock_floor: $stage has no $CORE_CLOCK port"
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[llength [get_clocks -quiet $CORE_CLOCK]] == 0} {
    error "clock_floor: the constraints define no clock $CORE_CLOCK"
  }
  set ::floor_period [get_property [get_clocks $CORE_CLOCK] period]

  # Collect the sinks, registers and macro clock pins
  set pins {}
  foreach pin [all_registers -clock $CORE_CLOCK -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] 1
  }
  foreach inst [macro_instances] {
    foreach name $::MACRO_CLOCK_PINS {
      set pin [get_pins [sta_pin_name $inst $name]]
      if {$CORE_CLOCK in [lmap found [get_property $pin clocks] {get_name $found}]} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  if {[dict size $pins] == 0} {
    error "clock_floor: $CORE_CLOCK has no sinks in $stage"
  }
  set sinks {}
  set unplaced 0
  set tree_cells 0
  set flops {}
  foreach name [dict keys $pins] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "clock_floor: no instance for the sink $name"
    }
    set iterm [$inst findITerm [string range $name $slash+1 end]]
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      dict incr flops [[$inst getMaster] getName]
    }
    lassign [sink_gates $iterm] gates tree
    incr tree_cells $tree
    set pin_name [[$iterm getMTerm] getName]
    set dx [expr {abs([pin_x $inst $pin_name] - $port_x)}]
    set dy [expr {abs([pin_y $inst $pin_name] - $port_y)}]
    lappend sinks [list $name $iterm $dx $dy $gates [unit_of [$inst getName]]]
  }
  if {$unplaced > 0} {
    error "clock_floor: $unplaced of [dict size $pins] $CORE_CLOCK sinks are unplaced in $stage"
  }
  if {[dict size $flops] == 0} {
    error "clock_floor: $CORE_CLOCK has no placed register sinks in $stage"
  }
  set flop [lindex [lsort -integer -decreasing -stride 2 -index 1 $flops] 0]
  set gated [llength [lsearch -all -not -index 4 $sinks 0]]
  puts [format "clock_floor: %d sinks of %s, %d behind a clock gate, port at (%.1f, %.1f)" \
    [llength $sinks] $CORE_CLOCK $gated $port_x $port_y]

  # Read the built tree's latencies where the stage has one
  set actual {}
  if {$tree_cells > 0} {
    puts "clock_floor: $stage has a clock tree, reading its latencies"
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement
    foreach sink $sinks {
      dict set actual [lindex $sink 0] [late_arrival $CORE_CLOCK [lindex $sink 1]]
    }
  }

  # Probe chains of each clock buffer at a range of spacings, along x and along y
  foreach name {CTS_BUFFERS CTS_ROOT_BUFFER} {
    if {![info exists ::$name] || [llength [set ::$name]] == 0} {
      error "clock_floor: the settings name no clock buffers in $name"
    }
  }
  set cells [lsort -unique [concat $::CTS_BUFFERS $::CTS_ROOT_BUFFER]]
  set bands [dict create x [clear_band y] y [clear_band x]]
  set core [$block getCoreArea]
  set start [dict create x [expr {[microns [$core xMin]] + 20}] y [expr {[microns [$core yMin]] + 20}]]
  set reach [dict create x [expr {[microns [expr {[$core xMax] - [$core xMin]}]] - 60}] \
    y [expr {[microns [expr {[$core yMax] - [$core yMin]}]] - 60}]]
  set stages 10
  set first 2
  set last 8
  set chains {}
  foreach cell $cells {
    foreach axis {x y} {
      for {set spacing 50} {$spacing <= min(1500, [dict get $reach $axis])} {incr spacing 50} {
        if {$axis eq "x"} {
          set insts [probe_chain $cell x $spacing [dict get $start x] [lindex [dict get $bands x] 0] $stages]
        } else {
          set insts [probe_chain $cell y $spacing [lindex [dict get $bands y] 0] [dict get $start y] $stages]
        }
        lappend ::probe_sources [signal_pin [lindex $insts 0] input]
        lappend chains [list $cell $axis $spacing $insts]
      }
    }
  }
  puts [format "clock_floor: timing %d probe chains of %d stages on %s, x at y %.1f, y at x %.1f" \
    [llength $chains] $stages $clock_layers [lindex [dict get $bands x] 0] [lindex [dict get $bands y] 0]]
  time_probes

  # Take the lowest delay per mm in each direction that keeps the slew within the clock pin limit
  set best [dict create]
  set per_cell [dict create]
  foreach chain $chains {
    lassign $chain cell axis spacing insts
    set head [signal_pin [lindex $insts $first] input]
    set tail [signal_pin [lindex $insts $last] input]
    set delay [expr {[late_arrival $::probe_clock $tail] - [late_arrival $::probe_clock $head]}]
    set rate [expr {$delay * 1000.0 / (($last - $first) * $spacing)}]
    set slew 0.0
    foreach inst [lrange $insts $first $last] {
      set slew [expr {max($slew, [pin_slew [signal_pin $inst input]])}]
    }
    if {$slew > $slew_limit} {
      continue
    }
    set net [[signal_pin [lindex $insts $first+1] input] getNet]
    set entry [list $rate $spacing $cell $slew [expr {$delay / ($last - $first)}] [wire_cap_per_um $net $spacing]]
    if {![dict exists $per_cell $cell,$axis] || $rate < [lindex [dict get $per_cell $cell,$axis] 0]} {
      dict set per_cell $cell,$axis $entry
    }
    if {![dict exists $best $axis] || $rate < [lindex [dict get $best $axis] 0]} {
      dict set best $axis $entry
    }
  }
  foreach axis {x y} {
    if {![dict exists $best $axis]} {
      error "clock_floor: no clock buffer spacing along $axis keeps the slew within $slew_limit ns"
    }
    lassign [dict get $best $axis] rate spacing cell slew
    puts [format "clock_floor: along %s %.4f ns/mm, %s every %d um, slew %.3f ns" $axis $rate $cell $spacing $slew]
  }
  remove_probes

  # Probe the root and the leaves behind a trunk stage along y
  lassign [dict get $best y] - trunk_spacing trunk_cell
  set x [lindex [dict get $bands y] 0]
  set y [dict get $start y]
  set far [expr {$y + $trunk_spacing}]
  set root [probe_behind_trunk $::CTS_ROOT_BUFFER $trunk_cell $x $y $far]
  probe_net [signal_pin $root output] [signal_pin [probe_cell $trunk_cell $x $y] input]

  # Spread each leaf over a square as wide as the slew limit allows, up to the span that one leaf reaches
  set leaf_sizes {16 20 24}
  set typical_leaf 20
  set leaf_spans {}
  for {set span 150} {$span >= 30} {incr span -10} {
    lappend leaf_spans $span
  }
  set leaves {}
  foreach cell $::CTS_BUFFERS {
    foreach size $leaf_sizes {
      foreach span $leaf_spans {
        set buffer [probe_behind_trunk $cell $trunk_cell $x $y $far]
        dict set leaves $cell,$size,$span \
          [list $buffer [probe_leaf [signal_pin $buffer output] $flop $size $span $x $far]]
      }
    }
  }

  puts "clock_floor: timing the root $::CTS_ROOT_BUFFER and [dict size $leaves] leaves of $flop"
  time_probes

  # Keep the widest span of each leaf within the slew limit
  set root_delay [expr {[late_arrival $::probe_clock [signal_pin $root output]] \
    - [late_arrival $::probe_clock [signal_pin $root input]]}]
  set reach {}
  dict for {key entry} $leaves {
    lassign [split $key ,] cell size span
    lassign $entry buffer pins
    lassign [leaf_timing $pins] arrival slew
    set delay [expr {$arrival - [late_arrival $::probe_clock [signal_pin $buffer input]]}]
    if {$slew <= $slew_limit && (![dict exists $reach $cell,$size] || $span > [lindex [dict get $reach $cell,$size] 0])} {
      dict set reach $cell,$size [list $span $delay $slew]
    }
  }
  set leaf_cell ""
  foreach cell $::CTS_BUFFERS {
    if {![dict exists $reach $cell,$typical_leaf]} {
      continue
    }
    lassign [dict get $reach $cell,$typical_leaf] span delay slew
    if {$leaf_cell eq "" || $span > $leaf_span || ($span == $leaf_span && $delay < $leaf_delay)} {
      lassign [list $cell $span $delay $slew] leaf_cell leaf_span leaf_delay leaf_slew
    }
  }
  if {$leaf_cell eq ""} {
    error "clock_floor: no clock buffer drives $typical_leaf flops over [lindex $leaf_spans end] um within $slew_limit ns"
  }
  remove_probes

  # Take the strongest scan clock gate of the libraries
  set gate_cell ""
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[string match $::SCAN_CLOCK_GATE_PATTERN $name] && [regexp {_(\d+)$} $name -> drive]
          && ($gate_cell eq "" || $drive > $gate_drive)} {
        set gate_cell $name
        set gate_drive $drive
      }
    }
  }
  if {$gate_cell eq ""} {
    error "clock_floor: no clock gate cell matches $::SCAN_CLOCK_GATE_PATTERN"
  }

  # Time the gate driving the leaf's buffer, and for comparison the leaf's flops themselves
  set gate [probe_behind_trunk $gate_cell $trunk_cell $x $y $far CLK]
  set buffer [probe_cell $leaf_cell $x $far]
  probe_net [$gate findITerm GCLK] [signal_pin $buffer input]
  set pins [probe_leaf [signal_pin $buffer output] $flop $typical_leaf $leaf_span $x $far]
  set loaded_gate [probe_behind_trunk $gate_cell $trunk_cell $x $y $far CLK]
  set loaded_pins [probe_leaf [$loaded_gate findITerm GCLK] $flop $typical_leaf $leaf_span $x $far]
  puts "clock_floor: timing the gate $gate_cell"
  time_probes
  set gate_delay [expr {[late_arrival $::probe_clock [$gate findITerm GCLK]] \
    - [late_arrival $::probe_clock [$gate findITerm CLK]]}]
  set gate_slew [pin_slew [signal_pin $buffer input]]
  set loaded_delay [expr {[late_arrival $::probe_clock [$loaded_gate findITerm GCLK]] \
    - [late_arrival $::probe_clock [$loaded_gate findITerm CLK]]}]
  set loaded_slew [lindex [leaf_timing $loaded_pins] 1]
  remove_probes
  puts [format "clock_floor: root %.4f ns, leaf %.4f ns (%s, %d flops over %d um, slew %.3f ns), gate %.4f ns" \
    $root_delay $leaf_delay $leaf_cell $typical_leaf $leaf_span $leaf_slew $gate_delay]

  # Add up each sink's floor
  set rate_x [lindex [dict get $best x] 0]
  set rate_y [lindex [dict get $best y] 0]
  set floors {}
  foreach sink $sinks {
    lassign $sink name iterm dx dy gates unit
    set floor [expr {$root_delay + ($dx * $rate_x + $dy * $rate_y) / 1000.0 + $gates * $gate_delay + $leaf_delay}]
    lappend floors [list $name [check_number $floor "the floor of $name"] [expr {$dx + $dy}] $dx $dy $unit $gates]
  }
  set floors [lsort -real -decreasing -index 1 $floors]
  set overall [lindex $floors 0 1]

  # Write the report
  set report [file join [env_or REPORT_DIR [file join $::PNR_DIR reports]] $stage.clock_floor.rpt]
  file mkdir [file dirname $report]
  set handle [open $report w]
  set verdict [expr {$overall <= $::CLOCK_INSERTION_LIMIT ? "within" : "over"}]
  set line [format "%s: %s insertion floor %.3f ns at %s (%s), %s the %.2f ns limit, over %d sinks" \
    $stage $CORE_CLOCK $overall $::floor_corner $corner_lib $verdict $::CLOCK_INSERTION_LIMIT [llength $floors]]
  puts $line
  puts $handle $line
  if {[dict size $actual] > 0} {
    set latest [tcl::mathfunc::max {*}[dict values $actual]]
    puts $handle [format "built tree: insertion %.3f ns, %.3f ns over the floor" $latest [expr {$latest - $overall}]]
  }
  puts $handle ""
  puts $handle "Parts"
  foreach axis {x y} {
    lassign [dict get $best $axis] rate spacing cell slew stage_delay cap
    puts $handle [format "  wire along %s  %.4f ns/mm, %s every %d um (%.4f ns a stage, slew %.3f ns, wire %.4f fF/um, layers %s)" \
      $axis $rate $cell $spacing $stage_delay $slew $cap $clock_layers]
  }
  puts $handle [format "  root          %.4f ns, %s A to X behind and before a trunk stage" $root_delay $::CTS_ROOT_BUFFER]
  puts $handle [format "  gate          %.4f ns, %s CLK to GCLK driving the leaf's buffer (slew %.3f ns)" \
    $gate_delay $gate_cell $gate_slew]
  puts $handle [format "                %.4f ns driving the leaf's flops instead (slew %.3f ns), not counted" \
    $loaded_delay $loaded_slew]
  puts $handle [format "  leaf          %.4f ns, %s driving %d flops (%s) over a %d um square (slew %.3f ns)" \
    $leaf_delay $leaf_cell $typical_leaf $flop $leaf_span $leaf_slew]
  puts $handle [format "  slew limit    %.3f ns on every probe pin" $slew_limit]
  puts $handle ""
  puts $handle "Trunk probes, lowest delay per mm of each cell within the slew limit"
  puts $handle [format "  %-28s %-5s %8s %8s %8s" cell along ns/mm um slew]
  foreach cell $cells {
    foreach axis {x y} {
      if {[dict exists $per_cell $cell,$axis]} {
        lassign [dict get $per_cell $cell,$axis] rate spacing - slew
        puts $handle [format "  %-28s %-5s %8.4f %8d %8.3f" $cell $axis $rate $spacing $slew]
      } else {
        puts $handle [format "  %-28s %-5s %8s" $cell $axis "none"]
      }
    }
  }
  puts $handle ""
  puts $handle "Leaf probes, widest square (um) within the slew limit, delay and slew (ns)"
  puts $handle [format "  %-28s %6s %6s %8s %6s" cell flops span delay slew]
  foreach cell $::CTS_BUFFERS {
    foreach size $leaf_sizes {
      if {[dict exists $reach $cell,$size]} {
        puts $handle [format "  %-28s %6d %6d %8.4f %6.3f" $cell $size {*}[dict get $reach $cell,$size]]
      } else {
        puts $handle [format "  %-28s %6d %6s" $cell $size none]
      }
    }
  }
  puts $handle ""
  puts $handle "Sinks that set the floor"
  set header [format "  %-60s %8s %8s %8s %8s %-20s %5s" sink "floor" distance dx dy unit gates]
  if {[dict size $actual] > 0} {
    append header [format " %8s" built]
  }
  puts $handle $header
  foreach entry [lrange $floors 0 19] {
    lassign $entry name floor distance dx dy unit gates
    set line [format "  %-60s %8.3f %8.1f %8.1f %8.1f %-20s %5d" $name $floor $distance $dx $dy $unit $gates]
    if {[dict size $actual] > 0} {
      append line [format " %8.3f" [dict get $actual $name]]
    }
    puts $handle $line
  }
  puts $handle ""
  puts $handle "Units"
  set units {}
  foreach entry $floors {
    lassign $entry name floor distance dx dy unit gates
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 0 0.0 0.0 0.0]
    }
    lassign [dict get $units $unit] count gated_count far_distance far_floor built
    if {[dict exists $actual $name]} {
      set built [expr {max($built, [dict get $actual $name])}]
    }
    dict set units $unit [list [incr count] [expr {$gated_count + ($gates > 0)}] \
      [expr {max($far_distance, $distance)}] [expr {max($far_floor, $floor)}] $built]
  }
  set header [format "  %-20s %6s %6s %10s %8s" unit sinks gated distance floor]
  if {[dict size $actual] > 0} {
    append header [format " %8s" built]
  }
  puts $handle $header
  foreach {unit entry} [lsort -real -decreasing -stride 2 -index {1 3} $units] {
    lassign $entry count gated_count far_distance far_floor built
    set line [format "  %-20s %6d %6d %10.1f %8.3f" $unit $count $gated_count $far_distance $far_floor]
    if {[dict size $actual] > 0} {
      append line [format " %8.3f" $built]
    }
    puts $handle $line
  }
  close $handle
  puts "clock_floor: wrote $report"
}

set_thread_count [env_or NUM_CORES 4]
if {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) eq ""} {
  puts "FAIL clock_floor: CHECK_STAGE names no stage"
  exit 1
}
if {[catch {report_clock_floor $::env(CHECK_STAGE)} message]} {
  puts "FAIL $message"
  exit 1
}
puts "PASS $::env(CHECK_STAGE)"
exit 0
