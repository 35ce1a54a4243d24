# Lane port budgets

source /opt/signoff/sdc.tcl

# Every port faces a relay register at the top one hop away, so 700 ps of the core period lies outside the lane.
# Shift runs at a quarter rate and scan_in follows the previous lane's lockup latch, so ports take half of clk_shift there.
if {$sdc_mode eq "shift"} {
    set outside [at_mean_arrival clk_shift]
    set port_max [expr {$shift_period / 2}]
} else {
    set outside [at_mean_arrival clk]
    set port_max 700
}

set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_max $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $port_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Chain ends change when their lockup latches open on the falling edge, and they carry data only in shift,
# where clk_shift times them. Outside shift the latch-to-port path is not a real transfer.
if {$sdc_mode ne "shift"} {
    set_false_path -to [get_ports {scan_out[*]}]
}
