# Clock tree trial with a hand-built core trunk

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
if {[env_or ICG_UPSIZE ""] ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $::env(ICG_UPSIZE)
    }
  }
  detailed_placement
}

# Hand-built core trunk
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc iterm_xy {iterm} {
  return [list [pin_x [$iterm getInst] [[$iterm getMTerm] getName]] [pin_y [$iterm getInst] [[$iterm getMTerm] getName]]]
}
proc sta_iterm {iterm} {
  return [get_pins [sta_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]]
}
set core_net [[$block findBTerm $CORE_CLOCK] getNet]
set loads [clock_loads $core_net]
set kinds {}
foreach iterm $loads { dict incr kinds [[[$iterm getInst] getMaster] getName] }
puts "core clock loads: [llength $loads] $kinds"
set port_box [[lindex [[$block findBTerm $CORE_CLOCK] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]; set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]; set core_y1 [microns [$core yMax]]
set rows [env_or TRUNK_ROWS 4]
set columns_x [env_or TRUNK_COLUMNS_X "320 1512 2720"]
set row_height [expr {($core_y1 - $core_y0) / $rows}]
# Seed taps and assign each load to the nearest
set seeds {}
for {set r 0} {$r < $rows} {incr r} {
  foreach cx $columns_x {
    lappend seeds [list [expr {$core_x0 + $cx}] [expr {$core_y0 + ($r + 0.5) * $row_height}] $r]
  }
}
set groups [dict create]
foreach iterm $loads {
  lassign [iterm_xy $iterm] x y
  set best -1; set best_d 1e12
  set index 0
  foreach seed $seeds {
    lassign $seed sx sy
    set d [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$d < $best_d} { set best_d $d; set best $index }
    incr index
  }
  dict lappend groups $best $iterm
}
set tap_nets {}
set row_taps [dict create]
dict for {index group} $groups {
  set xs {}; set ys {}
  foreach iterm $group { lassign [iterm_xy $iterm] x y; lappend xs $x; lappend ys $y }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set name "core_clock_tap_$index"
  set buffer [insert_buffer -buffer_cell $CTS_ROOT_BUFFER -load_pins [lmap iterm $group {sta_iterm $iterm}] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  lappend tap_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
  dict lappend row_taps [lindex [lindex $seeds $index] 2] [list $x $y "[get_full_name $buffer]/A"]
  puts [format "core clock tap %d: %d loads at (%.0f, %.0f)" $index [llength $group] $x $y]
}
set trunk_x [expr {$core_x0 + [lindex $columns_x 1]}]
set row_inputs {}
dict for {r items} $row_taps {
  set y [expr {$core_y0 + ($r + 0.5) * $row_height}]
  set name "core_clock_row_$r"
  set buffer [insert_buffer -buffer_cell $CTS_ROOT_BUFFER -load_pins [lmap item $items {get_pins [lindex $item 2]}] \
    -location [list $trunk_x $y] -buffer_name $name -net_name $name]
  lappend row_inputs [list $r "[get_full_name $buffer]/A"]
}
set half_inputs {}
foreach half {0 1} {
  set items [lmap item $row_inputs {if {[lindex $item 0] / ($rows / 2) == $half} {lindex $item 1} else continue}]
  set y [expr {$core_y0 + ($half + 0.5) * ($core_y1 - $core_y0) / 2}]
  set name "core_clock_half_$half"
  set buffer [insert_buffer -buffer_cell $CTS_ROOT_BUFFER -load_pins [lmap pin $items {get_pins $pin}] \
    -location [list $trunk_x $y] -buffer_name $name -net_name $name]
  lappend half_inputs "[get_full_name $buffer]/A"
}
set buffer [insert_buffer -buffer_cell $CTS_ROOT_BUFFER -load_pins [lmap pin $half_inputs {get_pins $pin}] \
  -location [list $port_x [expr {$port_y + 20}]] -buffer_name core_clock_root -net_name core_clock_root]
detailed_placement

# Nets for the builder: taps, gated and read parent nets, the other clocks
set build_nets $tap_nets
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} {
    lappend build_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match *_read_clock [$inst getName]]} {
    lappend build_nets [[[$inst findITerm X] getNet] getName]
  }
}
foreach clock_port {clk_rx clk_reg} {
  lappend build_nets [[[$block findBTerm $clock_port] getNet] getName]
}
puts "builder nets: [llength $build_nets]"
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -distance_between_buffers $CTS_BUFFER_DISTANCE -max_skew $CTS_MAX_SKEW {*}[env_or CTS_EXTRA ""] \
  -clk_nets [lmap name $build_nets {get_nets [string map {[ \\[ ] \\]} $name]}]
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
