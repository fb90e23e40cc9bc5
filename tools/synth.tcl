# Synthesis of csi_agg

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set tech $::env(TECH_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $out

# Read the slow corner with the SRAM view last
set file [open $tech/dont_use.txt]
set dont_use [split [string trim [read $file]] \n]
close $file
read_liberty -dont_use $dont_use \
    $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $tech/${sram}_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef \
    $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    $tech/$sram.lef
flow_source $tech/rc_max.tcl
puts "synth: [llength $dont_use] cells barred"

# Keep registers as written
# The outline is not frozen yet, so registers that are equal or constant from reset stay, and keep their RTL names
# and polarity for the equivalence check.
set_thread_count 4
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate clocks with the kit's scan clock gate
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4

# Read the RTL
set_reset_inputs {rst_core_n rst_rx_n rst_reg_n}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design
puts "synth: $top elaborated from [llength $::env(SYNTH_SOURCES)] files"

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
puts "synth: netlist written to $out/$top.v"

# Report cells, timing and registers
report_results > $out/results.txt
report_cell_usage -flat > $out/cells_by_type.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 10 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
write_register_record -flat $out/registers.tsv
puts "synth: reports written to $out"
