# Lane outline: an upright 1:1.6 rectangle at the target utilization

source $::env(COMMON_FLOW)/setup.tcl

lassign [netlist_area] cell_area macro_area
set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
set aspect $::env(LANE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The core is a whole number of rows, the die a whole number of 0.192 um
# steps (the common pitch of the M4 and M6 tracks), so that the lane's pins
# and straps land on the top's tracks however it is stacked. The top margin
# takes up the difference.
set margin 1.08
set core_width [snap_up [expr {sqrt($core_area / $aspect)}] 0.432]
set core_height [snap_up [expr {$aspect * $core_width}] 0.27]
set width [expr {$core_width + 2 * $margin}]
set height [snap_up [expr {$core_height + 2 * $margin}] 0.192]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"

flow_status [format "dbmd_lane outline %.3f x %.3f um from %.0f um2 of cells and %.0f um2 of macros" \
  $width $height $cell_area $macro_area]
