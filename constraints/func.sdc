# Functional mode

# Clocks
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_rx -period 20.0 [get_ports clk_rx]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_rx]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_rx clk_reg}]

# Test controls
# Scan mode and scan enable are held low in functional operation (the specification, Test mode).
set_case_analysis 0 [get_ports scan_mode]
# Scan mode and scan enable are held low in functional operation (the specification, Test mode).
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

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

# Register port on clk_reg
set reg [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg -max 18.0 $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max 18.0 $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs

# Scan ports on every clock
# A chain's clock is chosen when it is stitched, so each scan port carries 40% of every period.
foreach clock {clk_core clk_rx clk_reg} {
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[at_mean_arrival $clock] -max $budget -add_delay [get_ports {scan_in[*]}]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports {scan_in[*]}]
    set_output_delay {*}[at_mean_arrival $clock] -max $budget -add_delay [get_ports {scan_out[*]}]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports {scan_out[*]}]
}

source constraints/crossings.sdc
