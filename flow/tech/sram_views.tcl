# SRAM run-time views

set out_dir [lindex $argv 0]
set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

# Drop the 0.04 ns slew limit on the address and mask buses
# No cell of the library drives that edge at the slow corner, so repair stops on it. The SDC holds these pins to the design's own max transition instead.
set file [open $kit/lib/${macro}_TT_1p8V_25C.lib]
set text [read $file]
close $file
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
if {$removed != 3} {
    puts stderr "sram_views: expected 3 slew limits of 0.04 ns in the Liberty, found $removed"
    exit 1
}
set file [open $out_dir/${macro}_TT_1p8V_25C.lib w]
puts -nonewline $file $text
close $file
puts "sram_views: Liberty copied without $removed slew limits"

# Add a gate area to every input pin of the LEF
# The kit's LEF has no antenna values, so the router would not protect long nets into the macro.
set file [open $kit/lef/$macro.lef]
set text [read $file]
close $file
set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
if {$added < 50} {
    puts stderr "sram_views: only $added input pins found in the LEF"
    exit 1
}
set file [open $out_dir/$macro.lef w]
puts -nonewline $file $text
close $file
puts "sram_views: LEF copied with a gate area on $added input pins"
