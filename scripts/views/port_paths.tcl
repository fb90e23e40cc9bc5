# Port paths of the block or of a timing model

set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
set label [expr {[info exists ::env(CHECK_LABEL)] ? $::env(CHECK_LABEL) : $side}]
set work_dir [file dirname $table]
set session [file rootname [file tail $table]]

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

# Time the ports from an ideal clock edge
# Both sides get the same constraints, without the reference register, which the model
# can't see, and without driving cells, which the chip replaces with its own. The model
# side also drops the macro derates, which name a library it does not read. Bounds that
# ignore clock latency count it here, because a model's check arc holds the latency to its
# registers and can't leave it out.
set kept {}
foreach line [read_lines $::env(CHECK_SDC)] {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  if {$side eq "model" && ([string match "current_design *" $line] || [string match "*get_lib_cells*" $line])} {
    continue
  }
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  regsub {^(set_max_delay) -ignore_clock_latency} $line {\1} line
  lappend kept $line
}
set port_sdc [file join $work_dir $session.sdc]
set handle [open $port_sdc w]
puts $handle [join $kept \n]
close $handle

if {$side eq "block"} {
  set liberty $::env(CHECK_LIBERTY)
  read_liberty $liberty
  read_liberty $::env(CHECK_SRAM_LIBERTY)
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  read_spef $::env(CHECK_SPEF)
} elseif {$side eq "model"} {

  # Wrap the model in a top with the block's ports
  set handle [open $::env(CHECK_NETLIST)]
  set head [read $handle 400000]
  close $handle
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*\w+;} $head]
  if {[llength $declarations] == 0} {
    error "port_paths: no port declarations in $::env(CHECK_NETLIST)"
  }
  set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
  set wrapper [file join $work_dir $session.v]
  set handle [open $wrapper w]
  puts $handle "module $::env(CHECK_TOP)_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    puts $handle "  [string trim $declaration]"
  }
  puts $handle "  $::env(CHECK_TOP) u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  set liberty $::env(CHECK_MODEL)
  read_liberty $liberty
  read_verilog $wrapper
  link_design $::env(CHECK_TOP)_wrapper
} else {
  error "port_paths: unknown side $side"
}
read_sdc $port_sdc

# Look for port paths through a macro
# The models take the macros' typical view at every corner, so their port arcs are exact
# only while no port path reaches a macro.
if {$side eq "block"} {
  set macro $::env(CHECK_MACRO)
  set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"]]
  if {[llength $macro_pins] == 0} {
    error "port_paths: no instance of $macro"
  }
  set crossing 0
  foreach delay {max min} {
    foreach ends [list [list -from [all_inputs] -to $macro_pins] [list -from [all_inputs] -through $macro_pins] \
                      [list -through $macro_pins -to [all_outputs]]] {
      incr crossing [llength [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1]]
    }
  }
  if {$crossing > 0} {
    error "port_paths: port paths pass the pins of $macro at $corner"
  }
  puts "port_paths: block $mode $corner no port path passes the [llength $macro_pins] pins of $macro"
}

# Record the worst path of each port, edge, delay and clock
# An input's arcs are named by the capturing clock and an output's by the launching clock.
# Input paths must end at a clocked check, since a bound that ends where case analysis
# blocks the path (a reset's bypass mux in mode func) has no arc in a model. Paths of the
# clock network start and end elsewhere and are skipped. A path end is valid only until
# the next search, so each is read at once.
set ports [concat [all_inputs] [all_outputs]]
set handle [open $table w]
puts $handle [join [list table $side $label $mode $corner $liberty] \t]
set worst [dict create]
set count 0
set start [clock milliseconds]
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    error "port_paths: $name is $direction"
  }
  puts $handle [join [list port $name $direction] \t]
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -${edge}_from $port -to [all_clocks] -path_delay min_max -group_path_count 1]
    } else {
      set ends [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1]
    }
    foreach end $ends {
      if {$direction eq "input"} {
        if {[get_full_name [get_property $end startpoint]] ne $name} {
          continue
        }
        set clock [get_property $end endpoint_clock]
      } else {
        if {[get_full_name [get_property $end endpoint]] ne $name} {
          continue
        }
        set clock [get_property $end startpoint_clock]
      }
      set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
      set key [list $name $direction [$end min_max] $edge $clock_name]
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  incr count
  if {$count % 50 == 0} {
    puts [format "port_paths: %s %s %s %d of %d ports, %.0f s" $label $mode $corner $count [llength $ports] \
      [expr {([clock milliseconds] - $start) / 1000.0}]]
  }
}
dict for {key slack} $worst {
  puts $handle [join [list arc {*}$key [format %.4f $slack]] \t]
}
close $handle
puts [format "port_paths: %s %s %s %d arcs on %d ports in %.0f s" $label $mode $corner [dict size $worst] \
  [llength $ports] [expr {([clock milliseconds] - $start) / 1000.0}]]
