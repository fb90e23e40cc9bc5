# Balance the core clock tree on its extracted routes

# Late output arrival of the core clock at a cell at the slow corner
proc eco_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene [lindex $::TIMING_CORNERS 0] -digits 4 $pin]
  if {![regexp "\\($::CORE_CLOCK \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> - rise - fall]} {
    error "eco clock: no $::CORE_CLOCK arrival at [get_full_name $pin]"
  }
  foreach value [list $rise $fall] {
    if {[string is double -strict $value]} {
      return $value
    }
  }
  error "eco clock: no $::CORE_CLOCK arrival at [get_full_name $pin]"
}

# Clock input of a tree cell
proc eco_clock_input {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

# Cell that drives a pin's net, or none
proc eco_clock_driver {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Hub above a tree cell, or none
proc eco_clock_hub {inst} {
  set above [eco_clock_driver [eco_clock_input $inst]]
  while {$above ne ""} {
    set name [$above getName]
    if {[string match $::CLOCK_TREE_HUB_PATTERN $name] && ![string match *_pad_* $name]} {
      return $above
    }
    if {[eco_clock_input $above] eq "NULL"} {
      return ""
    }
    set above [eco_clock_driver [eco_clock_input $above]]
  }
  return ""
}

# Median of arrivals, each counted as often as it has sinks
proc eco_clock_median {items} {
  set items [lsort -real -index 0 $items]
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]]
  set count 0
  foreach item $items {
    incr count [lindex $item 1]
    if {2 * $count >= $total} {
      return [lindex $item 0]
    }
  }
  error "eco clock: no arrivals"
}

# Find each register's leaf driver with its output arrival, and the arrivals under each hub
proc eco_clock_arrivals {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [all_registers -clock $::CORE_CLOCK -edge_triggered -clock_pins] {
    if {![regexp {^(.+)/([^/]+)$} [get_full_name $pin] -> name pin_name]} {
      error "eco clock: no instance in [get_full_name $pin]"
    }
    set driver [eco_clock_driver [[$block findInst $name] findITerm $pin_name]]
    if {$driver eq ""} {
      error "eco clock: register clock pin [get_full_name $pin] has no driver"
    }
    dict incr drivers [$driver getName]
  }
  set items {}
  set hub_items [dict create]
  dict for {name sinks} $drivers {
    set driver [$block findInst $name]
    set output [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : ([$driver findITerm X] ne "NULL" ? "X" : "Y")}]
    set item [list [eco_clock_arrival [get_pins [sta_pin_name $driver $output]]] $sinks]
    lappend items $item
    set hub [eco_clock_hub $driver]
    if {$hub ne ""} {
      dict lappend hub_items [$hub getName] $item
    }
  }
  return [list $items $hub_items]
}

set block [ord::get_db_block]
lassign [eco_clock_arrivals] items hub_items
set median [eco_clock_median $items]
puts [format "eco clock: %d leaf drivers under %d hubs, median output arrival %.3f ns over the registers" \
  [llength $items] [dict size $hub_items] $median]

# Swap the pad of each hub whose registers stand off the median
# The tree stage balanced the hubs on estimated wires, and the routed trunks came out up
# to 0.25 ns faster or slower than that (run 46). A hub's own pad, just ahead of it,
# moves all of its registers by the difference of the pad cells' delays. It is swapped
# only where that brings the hub nearer the median by half the tree's pad tolerance.
set pad_delays [dict create {*}$CLOCK_TREE_PAD_CELLS]
set hub_swaps 0
dict for {name hub_list} $hub_items {
  set offset [expr {[eco_clock_median $hub_list] - $median}]
  if {abs($offset) <= $CLOCK_TREE_PAD_TOLERANCE} {
    continue
  }
  set pad [eco_clock_driver [eco_clock_input [$block findInst $name]]]
  if {$pad eq "" || ![string match ${name}_pad_* [$pad getName]]} {
    puts [format "eco clock: hub %s at %+.3f ns from the median has no pad" $name $offset]
    continue
  }
  set master [[$pad getMaster] getName]
  if {![dict exists $pad_delays $master]} {
    error "eco clock: pad [$pad getName] is a $master, which is no pad cell"
  }
  set chosen $master
  set left $offset
  dict for {cell delay} $pad_delays {
    set rest [expr {$offset + $delay - [dict get $pad_delays $master]}]
    if {abs($rest) < abs($left)} {
      set chosen $cell
      set left $rest
    }
  }
  if {abs($left) > abs($offset) - $CLOCK_TREE_PAD_TOLERANCE / 2.0} {
    puts [format "eco clock: hub %s at %+.3f ns from the median keeps its %s pad" $name $offset $master]
    continue
  }
  replace_cell [get_cells [$pad getName]] $chosen
  incr hub_swaps
  puts [format "eco clock: hub %s at %+.3f ns from the median, pad %s swapped from %s to %s" \
    $name $offset [$pad getName] $master $chosen]
}
puts "eco clock: $hub_swaps hub pads swapped"

