# Floorplan of csi_agg

source [file join [file dirname [info script]] lib.tcl]

# Read the kit and the netlist
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_libraries
read_verilog [env_or NETLIST build/synth/$DESIGN_NAME.v]
link_design $DESIGN_NAME
read_sdc $SDC_FILE
set_dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# Sum the netlist's areas
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $MACRO_MASTER} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $SCAN_TWIN_PATTERN [$master getName]]} {
    set twin [$db findMaster [regsub $SCAN_TWIN_PATTERN [$master getName] $SCAN_TWIN_MASTER]]
    if {$twin ne "NULL"} {
      set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}
puts [format "netlist: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]

# Size the core for the starting utilization
# Taps fill a share f of every row that a macro does not cover, so the core A obeys
#   U * A = cells + scan + macros + f * (A - macros)
#   A = (cells + scan + (1 - f) * macros) / (U - f)
set tap_master [$db findMaster $TAP_CELL_NAME]
set tap_share [expr {[microns [$tap_master getWidth]] / (2.0 * $TAP_DISTANCE)}]
set utilization [expr {$CORE_UTILIZATION / 100.0}]
set core_area [expr {($cell_area + $scan_growth + (1.0 - $tap_share) * $macro_area) / ($utilization - $tap_share)}]
foreach lib [$db getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
if {$site eq "NULL"} {
  error "no site $PLACE_SITE in the kit's LEF"
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {$site_width * round(sqrt($CORE_ASPECT_RATIO * $core_area) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# Keep the frozen outline once it is set
if {[llength $CORE_SIZE] == 2} {
  puts [format "core: computed %.2f x %.2f um, frozen outline used" $core_width $core_height]
  lassign $CORE_SIZE core_width core_height
}
puts [format "core: %.2f x %.2f um (%.3f mm2, aspect %.3f, tap share %.4f)" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
  [expr {$core_width / $core_height}] $tap_share]

# Make the die and rows
set margin_x [expr {$site_width * ceil($CORE_MARGIN / $site_width)}]
set margin_y [expr {$row_height * ceil($CORE_MARGIN / $row_height)}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $PLATFORM_DIR/make_tracks.tcl

# Place the pool macros in two columns
set named {}
foreach inst [macro_instances] {
  lappend named [list [$inst getName] $inst]
}
set macros {}
foreach item [lsort -dictionary -index 0 $named] {
  lappend macros [lindex $item 1]
}
if {[llength $macros] != 8} {
  error "expected 8 instances of $MACRO_MASTER, found [llength $macros]"
}
set macro_master [$db findMaster $MACRO_MASTER]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]

# Share the spare width between the strips and the spare height between the channels
set spare_x [expr {$core_width - 2 * $macro_width - $MACRO_COLUMN_CHANNEL}]
lassign $MACRO_STRIP_RATIO west_weight east_weight
set west_strip [expr {$spare_x * $west_weight / double($west_weight + $east_weight)}]
set column_x [list \
  [expr {$site_width * round(($core_llx + $west_strip) / $site_width)}] \
  [expr {$site_width * round(($core_llx + $west_strip + $macro_width + $MACRO_COLUMN_CHANNEL) / $site_width)}]]
set gap_sum [tcl::mathop::+ {*}$MACRO_ROW_GAPS]
set spare_y [expr {$core_height - 4 * $macro_height}]
if {$spare_y < $gap_sum / 2.0 || $spare_x < 0} {
  error "core too small for the macro columns: spare x $spare_x um, spare y $spare_y um"
}
set gap_scale [expr {$spare_y / double($gap_sum)}]

# Snap each top edge to 0.8 um above a 6.9 um line, as the sky130 SRAM notes ask
set row_y {}
set bottom $core_lly
for {set row 0} {$row < 4} {incr row} {
  set bottom [expr {$bottom + [lindex $MACRO_ROW_GAPS $row] * $gap_scale}]
  set top [expr {$bottom + $macro_height}]
  set top [expr {$MACRO_TOP_EDGE_GRID * round(($top - $MACRO_TOP_EDGE_OFFSET) / $MACRO_TOP_EDGE_GRID) + $MACRO_TOP_EDGE_OFFSET}]
  lappend row_y [expr {$top - $macro_height}]
  set bottom $top
}

set index 0
foreach column {0 1} {
  for {set row 0} {$row < 4} {incr row} {
    set inst [lindex $macros $index]
    set x [lindex $column_x $column]
    set y [lindex $row_y $row]
    set orientation [lindex $MACRO_ORIENTATIONS $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %s column %d row %d at (%.2f, %.2f) %s" [$inst getName] $column $row $x $y $orientation]
    incr index
  }
}

# Keep the halos free of cells
lassign $MACRO_PLACE_HALO halo_x halo_y
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box yMin]] - $halo_y}] \
    [expr {[microns [$box xMax]] + $halo_x}] [expr {[microns [$box yMax]] + $halo_y}]]
}

# Keep logic out of the write channels and thin it in the read channels
# The placer packs the channels between the macros otherwise, and global routing then
# overflows at their mouths. Soft blockages still let buffers and repair cells in.
set edges [list $core_lly]
foreach y $row_y {
  lappend edges $y [expr {$y + $macro_height}]
}
lappend edges $core_ury
foreach x $column_x {
  set x1 $x
  set x2 [expr {$x + $macro_width}]
  for {set gap 0} {$gap < 5} {incr gap} {
    set y1 [expr {[lindex $edges [expr {2 * $gap}]] + ($gap > 0 ? $halo_y : 0)}]
    set y2 [expr {[lindex $edges [expr {2 * $gap + 1}]] - ($gap < 4 ? $halo_y : 0)}]
    if {$y2 - $y1 < 1.0} {
      continue
    }
    if {$gap == 1 || $gap == 3} {
      create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    } else {
      create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $READ_CHANNEL_MAX_DENSITY
    }
  }
}

# Thin the top of the centre channel beside the north-east macro
# The channel's traffic turns east into the top read channel there, and the router
# stalled on shorts at that corner. The thinned area takes in both macros' halo strips,
# since cells packed the strip beside the north-east macro and overflowed it by a track.
set corner_x1 [expr {[lindex $column_x 0] + $macro_width}]
set corner_x2 [lindex $column_x 1]
set corner_y1 [expr {[lindex $row_y 3] + $macro_height - 60.0}]
create_blockage -region [list $corner_x1 $corner_y1 $corner_x2 $core_ury] -max_density $READ_CHANNEL_MAX_DENSITY

# Fence each macro's read registers beside its dout1 pins
# Left free, the placer spreads them up to 2 mm from their macro, which lengthens the
# half-period read path and the clock leaf that the macro shares with them.
foreach inst $macros {
  set registers {}
  set pin_xs {}
  set pin_ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout1* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_xs [$pin_box xMin] [$pin_box xMax]
    lappend pin_ys [$pin_box yMin]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [regexp $REGISTER_PATTERN [[$load_inst getMaster] getName]]} {
        lappend registers $load_inst
      }
    }
  }
  if {[llength $registers] == 0} {
    puts "warning: no read registers found at [$inst getName]"
    continue
  }
  set box [$inst getBBox]
  set depth [dbu $READ_REGISTER_DEPTH]
  if {[tcl::mathfunc::min {*}$pin_ys] < ([$box yMin] + [$box yMax]) / 2} {
    set y2 [expr {[$box yMin] - [dbu $halo_y]}]
    set y1 [expr {$y2 - $depth}]
  } else {
    set y1 [expr {[$box yMax] + [dbu $halo_y]}]
    set y2 [expr {$y1 + $depth}]
  }
  set region [odb::dbRegion_create $block "$READ_GROUP_PREFIX[$inst getName]"]
  odb::dbBox_create $region [tcl::mathfunc::min {*}$pin_xs] $y1 [tcl::mathfunc::max {*}$pin_xs] $y2
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region "$READ_GROUP_PREFIX[$inst getName]"]
  foreach register $registers {
    $group addInst $register
  }
  puts "fenced [llength $registers] read registers of [$inst getName]"
}

