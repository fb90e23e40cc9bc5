# Scan shift mode

# Clocks
# Every clock port carries the 20 MHz test clock.
foreach clock {clk_core clk_rx clk_reg} {
    create_clock -name $clock -period 50.0 [get_ports $clock]
}
set_clock_uncertainty -setup 1.5 [get_clocks {clk_core clk_rx clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_rx clk_reg}]

# Test controls
# Scan mode is held high for the whole test, so the reset synchronizers are bypassed and the macros deselected.
# Scan enable is left free so that its tree and the capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc

# Functional ports on their own clocks
set rx [at_mean_arrival clk_rx]
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]
set budget [expr {0.4 * 50.0}]
foreach {clock inputs outputs} [list \
        $rx {lane_data[*] lane_valid[*]} {} \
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
# Scan enable reaches the scan flops and clock gates of every domain.
foreach clock [list $core $rx $reg] {
    set_input_delay {*}$clock -max $budget -add_delay [get_ports scan_en]
    set_input_delay {*}$clock -min 0.0 -add_delay [get_ports scan_en]
}

# Scan ports on their chains' clocks
# Scan ports 0 to 4 carry clk_rx chains, 5 to 14 clk_core and 15 clk_reg.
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

source constraints/crossings.sdc
