# Clock tree trial built by hand

source flow/settings.tcl

# Keep the tree settings of runs 11 and 17, which these trials were made with
set READ_CLOCK_BUFFER sky130_fd_sc_hd__clkbuf_8
set CTS_BUFFERS {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
source flow/corners.tcl
source scripts/stage_margin.tcl
source scripts/clock_report.tcl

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
      if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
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
load_corner_stage 6_detail
set block [ord::get_db_block]
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left $CONB_PADDING_SITES -right $CONB_PADDING_SITES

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
      if {$driver eq "" || ![regexp {__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} {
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
    set buffered [expr {[regexp {__(buf|clkbuf)_\d+$} $cell] && $pin in {A X}}]
    set registered [expr {[regexp {__s?e?df} $cell] && $pin in {D Q}}]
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

# Give each macro's read side its own parent buffer
# clk1 and the read registers beside dout1 share this buffer, so the half-period read
# path sees only the skew below it. The fence groups of the floorplan name the registers.
foreach inst [macro_instances] {
  set name [$inst getName]
  set group [$block findGroup "read_$name"]
  if {$group eq "NULL"} {
    error "no read register group for $name"
  }
  set pins [list [get_pins [sta_pin_name $inst clk1]]]
  set xs [list [pin_x $inst clk1]]
  set ys [list [pin_y $inst clk1]]
  foreach register [$group getInsts] {
    if {[$register findITerm CLK] eq "NULL"} {
      continue
    }
    lappend pins [get_pins [sta_pin_name $register CLK]]
    lappend xs [pin_x $register CLK]
    lappend ys [pin_y $register CLK]
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set bank [lindex [split $name .] 0]
  set buffer [insert_buffer -buffer_cell $READ_CLOCK_BUFFER -load_pins $pins -location [list $x $y] \
    -buffer_name "${bank}_read_clock" -net_name "${bank}_read_clock"]
  puts "read clock parent of $name: [llength $pins] pins at ([format %.1f $x], [format %.1f $y])"
}
detailed_placement

# Build the trees
# The read parents split their nets off clk_core, so the tree builder clusters their
# sinks apart and balances them against the rest of the core tree.

# Hand-built clock trees
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc load_item {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  return [list [pin_x $inst $pin] [pin_y $inst $pin] [sta_pin_name $inst $pin]]
}
proc items_span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc add_level {items size cell prefix} {
  set next {}
  set index 0
  foreach group [split_by_place $items $size] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set name "${prefix}_$index"
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {get_pins [lindex $item 2]}] \
      -location [list $x $y] -buffer_name $name -net_name $name]
    lappend next [list $x $y "[get_full_name $buffer]/A"]
    incr index
  }
  return $next
}
proc build_clock_tree {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set levels [dict create 0 {} 1 {} 2 {}]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[string match *sdlclkp* $master]} {
      set output GCLK
    } elseif {[string match *_read_clock [$inst getName]]} {
      set output X
    }
    if {$output eq ""} {
      dict lappend levels 0 [load_item $iterm]
      continue
    }
    if {[string match *sdlclkp_1 $master]} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $::GATE_CELL
    }
    set below [lmap load [net_loads [[$inst findITerm $output] getNet]] {load_item $load}]
    if {[llength $below] > $::GATE_LEAF_SIZE || [items_span $below] > $::GATE_SPAN} {
      set prefix "[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_clock"
      add_level $below $::GATE_LEAF_SIZE $::LEAF_CELL $prefix
      dict lappend levels 2 [load_item $iterm]
    } else {
      dict lappend levels 1 [load_item $iterm]
    }
  }
  puts "clock tree $port: [llength [dict get $levels 0]] sinks, [llength [dict get $levels 1]] shallow and [llength [dict get $levels 2]] deep gates or parents"
  set items {}
  set level 0
  foreach size $::TREE_LEVEL_SIZES cell $::TREE_LEVEL_CELLS {
    if {[dict exists $levels $level]} {
      set items [concat $items [dict get $levels $level]]
    }
    if {[llength $items] <= $::TREE_TOP_SIZE && $level > 2} {
      break
    }
    set items [add_level $items $size $cell "${port}_level${level}"]
    puts "clock tree $port level $level: [llength $items] cells of $cell"
    incr level
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $::ROOT_CELL -load_pins [lmap item $items {get_pins [lindex $item 2]}] \
    -location [list $x $y] -buffer_name ${port}_root -net_name ${port}_root
}
set GATE_CELL sky130_fd_sc_hd__sdlclkp_4
set GATE_LEAF_SIZE [env_or GATE_LEAF_SIZE 16]
set GATE_SPAN [env_or GATE_SPAN 250]
set LEAF_CELL sky130_fd_sc_hd__clkbuf_16
set ROOT_CELL sky130_fd_sc_hd__clkbuf_16
set TREE_LEVEL_SIZES [env_or TREE_LEVEL_SIZES {24 8 6 4 4 4 4}]
set TREE_LEVEL_CELLS [lrepeat [llength $TREE_LEVEL_SIZES] sky130_fd_sc_hd__clkbuf_16]
set TREE_TOP_SIZE 4
foreach port [env_or TREE_PORTS {clk_core clk_rx clk_reg}] {
  build_clock_tree $port
}
detailed_placement
clock_tree_synthesis -keep_tree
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
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 7_cts
report_design_area
save_route_stage 7_cts
check_stage_margin 7_cts
