# Floorplan of the chip trial

source [file join [file dirname [info script]] common.tcl]

# Read the kit, the block's views and the netlist
set_thread_count [env_or NUM_CORES 4]
read_physical
read_corner_libraries
read_verilog [env_or NETLIST build/trial/synth/$DESIGN_NAME.v]
link_design $DESIGN_NAME
read_sdc $SDC_FILE
set_dont_use_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

# Find the grids that the block's origin must sit on
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {values} {
  set result 1
  foreach value $values {
    set result [expr {$result / [gcd $result $value] * $value}]
  }
  return $result
}
foreach lib [$db getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
if {$site eq "NULL"} {
  error "no site $PLACE_SITE in the kit's LEF"
}
set grid_x [list [$site getWidth]]
foreach name $BLOCK_GRID_LAYERS_X {
  lappend grid_x [[$tech findLayer $name] getPitchX]
}
set grid_y [list [$site getHeight]]
foreach name $BLOCK_GRID_LAYERS_Y {
  lappend grid_y [[$tech findLayer $name] getPitchY]
}
set step_x [lcm $grid_x]
set step_y [lcm $grid_y]
puts [format "floorplan: block origin on a grid of %.2f um in x and %.2f um in y" [microns $step_x] [microns $step_y]]

# Size the die around the block
set block_master [$db findMaster $BLOCK_MASTER]
if {$block_master eq "NULL"} {
  error "no master $BLOCK_MASTER in $BLOCK_LEF"
}
set block_width [$block_master getWidth]
set block_height [$block_master getHeight]
set origin_x [expr {$step_x * int(ceil([dbu $RING_WIDTH] / double($step_x)))}]
set origin_y [expr {$step_y * int(ceil([dbu $RING_WIDTH] / double($step_y)))}]
set die_width [expr {2 * $origin_x + $block_width}]
set die_height [expr {2 * $origin_y + $block_height}]

# Make the core on whole sites and rows
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_llx [expr {$site_width * int(ceil([dbu $CORE_MARGIN] / double($site_width)))}]
set core_lly [expr {$row_height * int(ceil([dbu $CORE_MARGIN] / double($row_height)))}]
set core_urx [expr {$core_llx + $site_width * (($die_width - 2 * $core_llx) / $site_width)}]
set core_ury [expr {$core_lly + $row_height * (($die_height - 2 * $core_lly) / $row_height)}]
initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $core_llx] [microns $core_lly] [microns $core_urx] [microns $core_ury]]
source $PLATFORM_DIR/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" [microns $die_width] [microns $die_height] \
  [microns $core_llx] [microns $core_lly] [microns $core_urx] [microns $core_ury]]

# Place the block
place_macro -macro_name $BLOCK_INSTANCE -location [list [microns $origin_x] [microns $origin_y]] -orientation R0 -exact
set block_inst [block_instance]
$block_inst setPlacementStatus FIRM
puts [format "floorplan: %s at (%.2f, %.2f), fixed" $BLOCK_INSTANCE [microns $origin_x] [microns $origin_y]]

# Cut the rows around the block and insert taps and end caps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $ENDCAP_CELL_NAME \
  -halo_width_x $BLOCK_HALO -halo_width_y $BLOCK_HALO -row_min_width $MIN_ROW_WIDTH
set block_box [$block_inst getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$block_box xMax] && [$box xMax] > [$block_box xMin] &&
      [$box yMin] < [$block_box yMax] && [$box yMax] > [$block_box yMin]} {
    error "row [$row getName] runs over the block"
  }
}
puts "floorplan: [llength [$block getRows]] rows in the ring"

# Face each port to the block pin of the same name
set placed {}
set pin_count 0
foreach iterm [$block_inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch [block_side $box] {
    west {set location [list 0 $y]}
    east {set location [list [microns $die_width] $y]}
    south {set location [list $x 0]}
    north {set location [list $x [microns $die_height]]}
    default {error "block pin $name lies inside the block"}
  }
  place_pin -pin_name $name -layer [$layer getName] -location $location -force_to_die_boundary
  lappend placed $name
  incr pin_count
}
puts "floorplan: $pin_count ports face their block pins"

# Find the gaps between the block's west and east pins
set ys {}
foreach iterm [$block_inst getITerms] {
  set box [$iterm getBBox]
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [block_side $box] in {west east}} {
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set ys [lsort -integer [concat [list [$block_box yMin] [$block_box yMax]] $ys]]

# Place the chip bus ports, inputs west and outputs east at the same height
set bus_in {}
set bus_out {}
foreach bterm [$block getBTerms] {
  if {[string match "$CHIP_BUS_IN\\\[*" [$bterm getName]]} {
    lappend bus_in [$bterm getName]
  } elseif {[string match "$CHIP_BUS_OUT\\\[*" [$bterm getName]]} {
    lappend bus_out [$bterm getName]
  }
}
set bus_in [lsort -dictionary $bus_in]
set bus_out [lsort -dictionary $bus_out]
if {[llength $bus_in] == 0 || [llength $bus_in] != [llength $bus_out]} {
  error "chip bus ports: [llength $bus_in] inputs and [llength $bus_out] outputs"
}

# Take the gap nearest the block's middle that leaves the clearance on both sides
set span [expr {([llength $bus_in] - 1) * $CHIP_BUS_PITCH}]
set middle [expr {([$block_box yMin] + [$block_box yMax]) / 2}]
set centre {}
foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
  if {[microns [expr {$high - $low}]] < $span + 2 * $CHIP_BUS_CLEARANCE} {
    continue
  }
  set gap_centre [expr {($low + $high) / 2}]
  if {$centre eq {} || abs($gap_centre - $middle) < abs($centre - $middle)} {
    set centre $gap_centre
    set width [expr {$high - $low}]
  }
}
if {$centre eq {}} {
  error "no gap of [expr {$span + 2 * $CHIP_BUS_CLEARANCE}] um between the block's west and east pins"
}
set y [expr {[microns $centre] + $span / 2.0}]
puts [format "floorplan: chip bus at y %.2f to %.2f um, in a gap of %.1f um" [expr {$y - $span}] $y [microns $width]]
foreach input $bus_in output $bus_out {
  place_pin -pin_name $input -layer $CHIP_BUS_PORT_LAYER -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $output -layer $CHIP_BUS_PORT_LAYER -location [list [microns $die_width] $y] \
    -force_to_die_boundary
  lappend placed $input $output
  set y [expr {$y - $CHIP_BUS_PITCH}]
}

# Stop on a port left without a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no block pin to face and no place of its own"
  }
}

report_design_area
save_stage 1_floorplan
