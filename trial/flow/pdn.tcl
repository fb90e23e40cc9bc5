# Power grid of the chip trial

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set block_inst [block_instance]

# Connect the supply pins of the cells and the block
add_global_connection -net $VDD_NET -pin_pattern $PDN_POWER_PINS -power
add_global_connection -net $VSS_NET -pin_pattern $PDN_GROUND_PINS -ground
add_global_connection -net $VDD_NET -inst_pattern "^$BLOCK_INSTANCE\$" -pin_pattern "^$BLOCK_POWER_PIN\$" -power
add_global_connection -net $VSS_NET -inst_pattern "^$BLOCK_INSTANCE\$" -pin_pattern "^$BLOCK_GROUND_PIN\$" -ground
global_connect
set_voltage_domain -name CORE -power $VDD_NET -ground $VSS_NET

# Read the block's met5 straps from its supply pins
if {[$block_inst getOrient] ne "R0"} {
  error "$BLOCK_INSTANCE is [$block_inst getOrient], the strap positions assume R0"
}
lassign [$block_inst getOrigin] origin_x origin_y
set block_straps {}
foreach {pin net} [list $BLOCK_POWER_PIN $VDD_NET $BLOCK_GROUND_PIN $VSS_NET] {
  set mterm [[$block_inst getMaster] findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "$BLOCK_MASTER has no supply pin $pin"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      set low [expr {[$box yMin] + $origin_y}]
      set high [expr {[$box yMax] + $origin_y}]
      if {[microns [expr {$high - $low}]] != $PDN_MET5_WIDTH} {
        error "$BLOCK_MASTER $pin has a met5 shape [microns [expr {$high - $low}]] um high, not $PDN_MET5_WIDTH um"
      }
      dict set block_straps $low $net
    }
  }
}
if {[dict size $block_straps] == 0} {
  error "$BLOCK_MASTER has no met5 supply straps"
}
puts "pdn: [dict size $block_straps] met5 straps of the block to repeat across the die"
set straps $block_straps

# Add a pair of straps in the north and south rings
set core [$block getCoreArea]
set block_box [$block_inst getBBox]
set halo [dbu $BLOCK_HALO]
set half_width [expr {[dbu $PDN_MET5_WIDTH] / 2}]
set half_spacing [expr {[dbu $PDN_RING_STRAP_SPACING] / 2}]
foreach {low high} [list [$core yMin] [expr {[$block_box yMin] - $halo}] [expr {[$block_box yMax] + $halo}] [$core yMax]] {
  set centre [expr {($low + $high) / 2}]
  dict set straps [expr {$centre - $half_spacing - $half_width}] $VDD_NET
  dict set straps [expr {$centre + $half_spacing - $half_width}] $VSS_NET
}

# Lay the rails and straps
define_pdn_grid -name ring_grid -voltage_domains CORE
add_pdn_stripe -grid ring_grid -layer $PDN_RAIL_LAYER -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid ring_grid -layer met4 -width $PDN_MET4_WIDTH -pitch $PDN_MET4_PITCH \
  -offset [expr {$PDN_MET4_PITCH / 4.0}]
# A strap's offset places its centre line.
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
dict for {low net} $straps {
  add_pdn_stripe -grid ring_grid -layer met5 -width $PDN_MET5_WIDTH -pitch $core_height -number_of_straps 1 \
    -offset [microns [expr {$low + $half_width - [$core yMin]}]] -nets $net -extend_to_boundary
}
add_pdn_connect -grid ring_grid -layers [list $PDN_RAIL_LAYER met4]
add_pdn_connect -grid ring_grid -layers {met4 met5}
pdngen

# Run the block's straps whole across the die
# pdngen stops core straps short of a block that has pins on their layer, so each strap that repeats a block
# strap is drawn here from edge to edge, over the block's own, which joins the two.
set die [$block getDieArea]
set met5 [$tech findLayer met5]
set width [dbu $PDN_MET5_WIDTH]
set drawn 0
dict for {low net} $block_straps {
  set pieces 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $met5 && [$sbox yMin] == $low && [$sbox yMax] == $low + $width} {
        odb::dbSBox_destroy $sbox
        incr pieces
      }
    }
  }
  if {$pieces == 0} {
    error "pdn: no $net strap of the ring grid lies on the block's strap at y [microns $low] um"
  }
  set swire [lindex [[$block findNet $net] getSWires] 0]
  odb::dbSBox_create $swire $met5 [$die xMin] $low [$die xMax] [expr {$low + $width}] STRIPE \
    $odb::dbSBox_HORIZONTAL $width
  incr drawn
}
puts "pdn: $drawn met5 straps drawn across the die over the block's straps"

# Check the grid
foreach net [list $VDD_NET $VSS_NET] {
  tee -variable grid_log [list check_power_grid -net $net]
  if {[regexp {\[(WARNING|ERROR) PSM-} $grid_log]} {
    error "power grid of $net is not connected"
  }
}

save_stage 2_pdn
