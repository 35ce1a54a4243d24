# Cluster top, scan capture at speed, every flop on clk

set sdc_mode capture
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.sdc]

# Mode pins, static for the whole mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join $sdc_dir environment.sdc]
source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]

# The test controller closes every group gate for a core cycle around each change of its scan_en
# sample, so the sample has two core cycles to reach every scan enable through the scan-enable gate
# (bench run shift checks the closed cycle and the pulse counts). The controller's own registers are
# on the ungated clock and take the sample in one cycle, so the exception names the gate.
set_multicycle_path -setup 2 -from [get_cells {u_test_control*sampled*}] -through [get_pins {u_test_control*u_scan_enable_gate/Y}]
set_multicycle_path -hold 1 -from [get_cells {u_test_control*sampled*}] -through [get_pins {u_test_control*u_scan_enable_gate/Y}]
