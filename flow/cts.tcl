# Clock trees

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts stage_margin.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]

# Collect the buffers below a net and the pins that they finally drive
proc fanout_below_buffers {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $::BUFFER_PATTERN [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# Split {x y pin} items by place into groups of at most size
proc split_by_place {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $size] [split_by_place [lrange $sorted $half end] $size]]
}

# Replace the buffers below a net by a tree clustered by place
proc build_fanout_tree {net leaf_size branch_size leaf_buffer branch_buffer} {
  lassign [fanout_below_buffers $net] buffers sinks
  puts "fanout tree [$net getName]: [llength $buffers] buffers over [llength $sinks] pins removed"
  if {[llength $buffers] > 0} {
    remove_buffers [lmap inst $buffers {get_cells [string map {[ \\[ ] \\]} [$inst getName]]}]
  }
  set items {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lappend items [list [pin_x $inst $pin] [pin_y $inst $pin] [sta_pin_name $inst $pin]]
  }
  set size $leaf_size
  set cell $leaf_buffer
  set level 0
  while {[llength $items] > $branch_size} {
    set next {}
    set index 0
    foreach group [split_by_place $items $size] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set name "[$net getName]_tree_${level}_$index"
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {get_pins [lindex $item 2]}] \
        -location [list $x $y] -buffer_name $name -net_name $name]
      lappend next [list $x $y "[get_full_name $buffer]/A"]
      incr index
    }
    puts "fanout tree level $level: $index buffers of $cell"
    set items $next
    set size $branch_size
    set cell $branch_buffer
    incr level
  }
}

set_thread_count [env_or NUM_CORES 4]

# Check the tree's cells against the clock-cell lists
set listed {}
foreach list_name {clock_buffers clock_inverters} {
  set handle [open [file join $TECH_DIR $list_name.txt]]
  lappend listed {*}[read $handle]
  close $handle
}
set tree_cells [lsort -unique [concat $CLOCK_TREE_CELLS [env_or CTS_BUFFERS $CTS_BUFFERS]]]
foreach cell $tree_cells {
  if {$cell ni $listed} {
    error "cts: clock tree cell $cell is not in the clock-cell lists of $TECH_DIR"
  }
}
puts "cts: [llength $tree_cells] clock tree cells, all in the clock-cell lists of $TECH_DIR"

load_corner_stage 6_detail
set block [ord::get_db_block]
set_placement_padding -masters [get_lib_cells */$CONB_PADDING_CELL] -left $CONB_PADDING_SITES -right $CONB_PADDING_SITES

# Judge the placement at both corners
estimate_parasitics -placement
check_stage_margin 6_detail

# Find the roots of the large reset fanouts
set roots {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp $BUFFER_PATTERN [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict incr roots [$net getName]
  }
}

# Rebuild them as trees
# Repair buffers a reset of thousands of pins as chains that cross the core, which
# reached 11 ns once routed. A tree clustered by place stays near 2 ns.
dict for {name count} $roots {
  if {$count >= $RESET_TREE_MIN_PINS} {
    build_fanout_tree [$block findNet $name] $RESET_TREE_LEAF_SIZE $RESET_TREE_BRANCH_SIZE \
      $RESET_TREE_LEAF_BUFFER $RESET_TREE_BRANCH_BUFFER
  }
}

# Rebuild the scan enable tree the same way
# The stitching left scan_en dont_touch with long wires from the port, and the functional
# mode holds it constant, so no repair sees its 14 ns slews. The case analysis is lifted
# while it is repaired and comes back with the constraints.
set scan_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
$scan_net setDoNotTouch 0
lassign [fanout_below_buffers $scan_net] scan_buffers scan_sinks
foreach inst $scan_buffers {
  [[$inst findITerm X] getNet] setDoNotTouch 0
  $inst setDoNotTouch 0
}
build_fanout_tree $scan_net $RESET_TREE_LEAF_SIZE $RESET_TREE_BRANCH_SIZE $RESET_TREE_LEAF_BUFFER $RESET_TREE_BRANCH_BUFFER

