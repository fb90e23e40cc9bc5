# Port paths of the block or of its timing model

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
set work_dir [file dirname $table]
set check_ports [expr {[info exists ::env(CHECK_PORTS)] ? $::env(CHECK_PORTS) : {
  reg_wdata[7] reg_addr[0] usb_ready lane_data[0] lane_valid[3] scan_in[5]
  usb_data[0] usb_valid reg_rdata[25] reg_ack scan_out[5] scan_out[0]
}}]

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

# Time the ports from an ideal clock edge
# Both sides get the same constraints, without the reference register, which the model
# can't see, and without driving cells, which the chip replaces with its own. The model
# side also drops the macro derates, which name a library it does not read.
set kept {}
foreach line [read_lines $::env(CHECK_SDC)] {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  if {$side eq "model" && ([string match "current_design *" $line] || [string match "*get_lib_cells*" $line])} {
    continue
  }
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  lappend kept $line
}
set port_sdc [file join $work_dir ports_${side}_$corner.sdc]
set handle [open $port_sdc w]
puts $handle [join $kept \n]
close $handle

if {$side eq "block"} {
  read_liberty $::env(CHECK_LIBERTY)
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
  set wrapper [file join $work_dir wrapper.v]
  set handle [open $wrapper w]
  puts $handle "module $::env(CHECK_TOP)_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    puts $handle "  [string trim $declaration]"
  }
  puts $handle "  $::env(CHECK_TOP) u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_liberty $::env(CHECK_MODEL)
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
  puts "port_paths: block $corner no port path passes the [llength $macro_pins] pins of $macro"
}

# Record the worst setup and hold of each port
set handle [open $table w]
foreach port $check_ports {
  set object [get_ports $port]
  if {[llength $object] != 1} {
    error "port_paths: no port $port"
  }
  set direction [get_property $object direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $object -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $object -path_delay $delay -group_path_count 1]
    }
    set slack none
    if {[llength $paths]} {
      set slack [format %.4f [expr {[[lindex $paths 0] slack] * 1e9}]]
    }
    puts $handle [join [list $port $direction $delay $slack] \t]
    puts "port_paths: $side $corner $port $direction $delay $slack"
  }
}
close $handle
