# Abstract LEF of the block

# Write the abstract with every used layer blocked
set raw_lef [file join $work_dir $DESIGN_NAME.raw.lef]
write_abstract_lef -bloat_occupied_layers $raw_lef

# Collect the grid's met5 straps
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set straps {}
foreach net_name [list $VDD_NET $VSS_NET] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "views: no net $net_name in the layout"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $PDN_UPPER_STRAP_LAYER} {
        continue
      }
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
}
if {[llength $straps] == 0} {
  error "views: the layout has no $PDN_UPPER_STRAP_LAYER strap of $VDD_NET or $VSS_NET"
}
puts "views: [llength $straps] $PDN_UPPER_STRAP_LAYER straps of the grid found in the layout"

# Block met5 on the straps only
# The writer blocks met5 over the whole die. Its rectangle is replaced by the straps, which
# are also the VDD and VSS pin shapes, so the chip can route over the rest of the block. The
# straps are not widened by the met5 spacing. The chip's router keeps that spacing from an
# obstruction anyway, and a widened one would reach past each strap end into the room that
# the chip's grid needs to join the strap.
set kept {}
set in_obs 0
set skip_layer 0
set dropped 0
set obs_count 0
set pin {}
set layer {}
set supply_met5 [dict create $VDD_NET 0 $VSS_NET 0]
set antenna_pins [dict create]
foreach line [read_lines $raw_lef] {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  if {$first eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {$first eq "OBS"} {
    set in_obs 1
    incr obs_count
  } elseif {$in_obs && $first eq "END"} {
    lappend kept "    LAYER $PDN_UPPER_STRAP_LAYER ;" {*}$straps
    set in_obs 0
    set skip_layer 0
  } elseif {$pin ne "" && $first eq "END" && [lindex $words 1] eq $pin} {
    set pin {}
  } elseif {$first eq "LAYER"} {
    set layer [lindex $words 1]
    set skip_layer [expr {$in_obs && $layer eq $PDN_UPPER_STRAP_LAYER}]
  } elseif {$first eq "RECT" && $layer eq $PDN_UPPER_STRAP_LAYER && [dict exists $supply_met5 $pin]} {
    dict incr supply_met5 $pin
  } elseif {$first in {ANTENNAGATEAREA ANTENNADIFFAREA} && $pin ne ""} {
    dict set antenna_pins $pin 1
  }
  if {$in_obs && $skip_layer} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$obs_count != 1} {
  error "views: $obs_count OBS sections in $raw_lef, expected one"
}
dict for {net count} $supply_met5 {
  if {$count == 0} {
    error "views: the abstract has no met5 pin shape of $net"
  }
  puts "views: $net has $count met5 pin shapes in the abstract"
}
puts "views: $dropped lines of whole-die met5 obstruction replaced by [llength $straps] strap rectangles"
puts "views: [dict size $antenna_pins] pins carry gate or diffusion areas"

# Write the abstract
set lef_file [file join $views_dir $DESIGN_NAME.lef]
write_lines $lef_file $kept
file delete $raw_lef
report_written $lef_file