# Put a buffer between each port and its logic
# A register pin may face a port alone. Repair took some port buffers out, and the scan
# stitching hangs chains on functional outputs.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set buffered [expr {[regexp $BUFFER_PATTERN $cell] && $pin in {A X}}]
    set registered [expr {[regexp $REGISTER_PATTERN $cell] && $pin in {D Q}}]
    if {!($buffered || $registered) || ([$bterm getIoType] eq "OUTPUT" && [$iterm isInputSignal])} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set port [get_ports [string map {[ \\[ ] \\]} $name]]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {get_pins [sta_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]}]
    set buffer [insert_buffer -buffer_cell $PORT_BUFFER -load_pins $loads -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $PORT_BUFFER -load_pins $port -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  puts "port buffer for $name"
}

detailed_placement
estimate_parasitics -placement
repair_design
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
repair_design
read_constraints

# Place a clock cell at a point clear of the macros and their halos
proc place_clock_cell {inst x y} {
  lassign $::MACRO_PLACE_HALO halo_x halo_y
  set x [dbu $x]
  set y [dbu $y]
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - [dbu $halo_x] - [dbu 5]}]
    set x2 [expr {[$box xMax] + [dbu $halo_x] + [dbu 5]}]
    set y1 [expr {[$box yMin] - [dbu $halo_y] - [dbu 5]}]
    set y2 [expr {[$box yMax] + [dbu $halo_y] + [dbu 5]}]
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Create a clock cell at a point, driving a new clock net that takes the given input pins
proc clock_cell {master name x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_clock_cell $inst $x $y
  return $inst
}

# Build the top of an H-tree over a rectangle of tap regions, returning the input pins at its centre
proc tap_tree {taps c0 c1 r0 r1 split_x} {
  if {$c1 - $c0 == 1 && $r1 - $r0 == 1} {
    return [list [[dict get $taps "$c0 $r0"] findITerm A]]
  }
  if {($split_x && $c1 - $c0 > 1) || $r1 - $r0 == 1} {
    set middle [expr {($c0 + $c1) / 2}]
    set halves [list [list $c0 $middle $r0 $r1] [list $middle $c1 $r0 $r1]]
  } else {
    set middle [expr {($r0 + $r1) / 2}]
    set halves [list [list $c0 $c1 $r0 $middle] [list $c0 $c1 $middle $r1]]
  }
  lassign [tap_rectangle $c0 $c1 $r0 $r1] x y
  set pins {}
  foreach half $halves {
    set loads [tap_tree $taps {*}$half [expr {!$split_x}]]
    set inst [clock_cell [[ord::get_db] findMaster $::TAP_TREE_CELL] "clock_tap_[join $half _]" $x $y $loads]
    lappend pins [$inst findITerm A]
  }
  return $pins
}

proc tap_rectangle {c0 c1 r0 r1} {
  lassign $::tap_core x1 y1 x2 y2
  set width [expr {($x2 - $x1) / $::tap_cols}]
  set height [expr {($y2 - $y1) / $::tap_rows}]
  return [list [expr {$x1 + ($c0 + $c1) / 2.0 * $width}] [expr {$y1 + ($r0 + $r1) / 2.0 * $height}]]
}

