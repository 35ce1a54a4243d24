# Lane clock

set clk_period 1176
set shift_period [expr {4 * $clk_period}]

# In shift the clk port carries the group gate's output: one half-cycle pulse every four core cycles.
if {$sdc_mode eq "shift"} {
    create_clock -name clk_shift -period $shift_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
} else {
    create_clock -name clk -period $clk_period [get_ports clk]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
