# Cluster crossings and asynchronous inputs

# Both resets assert asynchronously and are released by two-flop synchronizers (bypassed in test modes),
# so they are bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB and core meet only through handshakes with held data and two-flop synchronizers,
# each bounded to one core period.
if {$sdc_mode in {func bist}} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
