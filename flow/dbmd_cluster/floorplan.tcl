# Top outline: a 3:2 rectangle whose upper-right quarter is left to the
# chip's host DMA engine, sized from the placed lane

source $::env(COMMON_FLOW)/setup.tcl

set lane [[ord::get_db] findMaster dbmd_lane]
if {$lane eq "NULL"} {
  utl::error FLW 841 "No dbmd_lane abstract loaded"
}
set lane_width [dbu [$lane getWidth]]
set lane_height [dbu [$lane getHeight]]
set channel [snap_down $::env(LANE_CHANNEL) 0.192]

# The long arm holds six lanes, each with its port channel on its right, and
# sets the width. The height follows from the 3:2 outline, and the lower half
# must hold the spine, one lane and the row channel. Half the height is a
# whole number of rows and half the width a whole number of sites, so that
# the notch's edges fall on the row and site grid.
set margin 1.08
set width [expr {2 * $margin + 6 * ($lane_width + $channel)}]
set height [snap_up [expr {$width / 1.5}] 0.54]
set width [snap_up [expr {1.5 * $height}] 3.456]
set spine [expr {$height / 2 - $channel - $lane_height}]
if {$spine < $::env(SPINE_HEIGHT)} {
  utl::error FLW 842 [format "The lower half leaves a %.1f um spine, %.1f um needed" $spine $::env(SPINE_HEIGHT)]
}

# The upper-left quarter holds two lanes, the gap beside the hub and the hub
set hub [expr {$width / 2 - $margin - 2 * ($lane_width + $channel)}]
if {$hub < $::env(HUB_WIDTH)} {
  utl::error FLW 843 [format "The upper-left quarter leaves a %.1f um hub, %.1f um needed" $hub $::env(HUB_WIDTH)]
}

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"

flow_status [format "dbmd_cluster outline %.3f x %.3f um around lanes of %.3f x %.3f um, spine %.1f um, hub %.1f um" \
  $width $height $lane_width $lane_height $spine $hub]
