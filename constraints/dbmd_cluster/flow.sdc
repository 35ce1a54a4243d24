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

# With test_mode free the APB flops sit on both legs of the test clock mux. The APB ports are timed
# against pclk here and against clk only in capture, so their pairing with the clk leg is cut for the flow.
set_false_path -from [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# The mode straps change only while the cluster is idle or in reset, and each sign-off mode fixes them by
# case analysis. Left free here, they would be timed as data against 600 um of wire from the bottom edge.
set_false_path -from [get_ports {test_mode mbist_mode}]
