# Cluster top, for the implementation flow

# Functional clocking with test_mode, scan_en and mbist_mode left free, so that the flow also repairs
# the scan, BIST and capture paths. Sign-off times each mode with its own straps.
set sdc_mode func

# ORFS reads a copy of this file from its results folder, so the pieces are found from the original path then.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir clocks.sdc]]} {
    set sdc_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir environment.sdc]
source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]

# With test_mode free the APB flops sit on both legs of the test clock mux. The APB ports take their
# pclk budgets from ports.sdc, and here also capture's budgets against clk, so that the flow meets both.
# A port delay on one leg is cut from the flops of the other leg.
set apb_test [at_mean_arrival clk]
set_input_delay {*}$apb_test -max $core_half -add_delay $apb_in
set_input_delay {*}$apb_test -min 0 -add_delay $apb_in
set_output_delay {*}$apb_test -max $core_half -add_delay $apb_out
set_output_delay {*}$apb_test -min 0 -add_delay $apb_out
set_false_path -from [get_clocks pclk] -through $apb_in -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $apb_in -to [get_clocks pclk]
set_false_path -from [get_clocks clk] -through $apb_out -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through $apb_out -to [get_clocks clk]

# The mode straps change only while the cluster is idle or in reset, and each sign-off mode fixes them by
# case analysis. Left free here, they would be timed as data against 600 um of wire from the bottom edge.
set_false_path -from [get_ports {test_mode mbist_mode}]

# PREADY and PSLVERR are closed by the APB reset synchronizer's output. In function mode that output
# falls with the synchronizer's asynchronous clear, which is not a timed arc, and in test mode the PREADY
# gate's own test_mode input holds the synchronizer's bypass away from PREADY. With test_mode left free
# here, the bypass from presetn to both ports is timed as if the two legs met, which no mode allows.
# make reset-to-ready shows on the netlist that no timed path joins them with test_mode at 0 or at 1.
set_false_path -from [get_ports presetn] -to [get_ports {apb_pready apb_pslverr}]

# The test controller closes every group gate for a core cycle around each change of its scan_en
# sample, so the sample has two core cycles to reach every scan enable through the scan-enable gate,
# as in capture. The controller's own registers take it in one cycle.
set_multicycle_path -setup 2 -from [get_cells {u_test_control*sampled*}] -through [get_pins {u_test_control*u_scan_enable_gate/Y}]
set_multicycle_path -hold 1 -from [get_cells {u_test_control*sampled*}] -through [get_pins {u_test_control*u_scan_enable_gate/Y}]
