# Global placement

source [file join [file dirname [info script]] lib.tcl]

set_thread_count [env_or NUM_CORES 4]
read_libraries
read_db [file join $PNR_DIR 3_pdn.odb]
set block [ord::get_db_block]

# Stop on constraints that name nothing
# The timer only warns about an object that is not found, or an exception whose
# list is empty, so every warning while the constraints are read is made fatal.
tee -variable sdc_log [list read_sdc $SDC_FILE]
set sdc_warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
if {$sdc_warnings > 0} {
  error "constraints: $sdc_warnings warnings while reading $SDC_FILE"
}
set_layer_parasitics
set_dont_use_cells
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Stop on unconstrained endpoints and other timing set-up faults
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $setup_log] ne ""} {
  error "check_setup found faults in the timing set-up"
}

# Stop on an illegal macro
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros [macro_instances]
lassign $MACRO_PLACE_HALO halo_x halo_y
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    error "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + [dbu $halo_x] && [$other_box xMin] < [$box xMax] + [dbu $halo_x] &&
        [$box yMin] < [$other_box yMax] + [dbu $halo_y] && [$other_box yMin] < [$box yMax] + [dbu $halo_y]} {
      error "macro $name overlaps the halo of [$other getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# Stop on an unconnected supply pin
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are unconnected"
}
foreach net [list $VDD_NET $VSS_NET] {
  tee -variable grid_log [list check_power_grid -net $net]
  if {[regexp {\[(WARNING|ERROR) PSM-} $grid_log]} {
    error "power grid of $net is not connected"
  }
}

# Leave scan enable to the stitching step, which buffers it by location
[[$block findBTerm $SCAN_ENABLE_PORT] getNet] setDoNotTouch 1

# Place the cells for timing and routability
set start [clock seconds]
set timing_options {}
if {$GPL_TIMING_DRIVEN} {
  lappend timing_options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend timing_options -routability_driven
}
global_placement {*}$timing_options -density [env_or PLACE_DENSITY $PLACE_DENSITY]
puts "global placement: [expr {[clock seconds] - $start}] s"

# Find the nearest square of a size that is clear of obstacles and inside the core
proc free_square {x y side obstacles} {
  set core [[ord::get_db_block] getCoreArea]
  set step [dbu 10.0]
  set best {}
  for {set dx [expr {-60 * $step}]} {$dx <= 60 * $step} {incr dx $step} {
    for {set dy [expr {-60 * $step}]} {$dy <= 60 * $step} {incr dy $step} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$best ne {} && $distance >= [lindex $best 0]} {
        continue
      }
      set x1 [expr {$x - $side / 2 + $dx}]
      set y1 [expr {$y - $side / 2 + $dy}]
      if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x1 + $side > [$core xMax] || $y1 + $side > [$core yMax]} {
        continue
      }
      set clear 1
      foreach obstacle $obstacles {
        lassign $obstacle ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $x1 + $side > $ox1 && $y1 < $oy2 && $y1 + $side > $oy1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $distance $x1 $y1]
      }
    }
  }
  return [lrange $best 1 2]
}

