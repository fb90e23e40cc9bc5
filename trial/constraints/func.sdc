# Functional mode of the chip trial

# Clocks
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_rx -period 20.0 [get_ports clk_rx]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_rx]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_rx clk_reg}]

# Test controls
# Scan mode is held low in functional operation, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is held low in functional operation, so the block's chains carry no shift.
set_case_analysis 0 [get_ports scan_en]

source trial/constraints/common.sdc

# Lanes on clk_rx
set rx [at_mean_arrival clk_rx]
set lanes [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$rx -max 10.0 $lanes
set_input_delay {*}$rx -min 0.0 $lanes

# USB link on clk_core
set core [at_mean_arrival clk_core]
set usb_inputs [get_ports {usb_ready usb_sof}]
set usb_outputs [get_ports {usb_data[*] usb_keep[*] usb_ep[*] usb_last usb_valid}]
set_input_delay {*}$core -max 5.0 $usb_inputs
set_input_delay {*}$core -min 0.0 $usb_inputs
set_output_delay {*}$core -max 5.0 $usb_outputs
set_output_delay {*}$core -min 0.0 $usb_outputs

# Register bus on clk_reg
set reg [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 18.0 $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max 18.0 $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs

# Chip bus on clk_rx
set bus_budget [expr {0.4 * [get_property [get_clocks clk_rx] period]}]
set_input_delay {*}$rx -max $bus_budget [get_ports {chip_bus_in[*]}]
set_input_delay {*}$rx -min 0.0 [get_ports {chip_bus_in[*]}]
set_output_delay {*}$rx -max $bus_budget [get_ports {chip_bus_out[*]}]
set_output_delay {*}$rx -min 0.0 [get_ports {chip_bus_out[*]}]

# Scan ports on their chains' clocks
# Ports 0 to 4 carry the block's clk_rx chains, 5 to 14 its clk_core chains and 15 its clk_reg chain.
foreach {clock first last} {clk_rx 0 4 clk_core 5 14 clk_reg 15 15} {
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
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
