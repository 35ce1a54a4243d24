# Lane placement and the notch over the upper-right quarter

source $::env(COMMON_FLOW)/setup.tcl

set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set mid_x [expr {($die_x0 + $die_x1) / 2}]
set mid_y [expr {($die_y0 + $die_y1) / 2}]

set lanes [insts_of_master dbmd_lane]
if {[llength $lanes] != 8} {
  utl::error FLW 851 "Expected 8 lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [dbu [$lane_master getWidth]]
set lane_height [dbu [$lane_master getHeight]]

# Lane origins stay on 0.192 um in y, the common step of the M4 and M6
# tracks, so that the lane pins land on the top's tracks. The lower row sits
# as high as the row channel under the notch allows, which leaves the
# tallest spine.
set channel [snap_down $::env(LANE_CHANNEL) 0.192]
set pitch [expr {$lane_width + $channel}]
set lower_y [snap_down [expr {$mid_y - $channel - $lane_height}] 0.192]
set upper_y [expr {$lower_y + $lane_height + $channel}]
for {set column 0} {$column < 6} {incr column} {
  set column_x($column) [expr {$core_x0 + $column * $pitch}]
}
if {$column_x(5) + $lane_width + $channel > $core_x1 + 1e-6 || $column_x(2) + $lane_width + $channel > $mid_x
    || $upper_y + $lane_height > $core_y1 || $lower_y < $::env(SPINE_HEIGHT)} {
  utl::error FLW 852 "Lanes do not fit the outline"
}

# Six lanes along the long arm and two in the upper-left quarter, left of the
# hub. Each group is a stacked or side-by-side pair. The outer upper lane is
# flipped, so that its pins lie at its upper end next to the strip.
set placement {
  u_lane0 1 upper R0
  u_lane1 1 lower R0
  u_lane2 0 upper MX
  u_lane3 0 lower R0
  u_lane4 2 lower R0
  u_lane5 3 lower R0
  u_lane6 4 lower R0
  u_lane7 5 lower R0
}

# A flipped lane's pins mirror about its middle, which is half an M4 track
# off the unflipped grid, so the lane moves by the rest to the nearest track
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_origin [dbu [lindex [$m4_grid getGridPatternY 0] 0]]
set m4_step [dbu [lindex [$m4_grid getGridPatternY 0] 2]]
proc track_offset {inst origin step} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "doc_valid"} {
      set box [$iterm getBBox]
      set y [expr {([dbu [$box yMin]] + [dbu [$box yMax]]) / 2}]
      set nearest [expr {$origin + round(($y - $origin) / $step) * $step}]
      return [expr {$nearest - $y}]
    }
  }
  utl::error FLW 854 "Lane [$inst getName] has no doc_valid pin"
}

foreach {name column row orient} $placement {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 853 "No lane instance $name"
  }
  set x $column_x($column)
  set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  set shift [track_offset $inst $m4_origin $m4_step]
  if {abs($shift) > 1e-4} {
    set y [expr {$y + $shift}]
    $inst setLocation [um $x] [um $y]
  }
  $inst setPlacementStatus LOCKED
  puts [format "Lane %s at %.3f %.3f %s" $name $x $y $orient]
}

# Notch: no cells and no wires over the upper-right quarter
odb::dbBlockage_create $block [um $mid_x] [um $mid_y] [um $die_x1] [um $die_y1]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [um $mid_x] [um $mid_y] [um $die_x1] [um $die_y1]
  }
}

# Rows across the notch are cut back to its vertical edge. So is the row just
# under it: its upper rail would lie on the notch's obstructions, where the
# grid leaves it out, and its cells' VSS pins would reach nothing.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[dbu [$box yMax]] <= $mid_y - 0.1 || [dbu [$box xMax]] <= $mid_x} {
    continue
  }
  set site [$row getSite]
  set site_width [dbu [$site getWidth]]
  set origin_x [dbu [$box xMin]]
  set sites [expr {int(floor(($mid_x - $origin_x) / $site_width + 1e-6))}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
      $sites [$site getWidth]
  }
}

flow_status [format "dbmd_cluster lanes placed, channels %.3f um, spine %.1f um, hub %.1f um" \
  $channel $lower_y [expr {$mid_x - $column_x(2)}]]
