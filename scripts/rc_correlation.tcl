# Routed wire lengths and OpenRCX net capacitance

source [file join [file dirname [info script]] .. flow lib.tcl]

set corner [env_or RC_CORNER nom]
set routed_def [env_or RC_DEF build/route/run5/final.def]
set out_dir [file join [env_or RC_DIR build/rc] $corner]
set min_length [env_or RC_MIN_LENGTH 100.0]
file mkdir $out_dir

# Pick the cell library of the corner
# Pin capacitance follows the timing corner that the flow pairs with each RC corner.
set corner_libs [dict create \
  max [lindex $SLOW_LIB_FILES 0] \
  nom $KIT_LIBS/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  min [lindex [dict get $CORNER_LIB_FILES fast] 0]]
if {![dict exists $corner_libs $corner]} {
  error "rc_correlation: unknown corner '$corner', expected one of [dict keys $corner_libs]"
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner.calibre
foreach path [list $routed_def $rules $SRAM_LEF $SRAM_LIB [dict get $corner_libs $corner]] {
  if {![file readable $path]} {
    error "rc_correlation: cannot read $path"
  }
}

# Read the routed layout
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $SRAM_LEF
read_liberty [dict get $corner_libs $corner]
read_liberty $SRAM_LIB
read_def $routed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "rc_correlation: read $routed_def, corner $corner"

# Look up a pin's capacitance in pF, once per master and pin
# A bus bit (din0[17]) is looked up unescaped, because the escaped form finds no Liberty pin.
set pin_caps [dict create]
proc pin_capacitance {master pin} {
  set key $master/$pin
  if {![dict exists $::pin_caps $key]} {
    set lib_pins [get_lib_pins -quiet */$key]
    if {[llength $lib_pins] == 0} {
      error "rc_correlation: no Liberty pin $key"
    }
    set cap [get_property [lindex $lib_pins 0] capacitance]
    dict set ::pin_caps $key [expr {$cap eq "" ? 0.0 : $cap}]
  }
  return [dict get $::pin_caps $key]
}

# List the routing layers with their pitch and width
set routing_layers {}
set layer_table [open $out_dir/layers.tsv w]
puts $layer_table "layer\tdirection\tpitch\twidth"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
    puts $layer_table [join [list [$layer getName] [string tolower [$layer getDirection]] [$layer getPitch] \
      [$layer getWidth]] \t]
  }
}
close $layer_table

# Measure the routed length of each signal net by layer, and keep its segments
# Every segment counts at its centre line. The router's patches (RECT) are left out, because
# they are about 0.14 um long and the decoder gives their size only by reference.
set decoder [odb::dbWireDecoder]
set segments [open $out_dir/segments.tsv.new w]
puts $segments "net_id\tlayer\tx1\ty1\tx2\ty2\twidth"
set selected {}
set skipped_short 0
set skipped_clock 0
set unknown_opcodes 0
set patches 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set net_id [$net getId]
  set lengths [dict create]
  set layer ""
  set previous {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          dict incr lengths $layer $step
          if {$step > 0} {
            puts $segments "$net_id\t$layer\t[join $previous \t]\t[join $point \t]\t0"
          }
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_RECT {
        incr patches
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM - \
      $odb::dbWireDecoder_RULE {} \
      default {
        incr unknown_opcodes
      }
  }
  set total 0
  foreach {name length} $lengths {
    incr total $length
  }
  if {$total <= $min_length * $dbu} {
    incr skipped_short
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr skipped_clock
  }

  set pins 0.0
  foreach iterm [$net getITerms] {
    set pins [expr {$pins + [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
  }
  lappend selected [list $net $lengths $pins]
}

# Add the power grid's wires, which are neighbours too
# They are numbered below zero to keep them apart from the routed nets, and carry their width,
# where a routed segment's width of 0 stands for the layer's own. The grid's vias are left out.
# Macro obstructions are not written, so a wire beside or over a macro reads as more open than it is.
set grid_boxes 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $routing_layers} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x2 - $x1 >= $y2 - $y1} {
        set y [expr {($y1 + $y2) / 2}]
        puts $segments "[expr {-1 - [$net getId]}]\t$layer\t$x1\t$y\t$x2\t$y\t[expr {$y2 - $y1}]"
      } else {
        set x [expr {($x1 + $x2) / 2}]
        puts $segments "[expr {-1 - [$net getId]}]\t$layer\t$x\t$y1\t$x\t$y2\t[expr {$x2 - $x1}]"
      }
      incr grid_boxes
    }
  }
}
close $segments
file rename -force $out_dir/segments.tsv.new $out_dir/segments.tsv
puts "rc_correlation: wrote the centre lines of every routed net and $grid_boxes power grid wires to $out_dir/segments.tsv"

if {$unknown_opcodes > 0} {
  error "rc_correlation: $unknown_opcodes wire entries of an unknown kind"
}
puts "rc_correlation: [llength $selected] nets over $min_length um ($skipped_clock of them clock nets), $skipped_short shorter, $patches patches left out"
if {[llength $selected] == 0} {
  error "rc_correlation: no routed net over $min_length um in $routed_def"
}

# Extract with the kit's rules of the corner
set start [clock milliseconds]
extract_parasitics -ext_model_file $rules
puts [format "rc_correlation: extraction at %s took %.1f s" $corner [expr {([clock milliseconds] - $start) / 1000.0}]]

# Write one row per net
# Lengths are in um, capacitances in fF. OpenRCX keeps its capacitances in fF.
set table [open $out_dir/nets.tsv.new w]
puts $table [join [concat net net_id use pin_cap_ff rcx_total_ff rcx_coupling_ff [lmap name $routing_layers {format %s_um $name}]] \t]
foreach row $selected {
  lassign $row net lengths pins
  set coupling [$net getTotalCouplingCap]
  set total [expr {[$net getTotalCapacitance] + $coupling}]
  set fields [list [$net getName] [$net getId] [string tolower [$net getSigType]] [format %.4f [expr {$pins * 1000.0}]] \
    [format %.4f $total] [format %.4f $coupling]]
  foreach name $routing_layers {
    lappend fields [format %.3f [expr {([dict exists $lengths $name] ? [dict get $lengths $name] : 0) / double($dbu)}]]
  }
  puts $table [join $fields \t]
}
close $table
file rename -force $out_dir/nets.tsv.new $out_dir/nets.tsv

# Write the extraction as SPEF
# The post-processor checks the table's totals against the D_NET totals of this file.
write_spef $out_dir/rcx.spef
puts "rc_correlation: wrote $out_dir/nets.tsv and $out_dir/rcx.spef"
