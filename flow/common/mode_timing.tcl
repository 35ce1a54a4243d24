# Placed setup timing of a block in one sign-off mode, from that mode's own SDC

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/setup.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

set mode [file rootname [file tail $::env(MODE_SDC)]]
set out $::env(REPORTS_DIR)/placed
file mkdir $out

set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set line [format "%s placed, %s, %s: WNS %.1f ps, TNS %.1f ps" $::env(DESIGN_NAME) $::env(CORNER) $mode $wns $tns]
set stream [open $out/timing_$mode.txt w]
puts $stream $line
close $stream
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1 > $out/worst_paths_$mode.txt
flow_status $line
