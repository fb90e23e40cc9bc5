# Size up the drivers left over their limits

# List the pins over a slew or load limit on the extracted routes
set upsize_report [file join $PNR_DIR reports ${eco_name}_upsize.rpt]
with_case_ports_free {report_check_types -max_slew -max_capacitance -violators > $upsize_report}
set handle [open $upsize_report]
set pins {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend pins $pin
  }
}
close $handle
puts "eco upsize: [llength $pins] pins over a limit"

# Find each net's driver
# Buffering these nets again in the crowded strips only made new long nets, so the
# drivers grow in place.
set drivers {}
set driver_nets {}
foreach pin $pins {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    error "eco upsize: no net on $pin"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
    dict lappend driver_nets [get_full_name $cell] $net
  }
}

# Swap each driver for the largest usable cell of its family
set dont_use {}
set handle [open [env_or DONT_USE_FILE $TECH_DIR/dont_use.txt]]
foreach word [split [read $handle]] {
  if {$word ne ""} {
    dict set dont_use $word 1
  }
}
close $handle
set resized 0
set rerouted 0
dict for {name cell} $drivers {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
    continue
  }
  set best $master
  set best_size $size
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" $candidate_name -> candidate_size] &&
          $candidate_size > $best_size && ![dict exists $dont_use $candidate_name]} {
        set best $candidate_name
        set best_size $candidate_size
      }
    }
  }
  if {$best ne $master} {
    replace_cell $cell $best
    puts "eco upsize: $name $master to $best"
    incr resized
    continue
  }

  # Route again a net whose driver can't grow
  # Its wire took a detour through a crowded strip, and a fresh route may find a shorter way.
  foreach net [dict get $driver_nets $name] {
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      puts "eco upsize: [get_full_name $net] routed again, its driver $name is $master"
      incr rerouted
    }
  }
}
puts "eco upsize: $resized drivers resized, $rerouted nets routed again"

# Split each clock leaf whose sinks are over the clock pin slew limit
# A leaf, a buffer or a clock gate, already drives with its family's largest cell. A copy
# of it on the same inputs takes the half of the sinks farther from it, so no level is
# added to the tree. A leaf behind a pad of its own gets a copy of the pad too, because a
# copy that shared a clkbuf_1 pad with its leaf put both 189 ps behind their tap (run 28).
# The copy's net is named after the leaf's net, because sign-off found no parasitics
# for a net that shared its name with an instance.
set split 0
foreach net [clock_leaves_over_limit] {
  set leaf_net [sta::sta_to_db_net $net]
  set leaf ""
  set sinks {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
      set output [[$iterm getMTerm] getName]
    } else {
      lappend sinks [list [pin_x [$iterm getInst] [[$iterm getMTerm] getName]] [pin_y [$iterm getInst] [[$iterm getMTerm] getName]] $iterm]
    }
  }
  if {$leaf eq "" || [llength $sinks] < 2} {
    error "eco upsize: clock net [$leaf_net getName] has no leaf buffer to copy"
  }
  set leaf_x [pin_x $leaf $output]
  set far {}
  foreach item $sinks {
    lassign $item x y iterm
    lappend far [list [expr {abs($x - $leaf_x)}] $x $y $iterm]
  }
  set far [lrange [lsort -real -decreasing -index 0 $far] 0 [expr {[llength $far] / 2 - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / [llength $far]}]
  # Number a second split of the same leaf, since a name can be taken only once
  set suffix _split
  for {set index 2} {[[ord::get_db_block] findInst "[$leaf getName]$suffix"] ne "NULL" ||
      [[ord::get_db_block] findNet "[$leaf_net getName]$suffix"] ne "NULL"} {incr index} {
    set suffix _split$index
  }
  set name "[$leaf getName]$suffix"
  set copy [odb::dbInst_create [ord::get_db_block] [$leaf getMaster] $name]
  $copy setLocation [dbu $x] [dbu $y]
  $copy setPlacementStatus PLACED
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [$iterm getNet]
      set held [$source isDoNotTouch]
      $source setDoNotTouch 0
      [$copy findITerm [[$iterm getMTerm] getName]] connect $source
      $source setDoNotTouch $held
    }
  }
  # Copy the leaf's own pad and hang the copy behind it
  # A clock gate takes its clock on CLK, a buffer on A
  set pad_note ""
  set input [$copy findITerm CLK]
  if {$input eq "NULL"} {
    set input [$copy findITerm A]
  }
  set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 3} {
    set pad ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match $::CLOCK_TREE_LEAF_PAD_PATTERN [[$iterm getInst] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad ne ""} {
      # Place the pad copy beside the leaf copy, so that the tap drives the long wire
      set pad_copy [odb::dbInst_create [ord::get_db_block] [$pad getMaster] "[$pad getName]$suffix"]
      $pad_copy setLocation [dbu $x] [dbu $y]
      $pad_copy setPlacementStatus PLACED
      [$pad_copy findITerm A] connect [[$pad findITerm A] getNet]
      set pad_net [odb::dbNet_create [ord::get_db_block] "[$input_net getName]$suffix"]
      $pad_net setSigType CLOCK
      [$pad_copy findITerm X] connect $pad_net
      $input disconnect
      $input connect $pad_net
      set wire [$input_net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set pad_note ", behind [$pad_copy getName]"
    }
  }
  set copy_net [odb::dbNet_create [ord::get_db_block] "[$leaf_net getName]$suffix"]
  $copy_net setSigType CLOCK
  [$copy findITerm $output] connect $copy_net
  foreach item $far {
    set iterm [lindex $item 3]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set wire [$leaf_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco upsize: clock leaf [$leaf getName] split, [llength $far] of [llength $sinks] sinks to $name on [$copy_net getName]$pad_note"
  incr split
}
puts "eco upsize: $split clock leaves split"

