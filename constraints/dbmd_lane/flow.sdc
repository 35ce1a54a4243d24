# Lane partition, for the implementation flow

# Functional clocking with test_mode, scan_en and bist_mode left free, so that the flow also repairs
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
