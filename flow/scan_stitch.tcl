# Scan chain stitching by location

source [file join [file dirname [info script]] lib.tcl]

load_stage 4_place

set block [ord::get_db_block]

# Follow a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::CLOCK_PATH_CELL_PATTERN $master -> kind]} {
      set input [$inst findITerm [expr {[string match *dlclkp $kind] ? "CLK" : "A"}]]
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a stripe of flops north on its west half and back south on its east half
# Both ends of the chain then lie near the south edge, where its scan ports are.
proc order_stripe {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set ordered {}
  foreach {part direction} [list [lrange $keyed 0 [expr {$half - 1}]] 1 [lrange $keyed $half end] -1] {
    set banded {}
    foreach item $part {
      lassign $item x y inst
      set row [expr {$y / $band}]
      lappend banded [list [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach item [lsort -command compare_band $banded] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc compare_band {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] - [lindex $b 0]}]
  }
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

# Sort the scan flops by clock domain
array set domain_flops {}
set unknown 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![regexp $REGISTER_PATTERN [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set port [clock_port $clock_pin]
  if {$port ni $SCAN_CLOCK_PORTS} {
    puts "no clock port found for [$inst getName]"
    incr unknown
    continue
  }
  lappend domain_flops($port) $inst
}
if {$unknown > 0} {
  error "$unknown scan flops have no traceable clock port"
}

# Take the chain plan of each domain
# The plan fixes which scan ports each domain owns, since the constraints time every port on its chain's clock.
array set chain_count {}
foreach {port count} $SCAN_CHAIN_PLAN {
  set chain_count($port) $count
}
if {[tcl::mathop::+ {*}[dict values $SCAN_CHAIN_PLAN]] != $SCAN_CHAIN_COUNT} {
  error "the chain plan does not use all $SCAN_CHAIN_COUNT scan ports"
}
foreach port [array names domain_flops] {
  if {![info exists chain_count($port)]} {
    error "scan flops on $port, which has no chains in the plan"
  }
  set needed [expr {int(ceil([llength $domain_flops($port)] / double($SCAN_CHAIN_MAX_LENGTH)))}]
  if {$needed > $chain_count($port)} {
    error "$port needs $needed chains of at most $SCAN_CHAIN_MAX_LENGTH flops, but the plan gives $chain_count($port)"
  }
}

# Cut each domain into vertical stripes, one chain each
set band [dbu $SCAN_ORDER_BAND]
set chains {}
foreach {port planned} $SCAN_CHAIN_PLAN {
  set keyed {}
  foreach inst $domain_flops($port) {
    lappend keyed [list [lindex [inst_center $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set count $chain_count($port)
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $sorted $first $last]

    # Shift through falling-edge flops before rising-edge ones
    set falling {}
    set rising {}
    foreach inst $members {
      if {[$inst findITerm CLK_N] ne "NULL"} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set ordered [concat [order_stripe $falling $band] [order_stripe $rising $band]]

    # Keep synchronizer flops off the end of the chain
    # The database escapes the brackets of bus names, and a bracket that the settings list
    # gives a pattern would open a character set, so both are compared as plain brackets.
    set tail [expr {[llength $ordered] - 1}]
    set position $tail
    while {$position >= 0} {
      set name [string map {\\ {}} [[lindex $ordered $position] getName]]
      set first_stage 0
      foreach pattern $SCAN_SYNC_STAGES {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        break
      }
      incr position -1
    }
    if {$position < 0} {
      error "chain on $port holds only synchronizer flops"
    }
    if {$position != $tail} {
      set moved [lindex $ordered $position]
      set ordered [concat [lreplace $ordered $position $position] [list $moved]]
    }
    lappend chains [list $port $ordered]
  }
}

# Number the chains in the order of the plan, west to east within a domain
set keyed {}
foreach chain $chains {
  set sum 0
  foreach inst [lindex $chain 1] {
    incr sum [lindex [inst_center $inst] 0]
  }
  set domain_rank [lsearch -exact [dict keys $SCAN_CHAIN_PLAN] [lindex $chain 0]]
  lappend keyed [list $domain_rank [expr {$sum / [llength [lindex $chain 1]]}] $chain]
}
set chains {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend chains [lindex $item 2]
}

# Wire each chain from its scan input to its scan output
set report [file join $PNR_DIR reports scan_chains.rpt]
file mkdir [file dirname $report]
set handle [open $report w]
set index 0
foreach chain $chains {
  lassign $chain port members
  set scan_in [$block findBTerm "$SCAN_IN_PORT\[$index\]"]
  set scan_out [$block findBTerm "$SCAN_OUT_PORT\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$index"]
    $scan_in connect $previous
  }
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Drop the constant that held the scan output low
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
  $scan_out connect $previous
  puts $handle "chain $index [$scan_in getName] [$scan_out getName] $port [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  puts "chain $index on $port: [llength $members] flops, [$scan_in getName] to [$scan_out getName]"
  incr index
}
close $handle

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match $TIE_CELL_PATTERN [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Move a point out of the macro halos to the nearest edge
proc free_location {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set moves [list \
        [list [expr {$x - [$box xMin] + 1}] [expr {[$box xMin] - 1}] $y] \
        [list [expr {[$box xMax] - $x + 1}] [expr {[$box xMax] + 1}] $y] \
        [list [expr {$y - [$box yMin] + 1}] $x [expr {[$box yMin] - 1}]] \
        [list [expr {[$box yMax] - $y + 1}] $x [expr {[$box yMax] + 1}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Buffer scan enable as a tree by location
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
$scan_enable setDoNotTouch 0
set level 0
while {[llength [$scan_enable getITerms]] > $SCAN_ENABLE_FANOUT} {
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  set groups [expr {int(ceil([llength $loads] / double($SCAN_ENABLE_FANOUT)))}]
  set stripes [expr {max(1, int(ceil(sqrt($groups))))}]
  set per_stripe [expr {int(ceil([llength $loads] / double($stripes)))}]
  set loads [lsort -integer -index 0 $loads]
  set buffer 0
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set column [lsort -integer -index 1 [lrange $loads [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $SCAN_ENABLE_FANOUT} {
      set group [lrange $column $first [expr {$first + $SCAN_ENABLE_FANOUT - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
        lappend pins [lindex $load 2]
      }
      lassign [free_location [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
      set x [microns $x]
      set y [microns $y]
      insert_buffer -buffer_cell $SCAN_ENABLE_BUFFER -load_pins $pins -location [list $x $y] \
        -buffer_name "scan_enable_l${level}_$buffer" -net_name "scan_enable_l${level}_$buffer"
      incr buffer
    }
  }
  puts "scan enable tree level $level: $buffer buffers"
  incr level
}

# Keep the tree from later repairs
foreach net [$block getNets] {
  if {[string match scan_enable_l* [$net getName]] || $net eq $scan_enable} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_l* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

report_design_area
save_stage 5_stitch
write_def [file join $PNR_DIR 5_stitch.def]
write_verilog -remove_cells [list $TAP_CELL_NAME $ENDCAP_CELL_NAME] [file join $PNR_DIR 5_stitch.v]
