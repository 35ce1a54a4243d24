# Cluster top, functional mode

set sdc_mode func
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.sdc]

# Mode pins, static for the whole mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join $sdc_dir environment.sdc]
source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