# Insert taps and end caps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $ENDCAP_CELL_NAME \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $MIN_ROW_WIDTH

# Place the lane pins in lane order, lane 0 at the north
set pin_pitch 2.72
set lane_band [expr {$core_height / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names [list "lane_valid\[$lane\]"]
  for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend names "lane_data\[[expr {16 * $lane + $bit}]\]"
  }
  set center [expr {$core_ury - ($lane + 0.5) * $lane_band}]
  set y [expr {$center + ([llength $names] - 1) * $pin_pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $IO_PLACER_H -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
}

# Place the receive clock and reset between receivers 1 and 2
set middle [expr {($core_lly + $core_ury) / 2.0}]
place_pin -pin_name clk_rx -layer $IO_PLACER_H -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name rst_rx_n -layer $IO_PLACER_H -location [list 0 [expr {$middle - 4 * $pin_pitch}]] -force_to_die_boundary

# Bring the core clock in below the center channel, where its trunk runs north
set center_x [expr {[lindex $column_x 1] - $MACRO_COLUMN_CHANNEL / 2.0}]
set south_pitch 4.6
set x [expr {$center_x - 2 * $south_pitch}]
foreach name {scan_mode scan_en clk_core rst_core_n} {
  place_pin -pin_name $name -layer $IO_PLACER_V -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 2 * $south_pitch}]
}

# Pair each scan input with its output, spread along the south edge
set chain_spacing [expr {($core_width - 2 * $IO_PIN_CORNER_AVOIDANCE) / double($SCAN_CHAIN_COUNT)}]
for {set chain 0} {$chain < $SCAN_CHAIN_COUNT} {incr chain} {
  set x [expr {$core_llx + $IO_PIN_CORNER_AVOIDANCE + ($chain + 0.5) * $chain_spacing}]
  if {abs($x - $center_x) < 10 * $south_pitch} {
    set x [expr {$center_x + ($x < $center_x ? -10 : 10) * $south_pitch}]
  }
  place_pin -pin_name "$SCAN_IN_PORT\[$chain\]" -layer $IO_PLACER_V -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "$SCAN_OUT_PORT\[$chain\]" -layer $IO_PLACER_V -location [list [expr {$x + $south_pitch}] 0] -force_to_die_boundary
}

# Place the link ports on the east edge, and the register port in one band above the center channel
# Spread along the north edge, the register port drew the register file's read data
# registers along a millimetre of it, and their clock gate then needed four tree levels.
set_io_pin_constraint -pin_names [get_ports {usb_*}] -region right:*
set band_x1 [expr {$center_x - $REGISTER_PIN_BAND / 2.0}]
set band_x2 [expr {$center_x + $REGISTER_PIN_BAND / 2.0}]
set_io_pin_constraint -pin_names [get_ports {reg_* clk_reg rst_reg_n}] -region top:$band_x1-$band_x2
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance $IO_PIN_CORNER_AVOIDANCE

report_design_area
save_stage 1_floorplan
