# Clock tree trial with the stock builder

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
# With READ_PARENTS=0 the builder clusters clk1 and the read registers like other sinks.
foreach inst [expr {[env_or READ_PARENTS 1] ? [macro_instances] : {}}] {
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
  set buffer [insert_buffer -buffer_cell [env_or READ_CELL $READ_CLOCK_BUFFER] -load_pins $pins -location [list $x $y] \
    -buffer_name "${bank}_read_clock" -net_name "${bank}_read_clock"]
  puts "read clock parent of $name: [llength $pins] pins at ([format %.1f $x], [format %.1f $y])"
  if {[env_or READ_DONT_TOUCH 0]} {
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
  }
}
detailed_placement

# Build the trees
# The read parents split their nets off clk_core, so the tree builder clusters their
# sinks apart and balances them against the rest of the core tree.
proc split_by_span {items size span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $width + $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 $half-1] $size $span] [split_by_span [lrange $sorted $half end] $size $span]]
}
if {[env_or GATE_PREBUILD 0]} {
  set gate_size [env_or GATE_LEAF_SIZE 16]
  set gate_span [env_or GATE_SPAN 200]
  set built 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *sdlclkp* $master]} {
      continue
    }
    if {$master ne "sky130_fd_sc_hd__sdlclkp_4"} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] sky130_fd_sc_hd__sdlclkp_4
    }
    set gated [[$inst findITerm GCLK] getNet]
    set items {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend items [list [pin_x [$iterm getInst] [[$iterm getMTerm] getName]] [pin_y [$iterm getInst] [[$iterm getMTerm] getName]] [sta_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]]
      }
    }
    set groups [split_by_span $items $gate_size $gate_span]
    if {[llength $groups] > 1} {
      set index 0
      foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set name "[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_leaf_$index"
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [lmap item $group {get_pins [lindex $item 2]}] \
          -location [list $x $y] -buffer_name $name -net_name $name]
        set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
        incr index
      }
      incr built
    }
    set_dont_touch [get_nets [string map {[ \\[ ] \\]} [$gated getName]]]
  }
  puts "gate prebuild: $built gates got a leaf level"
  detailed_placement
}
if {[env_or ICG_UPSIZE ""] ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $::env(ICG_UPSIZE)
    }
  }
  detailed_placement
}
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -distance_between_buffers $CTS_BUFFER_DISTANCE -max_skew $CTS_MAX_SKEW {*}[env_or CTS_EXTRA ""]
detailed_placement

# Take out a root buffer that drives one tree cell, with DROP_ROOT=1
# The port's driver then drives the first level of the tree.
if {[env_or DROP_ROOT 0]} {
  foreach port_name [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}] {
    set port_net [[$block findBTerm $port_name] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    set root_name [$root getName]
    set out_net [[$root findITerm X] getNet]
    if {$out_net eq "NULL"} {
      continue
    }
    set below [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $below] != 1} {
      continue
    }
    set child [lindex $below 0]
    $child disconnect
    [$root findITerm A] disconnect
    odb::dbInst_destroy $root
    odb::dbNet_destroy $out_net
    $child connect $port_net
    puts "root: took out $root_name above [[$child getInst] getName] on $port_name"
  }
}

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
