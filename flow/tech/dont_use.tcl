# Don't-use list

set out_dir [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Read the cell names from the slow corner
set cells {}
set file [open $liberty]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(sky130_fd_sc_hd__\w+)"?\s*\)} $line -> name]} {
        lappend cells $name
    }
}
close $file
puts "dont_use: [llength $cells] cells in [file tail $liberty]"

# Take the platform's own list
set file [open $platform/config.mk]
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
    puts stderr "dont_use: no DONT_USE_CELLS found in $platform/config.mk"
    exit 1
}
set patterns [lmap name $platform_cells {list $name "barred by the sky130hd platform"}]

# Add the block's own bars
lappend patterns \
    [list {sky130_fd_sc_hd__*_0} \
        "The _0 drives are too weak for nets that run around eight macros, and o21ai_0 beside conb_1 breaks npc.2."] \
    [list {sky130_fd_sc_hd__a2111o*} \
        "Five inputs on one small cell crowd pin access in the write channels, the most congested part of the block."] \
    [list {sky130_fd_sc_hd__o2111a*} \
        "Five inputs on one small cell crowd pin access in the write channels, the most congested part of the block."] \
    [list {sky130_fd_sc_hd__a222oi_1} \
        "Six inputs crowd one met1 track, and the router slows down where many of them stand together."] \
    [list {sky130_fd_sc_hd__ebufn_*} \
        "The block has no three-state net."] \
    [list {sky130_fd_sc_hd__einv*} \
        "The block has no three-state net."] \
    [list {sky130_fd_sc_hd__macro_sparecell} \
        "A spare-cell cluster, not logic."] \
    [list {sky130_fd_sc_hd__probe*} \
        "Probe cells draw metal up to met5, which belongs to the chip."]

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
foreach needed {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_8} {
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
