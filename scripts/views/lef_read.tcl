# Abstract read-back

source [file join [file dirname [info script]] .. .. flow lib.tcl]

set lef_file $::env(CHECK_LEF)
set table [env_or CHECK_TABLE build/views_check/lef.tsv]

# Read the abstract into an empty database
read_lef $TECH_LEF
read_lef $lef_file
set master {}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $DESIGN_NAME]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "lef_read: no macro $DESIGN_NAME in $lef_file"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc box_fields {box} {
  return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# List the outline, pins and obstructions
file mkdir [file dirname $table]
set handle [open $table w]
lassign [$master getOrigin] origin_x origin_y
puts $handle [join [list size [um [$master getWidth]] [um [$master getHeight]] [um $origin_x] [um $origin_y] [$master getType]] \t]
set shapes 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      puts $handle [join [concat pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [box_fields $box]] \t]
      incr shapes
    }
  }
}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL"} {
    continue
  }
  puts $handle [join [concat obs [box_fields $box]] \t]
}

# List the antenna figures of each pin
# Only some readers give a pin's areas as Tcl lists, so the figures are listed on request
# and a reader that cannot give them stops the run.
set figures 0
if {[env_or CHECK_ANTENNA 0]} {
  foreach mterm [$master getMTerms] {
    set areas {}
    if {[$mterm hasDefaultAntennaModel]} {
      if {[catch {[$mterm getDefaultAntennaModel] getGateArea} gate_areas]} {
        error "lef_read: this reader gives no gate areas: $gate_areas"
      }
      foreach entry $gate_areas {
        lappend areas gate default {*}$entry
      }
    }
    if {[catch {$mterm getDiffArea} diff_areas]} {
      error "lef_read: this reader gives no diffusion areas: $diff_areas"
    }
    foreach entry $diff_areas {
      lappend areas diff - {*}$entry
    }
    foreach {kind model area layer} $areas {
      set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
      puts $handle [join [list antenna [$mterm getName] $kind $model $layer_name [format %.6f $area]] \t]
      incr figures
    }
  }
}
close $handle
set listed "$shapes shapes"
if {[env_or CHECK_ANTENNA 0]} {
  append listed " and $figures antenna figures"
}
puts "lef_read: [llength [$master getMTerms]] pins with $listed of $DESIGN_NAME written to $table"