# Fence each wide clock gate of the core clock with its registers, then place again
# The tree builder needs two to four levels below a gate whose registers spread over a
# millimetre, and pads every other branch to match. In a square beside their centroid,
# the gate drives them through one leaf. A span of 0 fences nothing.
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [dbu [expr {$halo_x + $CLOCK_GATE_FENCE_CLEARANCE}]]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set margin [dbu $CLOCK_GATE_FENCE_CLEARANCE]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set fenced 0
set fence_span [env_or CLOCK_GATE_FENCE_SPAN $CLOCK_GATE_FENCE_SPAN]
foreach gate [$block getInsts] {
  if {$fence_span <= 0 || ![string match $SCAN_CLOCK_GATE_PATTERN [[$gate getMaster] getName]]} {
    continue
  }
  set clock_pin [get_pins [string map {[ \\[ ] \\]} "[$gate getName]/CLK"]]
  if {$CORE_CLOCK ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
    continue
  }
  set members [list $gate]
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend members [$iterm getInst]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    continue
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span <= [dbu $fence_span]} {
    continue
  }
  set area 0.0
  foreach inst $members {
    if {[$inst getGroup] ne "NULL"} {
      set area -1
      break
    }
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  if {$area < 0} {
    puts "fence: [$gate getName] has registers in another group, left free"
    continue
  }
  set side [dbu [expr {sqrt($area / $CLOCK_GATE_FENCE_DENSITY)}]]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set corner [free_square $x $y $side $obstacles]
  if {$corner eq {}} {
    error "fence: no free square near [$gate getName]"
  }
  lassign $corner x1 y1
  set name "$CLOCK_GATE_FENCE_PREFIX[$gate getName]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 [expr {$x1 + $side}] [expr {$y1 + $side}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set margin [dbu $CLOCK_GATE_FENCE_CLEARANCE]
  lappend obstacles [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x1 + $side + $margin}] [expr {$y1 + $side + $margin}]]
  incr fenced
  puts [format "fence: %s, %d registers over %.0f um, in %.0f um at (%.0f, %.0f)" [$gate getName] \
    [llength $xs] [microns $span] [microns $side] [microns [expr {$x1 + $side / 2}]] [microns [expr {$y1 + $side / 2}]]]
}
puts "fenced $fenced clock gates"
if {$fenced > 0} {
  set start [clock seconds]
  global_placement {*}$timing_options -density [env_or PLACE_DENSITY $PLACE_DENSITY]
  puts "global placement with the gate fences: [expr {[clock seconds] - $start}] s"
}

# Split {x y iterm} items by place until each group spans at most the given size and count
proc split_by_span {items span count} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || (max($width, $height) <= $span && [llength $items] <= $count)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 $half-1] $span $count] [split_by_span [lrange $sorted $half end] $span $count]]
}

# Clone each wide clock gate of the core clock
# A gate whose registers spread over a millimetre needs two to four tree levels below
# it, and the tree builder pads every other branch to match. Each copy drives one
# cluster of registers from the cluster's centre, with the original's enable and test
# enable, so the gate becomes a leaf driver.
set clone_span [env_or CLOCK_GATE_CLONE_SPAN $CLOCK_GATE_CLONE_SPAN]
set gates {}
foreach gate [$block getInsts] {
  if {$clone_span > 0 && [string match $SCAN_CLOCK_GATE_PATTERN [[$gate getMaster] getName]]} {
    set clock_pin [get_pins [string map {[ \\[ ] \\]} "[$gate getName]/CLK"]]
    if {$CORE_CLOCK in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
      lappend gates $gate
    }
  }
}
set cloned 0
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $items] < 2} {
    continue
  }
  set master [$gate getMaster]
  set groups [split_by_span $items [dbu $clone_span] [env_or CLOCK_GATE_CLONE_MAX_SINKS $CLOCK_GATE_CLONE_MAX_SINKS]]
  if {[llength $groups] < 2} {
    continue
  }
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set name "[$gate getName]$CLOCK_GATE_CLONE_SUFFIX$index"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK GATE SCE} {
        set source [[$gate findITerm $pin] getNet]
        set held [$source isDoNotTouch]
        $source setDoNotTouch 0
        [$copy findITerm $pin] connect $source
        $source setDoNotTouch $held
      }
      set net [odb::dbNet_create $block "${name}_clock"]
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr cloned
  puts [format "clone: %s, %d registers in %d clusters" [$gate getName] [llength $items] [llength $groups]]
}
add_global_connection -net $VDD_NET -pin_pattern $PDN_POWER_PINS -power
add_global_connection -net $VSS_NET -pin_pattern $PDN_GROUND_PINS -ground
global_connect
puts "cloned $cloned of [llength $gates] core clock gates into $copies copies"

# Check that everything is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced instances are unplaced after global placement"
}

estimate_parasitics -placement
report_setup 4_place
report_design_area
save_stage 4_place
write_def [file join $PNR_DIR 4_place.def]
