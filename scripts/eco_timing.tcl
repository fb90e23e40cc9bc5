# Timing of the patch nets

set netlist $::env(ECO_TIMING_NETLIST)
set spef $::env(ECO_TIMING_SPEF)
set corner $::env(ECO_TIMING_CORNER)
set mode $::env(ECO_TIMING_MODE)
set table $::env(ECO_TIMING_TABLE)

# Read one corner and one mode
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(ECO_TIMING_SRAM_LIB)
read_verilog $netlist
link_design $::env(ECO_TIMING_TOP)
# The clocks run through the routed tree, so the constraints make them propagated
set ::clock_tree_built 1
if {[info exists ::env(ECO_TIMING_SDC)]} {
  read_sdc $::env(ECO_TIMING_SDC)
} else {
  read_sdc constraints/$mode.sdc
}
read_spef $spef
puts "eco_timing: $corner $mode, [file tail $netlist] with [file tail $spef]"

# Read the patch nets from the edit list
set nets {}
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reroute"} {
    lappend nets [lindex $fields 1]
  }
}
close $handle
if {[llength $nets] == 0} {
  error "eco_timing: no patch nets in $::env(ECO_EDITS)"
}

# Take the worst setup and hold path through each net
proc worst_slack {net kind} {
  set ends [find_timing_paths -through [get_nets $net] -path_delay $kind -group_path_count 1]
  set worst ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set out [open $table w]
puts $out "corner\tmode\tnet\tsetup_slack_ns\thold_slack_ns"
set worst_setup ""
set worst_hold ""
foreach net $nets {
  if {[get_nets -quiet $net] eq ""} {
    error "eco_timing: net $net is not in $netlist"
  }
  set setup [worst_slack $net max]
  set hold [worst_slack $net min]
  puts $out "$corner\t$mode\t$net\t[expr {$setup eq "" ? "untimed" : [format %.3f $setup]}]\t[expr {$hold eq "" ? "untimed" : [format %.3f $hold]}]"
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
}
close $out
puts "eco_timing: $corner $mode: [llength $nets] nets, worst setup [format %.3f $worst_setup] ns, worst hold [format %.3f $worst_hold] ns"
if {$worst_setup < 0 || $worst_hold < 0} {
  error "eco_timing: a patch net misses timing at $corner in mode $mode"
}
