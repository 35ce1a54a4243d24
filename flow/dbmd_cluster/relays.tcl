# Relay and core control registers placed by hand and held (FIRM) through
# global placement, so that the wide buses cross the lanes on M7 and run
# along the strip and the spine, and the 12 um channels carry only the last
# hop to each lane's pins. Left to the placer, the relays and the collector
# spread into the channels, and global route overflowed over the lanes.

source $::env(COMMON_FLOW)/setup.tcl

source $::env(PROJECT_ROOT)/flow/dbmd_cluster/regions.tcl

set row_orient [dict create]
foreach site_row [$block getRows] {
  dict set row_orient [format %.3f [dbu [lindex [$site_row getOrigin] 1]]] [$site_row getOrient]
}

# Taken sites by row, from everything placed so far
proc taken_sites {} {
  set taken [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
      set box [$inst getBBox]
      dict lappend taken [format %.3f [dbu [$box yMin]]] [list [dbu [$box xMin]] [dbu [$box xMax]]]
    }
  }
  return $taken
}

proc site_free {taken x y width} {
  set key [format %.3f $y]
  if {![dict exists $taken $key]} {
    return 1
  }
  foreach span [dict get $taken $key] {
    lassign $span x0 x1
    if {$x < $x1 - 1e-6 && $x0 < $x + $width - 1e-6} {
      return 0
    }
  }
  return 1
}

# Scan flops of a pattern, in bit order
proc bank_flops {pattern} {
  set named {}
  foreach inst [insts_named $pattern] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set flops {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend flops [lindex $entry 1]
  }
  return $flops
}

# Flops in columns of every other row inside a box, bottom to top and then
# left to right, each column 3 um wide
proc place_bank {pattern x0 y0 x1 y1} {
  upvar row_orient row_orient
  lassign [core_box] core_x0 core_y0
  set flops [bank_flops $pattern]
  if {[llength $flops] == 0} {
    utl::error FLW 871 "No registers match $pattern"
  }
  set taken [taken_sites]
  set row_height 0.27
  set site_width 0.054
  set first_y [expr {$core_y0 + ceil(($y0 - $core_y0) / $row_height) * $row_height}]
  set column_x $x0
  set y $first_y
  set placed 0
  foreach inst $flops {
    set width [dbu [[$inst getMaster] getWidth]]
    while 1 {
      if {$y + $row_height > $y1 + 1e-6} {
        set y $first_y
        set column_x [expr {$column_x + 3.0}]
      }
      if {$column_x + $width > $x1 + 1e-6} {
        utl::error FLW 872 [format "%s does not fit in %.1f %.1f %.1f %.1f after %d registers" \
          $pattern $x0 $y0 $x1 $y1 $placed]
      }
      set x [expr {$core_x0 + ceil(($column_x - $core_x0) / $site_width) * $site_width}]
      set this_y $y
      set y [expr {$y + 2 * $row_height}]
      set key [format %.3f $this_y]
      if {[dict exists $row_orient $key] && [site_free $taken $x $this_y $width]} {
        break
      }
    }
    $inst setOrient [dict get $row_orient $key]
    $inst setLocation [um $x] [um $this_y]
    $inst setPlacementStatus FIRM
    dict lappend taken $key [list $x [expr {$x + $width}]]
    incr placed
  }
  flow_status [format "dbmd_cluster %d registers of %s placed in %.1f %.1f %.1f %.1f" \
    $placed $pattern $x0 $y0 $x1 $y1]
}

# Broadcast relays. Lanes 2 and 3 take theirs straight down their channel
# from the strip. Lanes 0 and 1 take theirs over lane 2 on M7 to a second
# stage in the row channel, and then down their channel from above, since
# their rows leave that channel downwards into the spine.
set halo 1.2
place_bank u_relay_group1_doc/q* [expr {$ch01_x0 - 40}] [expr {$strip_y0 + $halo}] [expr {$ch01_x1 + 40}] [expr {$strip_y0 + 22}]
place_bank u_relay_group0_doc/g_stages* [expr {$ch01_x0 - 40}] [expr {$strip_y0 + 24}] [expr {$ch01_x1 + 40}] [expr {$strip_y0 + 46}]
place_bank u_relay_group0_doc/q* [expr {$ch01_x0 - 75}] [expr {$row_y0 + $halo}] [expr {$ch01_x0 - 1}] [expr {$row_y1 - $halo}]

