# Scan shift mode of the chip trial

# Clocks
# Every clock port carries the 20 MHz test clock.
foreach clock {clk_core clk_rx clk_reg} {
    create_clock -name $clock -period 50.0 [get_ports $clock]
}
set_clock_uncertainty -setup 1.5 [get_clocks {clk_core clk_rx clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_rx clk_reg}]

# Test controls
# Scan mode is held high for the whole test, so the reset synchronizers pass the reset pins straight through.
# Scan enable is left free, so its paths into the block are timed too.
set_case_analysis 1 [get_ports scan_mode]

source trial/constraints/common.sdc

# Functional ports on their own clocks
set rx [at_mean_arrival clk_rx]
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]
set budget [expr {0.4 * 50.0}]
foreach {clock inputs outputs} [list \
        $rx {lane_data[*] lane_valid[*] chip_bus_in[*]} {chip_bus_out[*]} \
        $core {usb_ready usb_sof} {usb_data[*] usb_keep[*] usb_ep[*] usb_last usb_valid} \
        $reg {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}] {
    set_input_delay {*}$clock -max $budget [get_ports $inputs]
    set_input_delay {*}$clock -min 0.0 [get_ports $inputs]
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget [get_ports $outputs]
        set_output_delay {*}$clock -min 0.0 [get_ports $outputs]
    }
}

# Scan enable on every clock
foreach clock [list $core $rx $reg] {
    set_input_delay {*}$clock -max $budget -add_delay [get_ports scan_en]
    set_input_delay {*}$clock -min 0.0 -add_delay [get_ports scan_en]
}

# Scan ports on their chains' clocks
foreach {clock first last} {clk_rx 0 4 clk_core 5 14 clk_reg 15 15} {
    set scan_inputs {}
    set scan_outputs {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend scan_inputs [get_ports "scan_in\[$index\]"]
        lappend scan_outputs [get_ports "scan_out\[$index\]"]
    }
    set_input_delay {*}[at_mean_arrival $clock] -max $budget $scan_inputs
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $scan_inputs
    set_output_delay {*}[at_mean_arrival $clock] -max $budget $scan_outputs
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $scan_outputs
}

source trial/constraints/resets.sdc
