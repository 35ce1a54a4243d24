# Regions of the top between the lanes, from the placed lane instances

set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set mid_y [expr {($die_y0 + $die_y1) / 2}]

foreach index {0 1 2 4 5 6 7} {
  set box [[$block findInst u_lane$index] getBBox]
  set lane($index) [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}
lassign $lane(0) column0_x0 spine_y1 ch01_x0 row_y0
lassign $lane(1) ch01_x1 - ch12_x0 -
lassign $lane(2) - row_y1 - strip_y0
lassign $lane(4) ch12_x1 - hub_x0 -
lassign $lane(6) hub_x1 - ch67_x0 top_y0
lassign $lane(7) ch67_x1 - - -

# Lane columns on the left, whose upper and lower lanes only M7 crosses
set columns [list [list $column0_x0 $ch01_x0] [list $ch01_x1 $ch12_x0] [list $ch12_x1 $hub_x0]]