# Lanes 4 and 5 share one stage in the row channel beside lane 5, one hop
# over lane 5 from the strip. Lane 5 is reached up its channel, lane 4 over
# lane 4 on M7 through the spine.
place_bank u_relay_group2_doc/q* [expr {$ch12_x1 + 2}] [expr {$row_y0 + $halo}] [expr {$ch12_x1 + 62}] [expr {$row_y1 - $halo}]

# Lanes 6 and 7: a first stage in the row channel next to it, and a second
# stage above lanes 6 and 7, reached along the row channel and the top of
# the hub. Their wires go down the lanes' channel from above, since the
# rows leave it downwards into the spine.
place_bank u_relay_group3_doc/g_stages* [expr {$ch12_x1 + 64}] [expr {$row_y0 + $halo}] [expr {$hub_x0 - 1}] [expr {$row_y1 - $halo}]
place_bank u_relay_group3_doc/q* [expr {$hub_x1 + 10}] [expr {$top_y0 + $halo}] [expr {$ch67_x0 - 2}] [expr {$mid_y - 2.5}]

# Row relays in the hub, on the side where each lane's rows come in: lanes
# 0, 1, 6 and 7 from the spine, lanes 2 and 3 over lane 1 on M7 and through
# the spine, lane 5 along the row channel, and lane 4 beside its pins
place_bank u_relay_lane4_row/q* [expr {$hub_x0 + $halo}] [expr {$spine_y1 + 1}] [expr {$hub_x0 + 22}] [expr {$spine_y1 + 30}]
place_bank u_relay_lane0_row/q* [expr {$hub_x0 + 24}] [expr {$spine_y1 + 1}] [expr {$hub_x0 + 58}] [expr {$spine_y1 + 30}]
place_bank u_relay_lane1_row/q* [expr {$hub_x0 + 60}] [expr {$spine_y1 + 1}] [expr {$hub_x0 + 94}] [expr {$spine_y1 + 30}]
place_bank u_relay_lane6_row/q* [expr {$hub_x1 - 60}] [expr {$spine_y1 + 1}] [expr {$hub_x1 - 26}] [expr {$spine_y1 + 30}]
place_bank u_relay_lane7_row/q* [expr {$hub_x1 - 24}] [expr {$spine_y1 + 1}] [expr {$hub_x1 - $halo}] [expr {$spine_y1 + 30}]
place_bank u_relay_lane2_row/q* [expr {$hub_x0 + 8}] [expr {$spine_y1 - 30}] [expr {$hub_x0 + 42}] [expr {$spine_y1 - 2}]
place_bank u_relay_lane3_row/q* [expr {$hub_x0 + 44}] [expr {$spine_y1 - 30}] [expr {$hub_x0 + 78}] [expr {$spine_y1 - 2}]
place_bank u_relay_lane5_row/q* [expr {$hub_x0 + $halo}] [expr {$row_y0 - 40}] [expr {$hub_x0 + 34}] [expr {$row_y0 - 10}]

# Core control in the spine left of the APB registers, with its trie word
# registers one hop above it in the row channel and one hop below the
# dispatcher, both over lanes 1 and 3 on M7
place_bank u_core_control/trie_* [expr {$ch01_x1 + 2}] [expr {$row_y0 + $halo}] [expr {$ch12_x0 - 2}] [expr {$row_y1 - $halo}]
place_bank u_core_control/* [expr {$ch01_x1 + 4}] [expr {$core_y0 + 3}] [expr {$ch12_x0 - 4}] [expr {$spine_y1 - 3}]
