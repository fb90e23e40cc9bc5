# SRAM run-time views

source [file join [file dirname [info script]] read_settings.tcl]
set out_dir [lindex $argv 0]
set macro $MACRO_MASTER
set kit $MACRO_KIT_DIR
file mkdir $out_dir

# Drop the slew limit on the address and mask buses
set file [open $kit/lib/${macro}_$MACRO_CORNER.lib]
set text [read $file]
close $file
set limit [string map {. \\.} $MACRO_DROPPED_SLEW]
set removed [regsub -all -line "^\\s*max_transition\\s*:\\s*$limit\\s*;\\s*\\n" $text {} text]
if {$removed != $MACRO_DROPPED_SLEW_COUNT} {
    puts stderr "sram_views: expected $MACRO_DROPPED_SLEW_COUNT slew limits of $MACRO_DROPPED_SLEW ns in the Liberty, found $removed"
    exit 1
}
set file [open $out_dir/${macro}_$MACRO_CORNER.lib w]
puts -nonewline $file $text
close $file
puts "sram_views: Liberty copied without $removed slew limits"

# Add a gate area to every input pin of the LEF
set file [open $kit/lef/$macro.lef]
set text [read $file]
close $file
set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA $MACRO_INPUT_GATE_AREA ;" text]
if {$added < $MACRO_MIN_INPUT_PINS} {
    puts stderr "sram_views: only $added input pins found in the LEF"
    exit 1
}
set file [open $out_dir/$macro.lef w]
puts -nonewline $file $text
close $file
puts "sram_views: LEF copied with a gate area on $added input pins"
