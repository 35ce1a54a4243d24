# Placed timing, area and picture of a block, read by the run records

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/setup.tcl
source $::env(COMMON_FLOW)/picture.tcl

load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(REPORTS_DIR)/placed
file mkdir $out
set design $::env(DESIGN_NAME)

# Setup at the slow corner in func
set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set stream [open $out/timing.txt w]
puts $stream [format "%s placed, %s, func: WNS %.1f ps, TNS %.1f ps" $design $::env(CORNER) $wns $tns]
close $stream
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_clock_skew > $out/clock.txt

# Area and utilization over the core, macros counted in
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
lassign [core_box] x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set stream [open $out/area.txt w]
puts $stream [format "%s placed: %d cells, %.0f um2 of cells, %.0f um2 of macros, core %.0f um2, utilization %.1f%%" \
  $design $cells $cell_area $macro_area $core_area $utilization]
dict for {flavour count} $flavours {
  puts $stream [format "  %-4s %6d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $stream

flow_status [format "%s placed: WNS %.1f ps, TNS %.1f ps at %s, %d cells, utilization %.1f%%" \
  $design $wns $tns $::env(CORNER) $cells $utilization]

save_layout_picture $out/placed.png 480
