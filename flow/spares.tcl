# Spare cells

source [file join [file dirname [info script]] lib.tcl]

set_thread_count [env_or NUM_CORES 4]
read_libraries
read_db [file join $PNR_DIR 5_stitch.odb]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the macro columns and the north band
# A macro that overlaps the column to its west in x joins it.
lassign $MACRO_PLACE_HALO halo_x halo_y
set boxes {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box xMax] [$box yMax]]
}
set columns {}
set macro_top 0
foreach box [lsort -integer -index 0 $boxes] {
  lassign $box x1 x2 y2
  if {[llength $columns] > 0 && $x1 < [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $x2)}]
  } else {
    lappend columns [list $x1 $x2]
  }
  set macro_top [expr {max($macro_top, $y2)}]
}
set edges {}
foreach column $columns {
  lassign $column x1 x2
  lappend edges [expr {$x1 - [dbu $halo_x]}] [expr {$x2 + [dbu $halo_x]}]
}
set needed [expr {[llength $SPARE_COLUMN_REGIONS] - 1}]
if {[llength $edges] < $needed} {
  error "spares: SPARE_COLUMN_REGIONS needs $needed column edges, the [llength $columns] macro columns give [llength $edges]"
}
set bounds [lrange $edges 0 [expr {$needed - 1}]]
set north_edge [expr {$macro_top + [dbu $halo_y]}]
puts "spares: [llength $columns] macro columns, regions [join $SPARE_COLUMN_REGIONS {, }] and north band '$SPARE_NORTH_REGION'"

proc region_of {x y} {
  if {$::SPARE_NORTH_REGION ne "" && $y >= $::north_edge} {
    return $::SPARE_NORTH_REGION
  }
  foreach region $::SPARE_COLUMN_REGIONS edge $::bounds {
    if {$edge eq "" || $x < $edge} {
      return $region
    }
  }
}

# Move a cluster point away from its region's edges
# A cluster spreads over 30 um of row and legalization moves its cells a little further,
# so the point keeps 25 um from a column edge and 10 um from the north band's edge.
proc keep_inside {x y} {
  set region [region_of $x $y]
  set edges [concat [list [$::core xMin]] $::bounds [list [$::core xMax]]]
  set index [lsearch $::SPARE_COLUMN_REGIONS $region]
  set margin [dbu 25.0]
  set moved_x $x
  if {$index >= 0} {
    set left [lindex $edges $index]
    set right [lindex $edges [expr {$index + 1}]]
    set moved_x [expr {min(max($x, $left + $margin), $right - $margin)}]
  }
  set moved_y $y
  if {$index < 0} {
    set moved_y [expr {max($y, $::north_edge + [dbu 10.0])}]
  } elseif {$::SPARE_NORTH_REGION ne "" && $y > $::north_edge - [dbu 10.0]} {
    set moved_y [expr {$::north_edge - [dbu 10.0]}]
  }
  if {[region_of $moved_x $moved_y] eq $region && [is_clear $moved_x $moved_y]} {
    return [list $region $moved_x $moved_y]
  }
  if {[region_of $moved_x $y] eq $region && [is_clear $moved_x $y]} {
    return [list $region $moved_x $y]
  }
  return [list $region $x $y]
}

# Collect the obstacles that a cluster must stay clear of
set obstacles {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tell whether a point is clear of every obstacle
proc is_clear {x y} {
  set margin [dbu 5.0]
  if {$x < [$::core xMin] + $margin || $x > [$::core xMax] - $margin || $y < [$::core yMin] + $margin || $y > [$::core yMax] - $margin} {
    return 0
  }
  foreach obstacle $::obstacles {
    lassign $obstacle x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return 0
    }
  }
  return 1
}

# Put one cluster at each point of the lattice that has free room nearby
# The lattice takes every other point of a square grid, like the black squares of a
# chessboard, so each cluster's reach covers a diamond and the diamonds tile the core.
# Repair, the clock tree and the port buffers add cells after this stage, also where the
# placement left none, so every lattice point gets a cluster at the free point nearest it.
set pitch [dbu $SPARE_PITCH]
set step [dbu 2.5]
set clusters {}
set columns [expr {([$core xMax] - [$core xMin]) / $pitch + 1}]
set rows [expr {([$core yMax] - [$core yMin]) / $pitch + 1}]
for {set row 0} {$row <= $rows} {incr row} {
  for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
    set centre_x [expr {[$core xMin] + $column * $pitch}]
    set centre_y [expr {[$core yMin] + $row * $pitch}]
    set found {}
    for {set ring 0} {$ring <= $pitch / $step && $found eq {}} {incr ring} {
      for {set dx [expr {-$ring}]} {$dx <= $ring && $found eq {}} {incr dx} {
        foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
          set x [expr {$centre_x + $dx * $step}]
          set y [expr {$centre_y + $dy * $step}]
          if {[is_clear $x $y]} {
            set found [list $x $y]
            break
          }
        }
      }
    }
    if {$found ne {}} {
      lappend clusters [keep_inside {*}$found]
    }
  }
}

