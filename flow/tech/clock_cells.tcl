# Clock tree cells

source [file join [file dirname [info script]] read_settings.tcl]
set out_dir [lindex $argv 0]
set liberty [lindex $SLOW_LIB_FILES 0]

# Read each cell's first output function
set functions {}
set cell ""
set file [open $liberty]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set cell $name
    } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] && ![dict exists $functions $cell]} {
        dict set functions $cell [string map {" " ""} $function]
    }
}
close $file

# Read the don't-use list
set file [open $out_dir/dont_use.txt]
set barred [split [string trim [read $file]] \n]
close $file

# Sort the tree's cells into buffers and inverters
set buffers {}
set inverters {}
foreach name $CLOCK_TREE_CELLS {
    if {![dict exists $functions $name]} {
        puts stderr "clock_cells: $name is not a cell of [file tail $liberty]"
        exit 1
    }
    if {$name in $barred} {
        puts stderr "clock_cells: $name builds the clock tree, but the don't-use list bars it"
        exit 1
    }
    regexp {_(\d+)$} $name -> drive
    switch -regexp -- [dict get $functions $name] {
        {^\(?A\)?$} { lappend buffers [list $drive $name] }
        {^\(?!A\)?$} { lappend inverters [list $drive $name] }
        default {
            puts stderr "clock_cells: $name is neither a buffer nor an inverter ([dict get $functions $name])"
            exit 1
        }
    }
}

# Write them from weakest to strongest
set lines {}
foreach entry [lsort -integer -index 0 [lsort -index 1 $buffers]] { lappend lines [lindex $entry 1] }
set names [open $out_dir/clock_buffers.txt w]
puts $names [join $lines \n]
close $names
set lines {}
foreach entry [lsort -integer -index 0 [lsort -index 1 $inverters]] { lappend lines [lindex $entry 1] }
set names [open $out_dir/clock_inverters.txt w]
puts $names [join $lines \n]
close $names
puts "clock_cells: [llength $buffers] buffers and [llength $inverters] inverters of the clock tree written to $out_dir"
