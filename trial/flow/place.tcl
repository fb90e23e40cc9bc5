# Placement of the chip trial

source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn
set block [ord::get_db_block]
set block_inst [block_instance]
set core [$block getCoreArea]
set block_box [$block_inst getBBox]
set halo [dbu $BLOCK_HALO]

# Find the middle of each side's row band
set band_middle [dict create \
  west [expr {([$core xMin] + [$block_box xMin] - $halo) / 2}] \
  east [expr {([$block_box xMax] + $halo + [$core xMax]) / 2}] \
  south [expr {([$core yMin] + [$block_box yMin] - $halo) / 2}] \
  north [expr {([$block_box yMax] + $halo + [$core yMax]) / 2}]]

# Find the port or block pin that a register's data meets
proc register_anchor {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      return [[lindex [$bterm getBPins] 0] getBBox]
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq [block_instance]} {
        return [$other getBBox]
      }
    }
  }
  return {}
}

# Place each register beside its port or block pin
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $REGISTER_PATTERN [$master getName]]} {
    continue
  }
  set box [register_anchor $inst]
  if {$box eq {}} {
    continue
  }
  set side [block_side $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $side {
    west - east {set x [dict get $band_middle $side]}
    south - north {set y [dict get $band_middle $side]}
    default {error "[$inst getName] meets a pin inside the block"}
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus LOCKED
  dict incr counts $side
  lappend placed $inst
}
puts "place: [llength $placed] registers beside their pins ([join [lmap {side count} $counts {list $side $count}] {, }])"

# Drive each chip bus net across the block with an inverter pair beside its registers
set bus_nets {}
foreach net [$block getNets] {
  if {[string match $CHIP_BUS_NET_PATTERN [$net getName]]} {
    lappend bus_nets $net
  }
}
if {[llength $bus_nets] == 0} {
  error "no chip bus net matches $CHIP_BUS_NET_PATTERN"
}
set db [ord::get_db]
foreach net $bus_nets {
  set index [regsub -all {[^0-9]} [$net getName] ""]
  set source {}
  set sink {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    } else {
      set sink $iterm
    }
  }
  if {$source eq {} || $sink eq {} || [llength [$net getITerms]] != 2} {
    error "chip bus net [$net getName] is not one register driving one register"
  }
  set wire [odb::dbNet_create $block "chip_bus_wire_$index"]
  set tail [odb::dbNet_create $block "chip_bus_tail_$index"]
  set driver [odb::dbInst_create $block [$db findMaster $CHIP_BUS_DRIVER] "chip_bus_driver_$index"]
  set receiver [odb::dbInst_create $block [$db findMaster $CHIP_BUS_RECEIVER] "chip_bus_receiver_$index"]
  $sink disconnect
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $wire
  [$receiver findITerm A] connect $wire
  [$receiver findITerm Y] connect $tail
  $sink connect $tail
  foreach {inst beside} [list $driver [$source getInst] $receiver [$sink getInst]] {
    set box [$beside getBBox]
    $inst setLocation [$box xMin] [$box yMax]
    $inst setPlacementStatus LOCKED
    set_dont_touch [get_cells [$inst getName]]
    lappend placed $inst
  }
  $wire setDoNotTouch 1
}
puts "place: [llength $bus_nets] chip bus nets driven across the block by $CHIP_BUS_DRIVER and $CHIP_BUS_RECEIVER"

# Put a buffer at each port but the clocks
# Repairs may take buffers out, so these are kept with dont_touch.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {get_pins [sta_pin_name [$iterm getInst] [[$iterm getMTerm] getName]]}]
  } else {
    set loads [get_ports [string map {[ \\[ ] \\]} $name]]
  }
  set buffer [insert_buffer -buffer_cell $PORT_BUFFER -load_pins $loads -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "place: $port_buffers ports buffered with $PORT_BUFFER"

# Place the other cells around them
set_placement_padding -masters [get_lib_cells */$TIE_CELL] -left $TIE_PADDING_SITES -right $TIE_PADDING_SITES
global_placement -timing_driven -density $PLACE_DENSITY
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Give each tied pin a tie cell of its own beside it
foreach pin {HI LO} {
  repair_tie_fanout -separation $TIE_SEPARATION [lindex [get_lib_pins */$TIE_CELL/$pin] 0]
}

# Repair slew, load and fanout, and legalize
estimate_parasitics -placement
repair_design_all
detailed_placement
improve_placement
check_placement -verbose

# Repair setup on ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_place
report_design_area
save_stage 3_place
