# Layer RC from the kit's extraction rules

source [file join [file dirname [info script]] read_settings.tcl]
set out_dir [lindex $argv 0]
set kit_tech_lefs $KIT_LIBS/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__RC.tlef
set metal_pattern met*
file mkdir $out_dir

# Read the technology LEF of one corner: routing layers in order, with width and pitch, and cut resistances
proc read_tech_lef {path} {
    set file [open $path]
    set layer ""
    set routing {}
    set cuts {}
    while {[gets $file line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} { set type ""; continue }
        if {$layer eq ""} continue
        if {[regexp {^\s*TYPE\s+(\w+)} $line -> type]} {
            if {$type eq "ROUTING"} { dict set routing $layer {} }
            continue
        }
        if {$type eq "ROUTING" && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width]} { dict set routing $layer width $width }
        if {$type eq "ROUTING" && [regexp {^\s*PITCH\s+([0-9.]+)} $line -> pitch]} { dict set routing $layer pitch $pitch }
        if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} { dict set cuts $layer $ohms }
        if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $layer} { set layer "" }
    }
    close $file
    list $routing $cuts
}

# Read the OpenRCX rules: one table of {spacing coupling fringe resistance} rows per metal and context
proc read_rules {path} {
    set file [open $path]
    set tables {}
    set key ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER)( \d+)?( UNDER \d+)?$} $line -> metal kind over under]} {
            if {$over eq ""} { set key ""; continue }
            set key [string trim [regsub -all {\s+} "$metal $kind $over $under" { }]]
            dict set tables $key {}
            continue
        }
        if {$line eq "END DIST"} { set key ""; continue }
        if {$key ne "" && [llength $line] == 4 && [string is double [lindex $line 0]]} {
            dict lappend tables $key $line
        }
    }
    close $file
    return $tables
}

# Interpolate a column of a table at one spacing
proc lookup {rows spacing column} {
    set previous [lindex $rows 0]
    if {$spacing <= [lindex $previous 0]} { return [lindex $previous $column] }
    foreach row [lrange $rows 1 end] {
        if {$spacing <= [lindex $row 0]} {
            set share [expr {($spacing - [lindex $previous 0]) / ([lindex $row 0] - [lindex $previous 0])}]
            return [expr {[lindex $previous $column] + $share * ([lindex $row $column] - [lindex $previous $column])}]
        }
        set previous $row
    }
    return [lindex $previous $column]
}

# Capacitance per um of one side of a wire: a neighbour at one pitch or none
proc side_capacitance {rows spacing share} {
    set isolated [lindex $rows end 2]
    set near [expr {[lookup $rows $spacing 1] + [lookup $rows $spacing 2]}]
    expr {$share * $near + (1.0 - $share) * $isolated}
}

set report [open $out_dir/layer_rc.tsv.new w]
puts $report "corner\tlayer\twidth_um\tspacing_um\tresistance_kohm_per_um\tcapacitance_pf_per_um\tcontext"

foreach {corner rc} {max max nom nom min min} {
    lassign [read_tech_lef [string map [list RC $rc] $kit_tech_lefs]] routing cuts
    set tables [read_rules [string map [list RC $rc] $KIT_RCX_RULES]]
    set script [open $out_dir/rc_$corner.tcl.new w]
    puts $script "# Layer RC at the $corner corner, written by flow/tech/layer_rc.tcl from the kit's extraction rules"

    # Write each metal layer
    # The rules number li1 as metal 1, so met1 is metal 2.
    set names [dict keys $routing]
    set index 0
    foreach layer $names {
        incr index
        if {![string match $metal_pattern $layer]} continue
        set width [dict get $routing $layer width]
        set spacing [expr {[dict get $routing $layer pitch] - $width}]
        set below [expr {$index - 1}]
        set above [expr {$index + 1}]
        set open_key "$index OVER $below"
        set covered_key "$index OVER $below UNDER $above"
        if {![dict exists $tables $open_key]} {
            puts stderr "layer_rc: no table '$open_key' in the $rc rules"
            exit 1
        }
        set open_side [side_capacitance [dict get $tables $open_key] $spacing $RC_NEIGHBOUR_SHARE]
        if {[dict exists $tables $covered_key]} {
            set covered_side [side_capacitance [dict get $tables $covered_key] $spacing $RC_NEIGHBOUR_SHARE]
            set side [expr {$RC_ABOVE_SHARE * $covered_side + (1.0 - $RC_ABOVE_SHARE) * $open_side}]
            set context "over [lindex $names $below-1], [lindex $names $above-1] at $RC_ABOVE_SHARE"
        } else {
            set side $open_side
            set context "over [lindex $names $below-1]"
        }
        set capacitance [expr {2.0 * $side}]
        set resistance [lindex [dict get $tables "$index RESOVER 0"] 0 3]
        puts $script [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer $resistance $capacitance]
        puts $report [format "%s\t%s\t%.3f\t%.3f\t%.5e\t%.5e\t%s" $corner $layer $width $spacing $resistance $capacitance $context]
    }

    # Write the vias, converted from ohms to kilohms
    foreach {cut ohms} $cuts {
        puts $script [format "set_layer_rc -via %s -resistance %.5e" $cut [expr {$ohms / 1000.0}]]
        puts $report [format "%s\t%s\t-\t-\t%.5e\t-\tone cut" $corner $cut [expr {$ohms / 1000.0}]]
    }

    puts $script "set_wire_rc -signal -layers {$RC_SIGNAL_LAYERS}"
    puts $script "set_wire_rc -clock -layers {$RC_CLOCK_LAYERS}"
    close $script
    file rename -force $out_dir/rc_$corner.tcl.new $out_dir/rc_$corner.tcl
    puts "layer_rc: $out_dir/rc_$corner.tcl"
}
close $report
file rename -force $out_dir/layer_rc.tsv.new $out_dir/layer_rc.tsv