# Add clusters where the lattice left free room uncovered
# Points moved clear of the macros, or inward from a region's edge, leave holes. Every
# free point of a 25 um grid must lie within the lattice pitch of some cluster.
set cover $pitch
set free_points {}
for {set y [expr {[$core yMin] + [dbu 12.5]}]} {$y < [$core yMax]} {incr y [dbu 25.0]} {
  for {set x [expr {[$core xMin] + [dbu 12.5]}]} {$x < [$core xMax]} {incr x [dbu 25.0]} {
    if {[is_clear $x $y]} {
      lappend free_points [list $x $y]
    }
  }
}
proc covered {x y clusters cover} {
  foreach cluster $clusters {
    if {abs([lindex $cluster 1] - $x) + abs([lindex $cluster 2] - $y) <= $cover} {
      return 1
    }
  }
  return 0
}
set lattice_count [llength $clusters]
foreach point $free_points {
  lassign $point x y
  if {[covered $x $y $clusters $cover]} {
    continue
  }
  set hole {}
  foreach other $free_points {
    lassign $other other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) <= $cover && ![covered $other_x $other_y $clusters $cover]} {
      lappend hole $other
    }
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap other $hole {lindex $other 0}]] / [llength $hole]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap other $hole {lindex $other 1}]] / [llength $hole]}]
  set nearest [lindex [lsort -integer -index 0 [lmap other $hole {
    list [expr {abs([lindex $other 0] - $centre_x) + abs([lindex $other 1] - $centre_y)}] {*}$other}]] 0]
  lappend clusters [keep_inside {*}[lrange $nearest 1 2]]
}
puts "spares: [llength $clusters] clusters, [expr {[llength $clusters] - $lattice_count}] of them in holes of the lattice"

# Create each cluster's cells in rows from its point
# Every input is held by the cluster's own tie cell, active-low sets and resets high, and
# the outputs stay open. Cells and tie nets are held from repair.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_length [dbu 30.0]
array set region_count {}
set created 0
set area 0.0
foreach cluster [lsort -index 0 $clusters] {
  lassign $cluster region x y
  if {![info exists region_count($region)]} {
    set region_count($region) 0
  }
  set name [format "%s_%s_%02d" $SPARE_PREFIX $region $region_count($region)]
  incr region_count($region)
  set cells {}
  foreach {kind master count} $SPARE_CELLS {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${name}_${kind}_$index $master]
    }
  }
  lappend cells [list ${name}_hold $SPARE_HOLD_CELL]
  set x0 [expr {$x - $row_length / 2}]
  set cursor $x0
  set line_y [expr {$y - $row_height}]
  foreach cell $cells {
    lassign $cell inst_name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    if {$cursor + [$master getWidth] > $x0 + $row_length} {
      set cursor $x0
      incr line_y $row_height
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setLocation [expr {$cursor - ($cursor - [$core xMin]) % $site_width}] $line_y
    $inst setPlacementStatus PLACED
    incr cursor [expr {[$master getWidth] + 2 * $site_width}]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr created
  }
  set hold [$block findInst ${name}_hold]
  foreach {level pin} {low LO high HI} {
    set net [odb::dbNet_create $block ${name}_$level]
    [$hold findITerm $pin] connect $net
    set tie_net($level) $net
  }
  foreach cell [lrange $cells 0 end-1] {
    set inst [$block findInst [lindex $cell 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
        continue
      }
      set level [expr {[[$iterm getMTerm] getName] in $SPARE_HIGH_PINS ? "high" : "low"}]
      $iterm connect $tie_net($level)
    }
  }
  foreach cell $cells {
    [$block findInst [lindex $cell 0]] setDoNotTouch 1
  }
  foreach level {low high} {
    $tie_net($level) setDoNotTouch 1
  }
  puts [format "spares: %s in %s at (%.0f, %.0f), %d cells" $name $region [microns $x] [microns $y] [llength $cells]]
}
add_global_connection -net $VDD_NET -pin_pattern $PDN_POWER_PINS -power
add_global_connection -net $VSS_NET -pin_pattern $PDN_GROUND_PINS -ground
global_connect

# Report the clusters by region
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && ![string match ${SPARE_PREFIX}_* [$inst getName]]} {
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
foreach region [concat $SPARE_COLUMN_REGIONS $SPARE_NORTH_REGION] {
  puts [format "spares: region %s, %d clusters" $region [expr {[info exists region_count($region)] ? $region_count($region) : 0}]]
}
puts [format "spares: %d clusters, %d cells, %.0f um2, %.2f%% of the %.0f um2 of other cells" [llength $clusters] $created \
  $area [expr {100.0 * $area / $logic_area}] $logic_area]

save_stage 5_spares
write_def [file join $PNR_DIR 5_spares.def]
