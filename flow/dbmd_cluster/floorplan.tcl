# Top outline: a 3:2 rectangle whose upper-right quarter is left to the
# chip's host DMA engine, sized from the placed lane

source $::env(COMMON_FLOW)/setup.tcl

set lane [[ord::get_db] findMaster dbmd_lane]
if {$lane eq "NULL"} {
  utl::error FLW 841 "No dbmd_lane abstract loaded"
}
set lane_width [dbu [$lane getWidth]]
set lane_height [dbu [$lane getHeight]]
set channel $::env(LANE_CHANNEL)

# Two rows of lanes between the spine and the dispatcher strip, three
# lanes and two channels in the left half
set margin 2.16
set height [expr {$::env(SPINE_HEIGHT) + 2 * $lane_height + $channel + $::env(STRIP_HEIGHT)}]
set height [snap_up $height 8.64]
set width [snap_up [expr {1.5 * $height}] 3.456]
set left_width [expr {3 * $lane_width + 2 * $channel + 2 * $margin}]
if {$left_width > $width / 2} {
  utl::error FLW 842 [format "Three lanes need %.1f um, the left half has %.1f um" $left_width [expr {$width / 2}]]
}

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"

flow_status [format "dbmd_cluster outline %.3f x %.3f um around lanes of %.3f x %.3f um" \
  $width $height $lane_width $lane_height]
