# Worst slack of the hand-off netlist, parasitics and constraints

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set table $::env(CHECK_TABLE)

# Read the views of one corner
read_liberty $::env(CHECK_LIBERTY)
read_liberty $::env(CHECK_SRAM_LIBERTY)
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# Report and record the worst setup and hold
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set handle [open $table w]
puts $handle [join [list $mode $corner [format %.6f $setup] [format %.6f $hold]] \t]
close $handle
puts [format "sta_slack: %s %s setup %.6f ns, hold %.6f ns" $mode $corner $setup $hold]

# Report each clock's mean arrival at its registers
# The controller on the same clock is built to this figure, so it is given for each corner.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $late]} {
      error "sta_slack: no $name arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $late}]
    incr count
  }
  if {$count == 0} {
    error "sta_slack: $name reaches no register"
  }
  puts [format "sta_slack: %s %s %s mean register arrival %.3f ns over %d registers" $mode $corner $name \
    [expr {$total / $count}] $count]
}
