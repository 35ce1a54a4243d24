# Lane partition, memory BIST at the core clock

set sdc_mode bist
set sdc_dir [file dirname [file normalize [info script]]]
source [file join $sdc_dir clocks.sdc]

# Mode straps from the top, static for the whole mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_mode]

source [file join $sdc_dir environment.sdc]
source [file join $sdc_dir ports.sdc]
