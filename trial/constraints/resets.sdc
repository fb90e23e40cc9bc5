# Asynchronous resets

set core_period [get_property [get_clocks clk_core] period]
set rx_period [get_property [get_clocks clk_rx] period]
set reg_period [get_property [get_clocks clk_reg] period]

# The core reset is asserted asynchronously and reaches its clear pins within one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The release is synchronized, so the raw core reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]
# The receive reset goes straight to the block, which synchronizes it, within one clk_rx period.
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rst_rx_n]
# The release is synchronized, so the raw receive reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_rx_n]
# The register bus reset reaches its clear pins within one clk_reg period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
# The release is synchronized, so the raw register bus reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_reg_n]
