# Regions of the top between the lanes, from the placed lane instances

set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set mid_x [expr {($die_x0 + $die_x1) / 2}]
set mid_y [expr {($die_y0 + $die_y1) / 2}]

for {set index 0} {$index < 8} {incr index} {
  set box [[$block findInst u_lane$index] getBBox]
  set lane($index) [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

# Lower row: lanes 3, 1, 4, 5, 6 and 7 from the left, each with its port
# channel on its right. Upper row: lanes 2 and 0, then the gap and the hub.
lassign $lane(1) - spine_y1 - row_y0
lassign $lane(0) - row_y1 gap_x0 strip_y0
set channel [expr {[lindex $lane(4) 0] - [lindex $lane(1) 2]}]
set hub_x0 [expr {$gap_x0 + $channel}]
set hub_x1 $mid_x

# The lane under the hub, whose M7 carries the spine lanes' bundle
lassign $lane(4) under_x0 - under_x1 -

# Port channel of each lane, right of it
foreach index {0 1 2 3 4 5 6 7} {
  set port_channel($index) [list [lindex $lane($index) 2] [expr {[lindex $lane($index) 2] + $channel}]]
}
