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
