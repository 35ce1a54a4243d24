# Cluster port budgets

source /opt/signoff/sdc.tcl

# Every flop of the top, the APB block too, is on group 0's gate in shift and on clk in capture.
switch $sdc_mode {
    shift   { set core_clock clk_shift_g0; set apb_clock clk_shift_g0 }
    capture { set core_clock clk; set apb_clock clk }
    default { set core_clock clk; set apb_clock pclk }
}
set core [at_mean_arrival $core_clock]
set core_half [expr {($sdc_mode eq "shift" ? $shift_period : $clk_period) / 2}]

# Document stream
set doc_in [get_ports {s_axis_doc_tdata[*] s_axis_doc_tkeep[*] s_axis_doc_tlast s_axis_doc_tvalid}]
set doc_in_max [expr {$sdc_mode eq "shift" ? $core_half : 470}]
set_input_delay {*}$core -max $doc_in_max $doc_in
set_input_delay {*}$core -min 0 $doc_in
set_output_delay {*}$core -max $core_half [get_ports s_axis_doc_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_doc_tready]

# Row stream
set row_out [get_ports {m_axis_row_tdata[*] m_axis_row_tuser m_axis_row_tlast m_axis_row_tvalid}]
set row_out_max [expr {$sdc_mode eq "shift" ? $core_half : 590}]
set_output_delay {*}$core -max $row_out_max $row_out
set_output_delay {*}$core -min 0 $row_out
set_input_delay {*}$core -max $core_half [get_ports m_axis_row_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_row_tready]

# APB
set apb [at_mean_arrival $apb_clock]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
if {$apb_clock eq "pclk"} {
    set apb_in_max 4500
    set apb_out_max 4000
} else {
    set apb_in_max $core_half
    set apb_out_max $core_half
}
set_input_delay {*}$apb -max $apb_in_max $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max $apb_out_max $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Memory BIST and test control
set control_in [get_ports {mbist_mode test_mode scan_en}]
set_input_delay {*}$core -max $core_half $control_in
set_input_delay {*}$core -min 0 $control_in
set_output_delay {*}$core -max $core_half [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# Scan chains. Chain 8g+k runs through lanes 2g and 2g+1, so in shift its ports take group g's clock.
# Chains 32 to 35 hold the top's own flops, which are on group 0.
for {set chain 0} {$chain < 36} {incr chain} {
    set group [expr {$sdc_mode eq "shift" && $chain < 32 ? $chain / 8 : 0}]
    set chain_clock [expr {$sdc_mode eq "shift" ? "clk_shift_g$group" : "clk"}]
    lappend scan_in($chain_clock) [get_ports "scan_in\[$chain\]"]
    lappend scan_out($chain_clock) [get_ports "scan_out\[$chain\]"]
}
foreach chain_clock [array names scan_in] {
    set outside [at_mean_arrival $chain_clock]
    set_input_delay {*}$outside -max $core_half $scan_in($chain_clock)
    set_input_delay {*}$outside -min 0 $scan_in($chain_clock)
    set_output_delay {*}$outside -max $core_half $scan_out($chain_clock)
    set_output_delay {*}$outside -min 0 $scan_out($chain_clock)
}

# Chain ends change when their lockup latches open on the falling edge, and the tester strobes them
# only in shift, where the group clocks time them. Outside shift the path to the port is not a real transfer.
if {$sdc_mode ne "shift"} {
    set_false_path -to [get_ports {scan_out[*]}]
}