# Build the core clock's top by hand where a tap grid is given
# A balanced H-tree of clock inverters runs from the clock pin to the centre of each
# region of the grid, and the builder builds the tree of each region below its tap.
set tap_grid [env_or CTS_TAP_GRID $CTS_TAP_GRID]
set tree_nets {}
set tap_options {}
if {[llength $tap_grid] == 2} {
  lassign $tap_grid ::tap_cols ::tap_rows
  set core [$block getCoreArea]
  set ::tap_core [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  set port [$block findBTerm $CORE_CLOCK]
  set port_net [$port getNet]
  set master [[ord::get_db] findMaster $TAP_TREE_CELL]
  set ::TAP_TREE_CELL $TAP_TREE_CELL
  set regions {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign $::tap_core x1 y1 x2 y2
    set column [expr {min($::tap_cols - 1, int(($x - $x1) / (($x2 - $x1) / $::tap_cols)))}]
    set row [expr {min($::tap_rows - 1, int(($y - $y1) / (($y2 - $y1) / $::tap_rows)))}]
    dict lappend regions "$column $row" $iterm
  }
  set taps {}
  for {set column 0} {$column < $::tap_cols} {incr column} {
    for {set row 0} {$row < $::tap_rows} {incr row} {
      set loads [expr {[dict exists $regions "$column $row"] ? [dict get $regions "$column $row"] : {}}]
      lassign [tap_rectangle $column [expr {$column + 1}] $row [expr {$row + 1}]] x y
      set tap [clock_cell $master "clock_tap_${column}_$row" $x $y $loads]
      dict set taps "$column $row" $tap
      lappend tree_nets [[[$tap findITerm Y] getNet] getName]
    }
  }
  set loads [tap_tree $taps 0 $::tap_cols 0 $::tap_rows 1]

  # Trunk from the pin to the core's centre, one inverter at each step of the spacing
  lassign [tap_rectangle 0 $::tap_cols 0 $::tap_rows] center_x center_y
  set pin_x [microns [[[lindex [$port getBPins] 0] getBBox] xMin]]
  set steps [expr {int(ceil($center_y / $TAP_TREE_SPACING))}]
  set levels [expr {int(ceil(log($::tap_cols) / log(2)) + ceil(log($::tap_rows) / log(2)))}]
  if {($steps + $levels + 1) % 2 == 1} {
    incr steps
  }
  for {set step $steps} {$step >= 1} {incr step -1} {
    set y [expr {$center_y * ($step - 1) / double($steps)}]
    set x [expr {$pin_x + ($center_x - $pin_x) * ($step - 1) / double($steps)}]
    set inst [clock_cell $master "clock_trunk_$step" $x $y $loads]
    set loads [list [$inst findITerm A]]
  }
  foreach iterm $loads {
    $iterm connect $port_net
  }
  puts "tap tree: [dict size $taps] taps, trunk of $steps inverters"
  foreach clock [all_clocks] {
    if {[get_name $clock] ne $CORE_CLOCK} {
      lappend tree_nets [get_full_name [get_property $clock sources]]
    }
  }
  foreach gate [$block getInsts] {
    if {[string match $SCAN_CLOCK_GATE_PATTERN [[$gate getMaster] getName]]} {
      lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
  lappend tap_options -clk_nets $tree_nets
}

# Build the trees
# The clock trials set other cells and leaves through the environment, and a leaf size of 0
# leaves the builder's own.
set leaf_options {}
foreach {option name} {-sink_clustering_size CTS_CLUSTER_SIZE -sink_clustering_max_diameter CTS_CLUSTER_DIAMETER} {
  set value [env_or $name [set $name]]
  if {$value > 0} {
    lappend leaf_options $option $value
  }
}
set structure [env_or CTS_STRUCTURE $CTS_STRUCTURE]
if {$structure eq "script" && [llength $tap_grid] == 0} {
  source [file join $FLOW_DIR clock_tree.tcl]

  # Build the other clocks with the core clock's sinks detached
  # Listed by net, the builder would give each gated net a tree of its own and leave it
  # unbalanced, so it builds every clock as before while the core clock has no sinks.
  set port_net [[$block findBTerm $CORE_CLOCK] getNet]
  set detached {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend detached $iterm
      $iterm disconnect
    }
  }
  clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list [env_or CTS_BUFFERS $CTS_BUFFERS] \
    -distance_between_buffers $CTS_BUFFER_DISTANCE -max_skew $CTS_MAX_SKEW {*}$leaf_options
  if {[llength [$port_net getITerms]] > 0} {
    error "cts: the builder left [llength [$port_net getITerms]] pins on $CORE_CLOCK"
  }
  foreach iterm $detached {
    $iterm connect $port_net
  }
  puts "clock tree: other clocks built with [llength $detached] $CORE_CLOCK pins detached"

  # Build the core clock's tree by its own script
  build_core_clock_tree
  finish_core_clock_tree
} elseif {$structure eq "builder" || [llength $tap_grid] > 0} {
  clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list [env_or CTS_BUFFERS $CTS_BUFFERS] \
    -distance_between_buffers $CTS_BUFFER_DISTANCE -max_skew $CTS_MAX_SKEW {*}$leaf_options {*}$tap_options
} else {
  error "cts: unknown CTS_STRUCTURE '$structure'"
}
detailed_placement

# Let the port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree 7_cts_pre_repair

# Repair setup, then hold with a margin at the fast corner
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
repair_scan_enable_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 7_cts
report_design_area
save_route_stage 7_cts
check_stage_margin 7_cts
