# Synthesis of the chip trial

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set tech $::env(TECH_DIR)
set views $::env(TRIAL_BLOCK_VIEWS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out

# Read the slow corner with the block's model last
set file [open $tech/dont_use.txt]
set dont_use [split [string trim [read $file]] \n]
close $file
read_liberty -dont_use $dont_use \
    $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $views/csi_agg_ss_100C_1v60.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef \
    $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
    $views/csi_agg.lef
flow_source $tech/rc_max.tcl
puts "trial synth: [llength $dont_use] cells barred, block model from $views"

# Keep registers as written
set_thread_count 4
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Read the RTL with the block as its model
set_reset_inputs {rst_core_n rst_rx_n rst_reg_n}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design
puts "trial synth: $top elaborated from [llength $::env(SYNTH_SOURCES)] files"

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist
synthesize
write_netlist $out/$top.v
puts "trial synth: netlist written to $out/$top.v"

# Report cells and timing
report_results > $out/results.txt
report_cell_usage -flat > $out/cells_by_type.txt
report_checks -path_count 10 > $out/timing.txt
report_check_types > $out/electrical.txt
write_register_record -flat $out/registers.tsv
puts "trial synth: reports written to $out"
