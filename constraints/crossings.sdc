# Clock crossings and asynchronous resets

set core_period [get_property [get_clocks clk_core] period]
set rx_period [get_property [get_clocks clk_rx] period]
set reg_period [get_property [get_clocks clk_reg] period]

# Resets
# Each reset is asserted asynchronously and released through a synchronizer in its own domain. Its arrival at the
# clear pins is bounded to one period of that domain and needs no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The release is synchronized, so the raw core reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]
# The receive reset reaches its clear pins within one clk_rx period.
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rst_rx_n]
# The release is synchronized, so the raw receive reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_rx_n]
# The register port reset reaches its clear pins within one clk_reg period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# The release is synchronized, so the raw register port reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_reg_n]

# Receive and core
# The receive FIFO pointers are Gray coded and pass three-flop synchronizers. Their bit skew is bounded to the shorter period.
set_max_delay [expr {min($rx_period, $core_period)}] -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Synchronized crossing from clk_rx to clk_core, bounded above, so it has no hold relation.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# The read pointers and the aborts that go back are Gray coded or held levels, bounded to the shorter period.
set_max_delay [expr {min($rx_period, $core_period)}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# Synchronized crossing from clk_core to clk_rx, bounded above, so it has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# Register port and core
# The request and its held address and data cross by a four-phase handshake. The skew is bounded to the shorter period.
set_max_delay [expr {min($reg_period, $core_period)}] -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Synchronized crossing from clk_reg to clk_core, bounded above, so it has no hold relation.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge and its held read data cross back by the same handshake, bounded to the shorter period.
set_max_delay [expr {min($reg_period, $core_period)}] -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Synchronized crossing from clk_core to clk_reg, bounded above, so it has no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

