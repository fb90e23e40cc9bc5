# Clock tree cells

source [file join [file dirname [info script]] read_settings.tcl]
set out_dir [lindex $argv 0]
set liberty [lindex $SLOW_LIB_FILES 0]
set buffer_pattern {^sky130_fd_sc_hd__clkbuf_(\d+)$}
set inverter_pattern {^sky130_fd_sc_hd__clkinv_(\d+)$}

# Read the cell names
set cells {}
set file [open $liberty]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} { lappend cells $name }
}
close $file

# Read the don't-use list
set file [open $out_dir/dont_use.txt]
set barred [split [string trim [read $file]] \n]
close $file

# Keep the plain clock buffers and inverters
# The low-power inverters (clkinvlp) and the delay buffers (clkdlybuf4s) are left out, to keep clock edges fast
# against the 150 ps clock-pin slew limit.
set buffers {}
set inverters {}
foreach name $cells {
    if {$name in $barred} continue
    if {[regexp $buffer_pattern $name -> drive]} { lappend buffers [list $drive $name] }
    if {[regexp $inverter_pattern $name -> drive]} { lappend inverters [list $drive $name] }
}
if {[llength $buffers] < 3 || [llength $inverters] < 3} {
    puts stderr "clock_cells: too few clock cells in [file tail $liberty]"
    exit 1
}

# Write them from weakest to strongest
set lines {}
foreach entry [lsort -integer -index 0 $buffers] { lappend lines [lindex $entry 1] }
set names [open $out_dir/clock_buffers.txt w]
puts $names [join $lines \n]
close $names
set lines {}
foreach entry [lsort -integer -index 0 $inverters] { lappend lines [lindex $entry 1] }
set names [open $out_dir/clock_inverters.txt w]
puts $names [join $lines \n]
close $names
puts "clock_cells: [llength $buffers] buffers and [llength $inverters] inverters written to $out_dir"
