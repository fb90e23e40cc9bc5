# Don't-use list

source [file join [file dirname [info script]] read_settings.tcl]
set out_dir [lindex $argv 0]
set liberty [lindex $SLOW_LIB_FILES 0]

# Read the cell names from the slow corner
set cells {}
set file [open $liberty]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        lappend cells $name
    }
}
close $file
puts "dont_use: [llength $cells] cells in [file tail $liberty]"

# Take the platform's own list
set file [open $PLATFORM_DIR/config.mk]
set text [read $file]
close $file
regsub -all {\\\n} $text { } text
set platform_cells {}
foreach line [split $text \n] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> names]} {
        lappend platform_cells {*}$names
    }
}
if {![llength $platform_cells]} {
    puts stderr "dont_use: no DONT_USE_CELLS found in $PLATFORM_DIR/config.mk"
    exit 1
}
set patterns [lmap name $platform_cells {list $name "barred by the [file tail $PLATFORM_DIR] platform"}]

# Add the block's own bars
foreach {pattern reason} $DONT_USE_PATTERNS {
    lappend patterns [list $pattern $reason]
}

# Expand every pattern against the library
set barred {}
set status 0
foreach entry $patterns {
    lassign $entry pattern reason
    set hits [lsearch -all -inline -glob $cells $pattern]
    if {![llength $hits]} {
        puts stderr "dont_use: '$pattern' matches no cell of the library"
        set status 1
        continue
    }
    foreach cell $hits {
        if {![dict exists $barred $cell]} { dict set barred $cell $reason }
    }
}
if {$status} { exit 1 }

# Keep the cells the flow depends on
foreach needed $REQUIRED_CELLS {
    if {[dict exists $barred $needed]} {
        puts stderr "dont_use: $needed is needed by the flow but was barred"
        exit 1
    }
}

# Write the names, and the reasons beside them
file mkdir $out_dir
set names [open $out_dir/dont_use.txt.new w]
set notes [open $out_dir/dont_use_reasons.txt.new w]
foreach cell [lsort [dict keys $barred]] {
    puts $names $cell
    puts $notes "$cell\t[dict get $barred $cell]"
}
close $names
close $notes
file rename -force $out_dir/dont_use.txt.new $out_dir/dont_use.txt
file rename -force $out_dir/dont_use_reasons.txt.new $out_dir/dont_use_reasons.txt
puts "dont_use: [dict size $barred] cells barred, written to $out_dir/dont_use.txt"
