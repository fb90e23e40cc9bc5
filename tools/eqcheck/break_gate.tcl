# Broken netlist copy

lassign $argv source target

set file [open $source]
set text [read $file]
close $file

# Turn the first NAND2 into a NOR2, which has the same pins
set from sky130_fd_sc_hd__nand2_1
set to sky130_fd_sc_hd__nor2_1
if {![regexp -indices -line "^\\s*${from}\\s+(\\S+)\\s*\\(" $text match name]} {
    puts stderr "break_gate: no $from in $source"
    exit 1
}
set instance [string range $text {*}$name]
set start [string first $from $text [lindex $match 0]]
set text [string replace $text $start [expr {$start + [string length $from] - 1}] $to]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "break_gate: $instance is now $to in $target"
