# Buffer the signal pins beside their pins

# A chip times the block's port nets through its models, as a pin capacitance or inside a port
# arc. Release 1.3 had scan port nets of up to 104 fF, which differed by 39 ps from flat timing
# at the chip, and release 1.4 register port nets of 61 fF that differed by 21.7 ps. A buffer
# beside each pin keeps its net short. It goes in on the routed layout, because buffers placed
# with the scan chains moved the tree stage's insertion by up to 0.24 ns (run 34).
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set buffered 0
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set box [$bterm getBBox]
  set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]

  # Measure how far the pin's cells lie
  set far 0.0
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set far [expr {max($far, abs([pin_x $inst $pin] - $port_x) + abs([pin_y $inst $pin] - $port_y))}]
    lappend pins [get_pins [sta_pin_name $inst $pin]]
  }
  if {[llength $pins] == 0} {
    error "eco ports: $name has no cell on its net"
  }
  if {[llength $pins] == 1 && $far <= $PORT_BUFFER_REACH} {
    incr kept
    continue
  }

  # Put the buffer just inside the core beside the pin
  set x [expr {min(max($port_x, [microns [$core xMin]] + 3.0), [microns [$core xMax]] - 3.0)}]
  set y [expr {min(max($port_y, [microns [$core yMin]] + 3.0), [microns [$core yMax]] - 3.0)}]
  set port [get_ports [string map {[ \\[ ] \\]} $name]]
  set loads [expr {[$bterm getIoType] eq "INPUT" ? $pins : $port}]
  set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]

  # Free the held cells and nets for the insertion
  # The tree stage's port buffers and the scan enable tree are held, and the resizer
  # inserts before no held load.
  set held {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      unset_dont_touch $cell
      lappend held $cell
    }
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $PORT_BUFFER -load_pins $loads -location [list $x $y] \
    -buffer_name "port_buffer_$label" -net_name "port_buffer_net_$label"]
  foreach cell [concat [list $buffer] $held] {
    set_dont_touch $cell
  }
  if {$held_net} {
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  incr buffered
  puts [format "eco ports: %s buffered, its %d cells up to %.0f um away" $name [llength $pins] $far]
}
puts "eco ports: $buffered pins buffered, $kept already with one cell within $PORT_BUFFER_REACH um"
