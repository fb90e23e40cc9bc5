# Cell count of a netlist

set top $::env(TOP)
set netlist $::env(NETLIST)
set output [file join [file dirname $netlist] cell_count.new]

# Read the netlist with its constraints
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $netlist
link_design $top
read_sdc $::env(SDC)
puts "cell_count: $netlist linked"

# Sort the instances by kind
set total 0
set area 0.0
set buffers 0
set ties 0
set inverters 0
set gates 0
set macros {}
set macro_area 0.0
foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -of_objects $cell]
    set name [get_name $lib_cell]
    incr total
    set area [expr {$area + [get_property $lib_cell area]}]
    if {[string match *sram* $name]} {
        lappend macros [get_name $cell]
        set macro_area [expr {$macro_area + [get_property $lib_cell area]}]
        continue
    }
    if {[string match *__conb_* $name]} { incr ties; continue }
    if {[string match *clkgate* $name] || [string match *dlclkp* $name]} { incr gates; continue }
    if {[get_property $lib_cell is_buffer]} { incr buffers; continue }
    if {[get_property $lib_cell is_inverter]} { incr inverters }
}

# Count flip-flops by clock
set flops {}
foreach clock {clk_core clk_rx clk_reg} {
    set count 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {![string match *sram* [get_name [get_lib_cells -of_objects $cell]]]} { incr count }
    }
    dict set flops $clock $count
}
set all_flops 0
foreach cell [all_registers -edge_triggered -cells] {
    if {![string match *sram* [get_name [get_lib_cells -of_objects $cell]]]} { incr all_flops }
}
set latches [llength [all_registers -level_sensitive -cells]]

# Write the table
set file [open $output w]
puts $file [format "%-34s %12s" "netlist" [file tail $netlist]]
puts $file [format "%-34s %12d" "instances" $total]
puts $file [format "%-34s %12d" "instances without buffers and ties" [expr {$total - $buffers - $ties}]]
puts $file [format "%-34s %12d" "buffers" $buffers]
puts $file [format "%-34s %12d" "tie cells" $ties]
puts $file [format "%-34s %12d" "inverters" $inverters]
puts $file [format "%-34s %12d" "clock gates" $gates]
puts $file [format "%-34s %12d" "SRAM macros" [llength $macros]]
puts $file [format "%-34s %12d" "flip-flops" $all_flops]
dict for {clock count} $flops {
    puts $file [format "%-34s %12d" "flip-flops on $clock" $count]
}
puts $file [format "%-34s %12d" "latches" $latches]
puts $file [format "%-34s %12.1f" "cell area um2" $area]
puts $file [format "%-34s %12.1f" "cell area without macros um2" [expr {$area - $macro_area}]]
close $file
puts "cell_count: $total instances, $all_flops flip-flops"
