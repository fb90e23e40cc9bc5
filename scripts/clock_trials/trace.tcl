# Clock path of named sinks, stage by stage

source flow/settings.tcl
source flow/corners.tcl
source scripts/clock_report.tcl

load_corner_stage [env_or TRACE_STAGE 7_cts]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
foreach {sink pin} $::env(TRACE_SINKS) {
  set inst [$block findInst $sink]
  set it [$inst findITerm $pin]
  lassign [clock_path $it] path port
  puts "== $sink ($port) [llength $path] cells"
  foreach cell [lreverse $path] {
    set out [$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : ([$cell findITerm Y] ne "NULL" ? "Y" : "GCLK")}]]
    set name [sta_pin_name $cell [[$out getMTerm] getName]]
    set p [get_pins $name]
    set arr [get_property $p arrival_max_rise]
    set fo [llength [[$out getNet] getITerms]]
    puts [format "%-60s %-28s (%7.1f,%7.1f) fo %4d arr %s slew %s" [$cell getName] [[$cell getMaster] getName] [pin_x $cell [[$out getMTerm] getName]] [pin_y $cell [[$out getMTerm] getName]] $fo $arr [get_property $p slew_max_rise]]
  }
}