# Find each leaf pad with its leaf driver's output arrival
# A leaf pad drives one leaf driver, a clock buffer or a clock gate.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match $CLOCK_TREE_LEAF_PAD_PATTERN [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set leaf [[lindex $loads 0] getInst]
  if {[string match $CLOCK_TREE_LEAF_PAD_PATTERN [$leaf getName]]} {
    continue
  }
  set output [expr {[$leaf findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  lappend leaves [list $inst $leaf [eco_clock_arrival [get_pins [sta_pin_name $leaf $output]]] [lindex $loads 0]]
}
if {[llength $leaves] == 0} {
  error "eco clock: no leaf pads found by $CLOCK_TREE_LEAF_PAD_PATTERN"
}

# Judge each padded leaf against the median register
# The tree stage padded every leaf to one arrival on estimated wires, and a branch whose
# routed wires came out slower or faster stands off the rest by more than the tree's
# tolerance.
set median [eco_clock_median [lindex [eco_clock_arrivals] 0]]
set limit [expr {$median + $ECO_CLOCK_LATE_MARGIN}]
set floor [expr {$median - $ECO_CLOCK_LATE_MARGIN}]
puts [format "eco clock: %d padded leaves, median output arrival %.3f ns after the hubs, late above %.3f ns, early below %.3f ns" \
  [llength $leaves] $median $limit $floor]

# Swap each late leaf's pad for a faster one, or take it out
set delays [dict create {*}$CLOCK_TREE_LEAF_PAD_CELLS]
set swapped 0
set removed 0
foreach item $leaves {
  lassign $item pad leaf arrival input
  set excess [expr {$arrival - $limit}]
  if {$excess <= 0} {
    continue
  }
  set master [[$pad getMaster] getName]
  if {![dict exists $delays $master]} {
    error "eco clock: pad [$pad getName] is a $master, which is no leaf pad cell"
  }
  set aim [expr {[dict get $delays $master] - $excess}]
  set chosen ""
  dict for {cell delay} $delays {
    if {$delay < [dict get $delays $master] && $delay <= $aim && ($chosen eq "" || $delay > [dict get $delays $chosen])} {
      set chosen $cell
    }
  }
  if {$chosen ne ""} {
    replace_cell [get_cells [$pad getName]] $chosen
    incr swapped
    puts [format "eco clock: %s at %.3f ns, pad %s swapped for %s" [$leaf getName] $arrival [$pad getName] $chosen]
  } else {
    # Route the leaf's input again, since the leaf itself stays as it was
    set name [$pad getName]
    set cells [get_cells $name]
    if {[llength $cells] != 1} {
      error "eco clock: no single cell $name to take out"
    }
    remove_buffers $cells
    set wire [[$input getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr removed
    puts [format "eco clock: %s at %.3f ns, pad %s taken out" [$leaf getName] $arrival $name]
  }
}

# Swap each early leaf's pad for a slower one that brings it no later than the median
# An early leaf costs skew alone, so it is aimed at the median and not at the floor. The
# delay cells' delays depend on their load, so each swap is timed, and a smaller cell is
# taken while the leaf comes out later than the median by more than the tree's tolerance.
set slowed 0
foreach item $leaves {
  lassign $item pad leaf arrival input
  if {$arrival >= $floor} {
    continue
  }
  set master [[$pad getMaster] getName]
  set output [expr {[$leaf findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
  set slower {}
  dict for {cell delay} $delays {
    if {$delay > [dict get $delays $master] && $delay <= [dict get $delays $master] + $median - $arrival} {
      lappend slower [list $cell $delay]
    }
  }
  set chosen ""
  foreach candidate [lsort -real -decreasing -index 1 $slower] {
    set cell [lindex $candidate 0]
    replace_cell [get_cells [$pad getName]] $cell
    set after [eco_clock_arrival [get_pins [sta_pin_name $leaf $output]]]
    if {$after <= $median + $CLOCK_TREE_PAD_TOLERANCE} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [get_cells [$pad getName]] $master
    continue
  }
  incr slowed
  puts [format "eco clock: %s at %.3f ns, pad %s swapped for %s, now at %.3f ns" [$leaf getName] $arrival [$pad getName] $chosen $after]
}
puts "eco clock: $swapped pads swapped for faster ones, $removed pads taken out, $slowed pads swapped for slower ones"
