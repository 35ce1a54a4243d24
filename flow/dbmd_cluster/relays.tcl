# Relay and core control registers placed by hand and held (FIRM) through
# global placement, so that the spine lanes' bundle crosses the lane under
# the hub on M7, every horizontal run lies in the hub, the spine or the
# strip, and the 12 um channels carry only the last hop to each lane's pins.
# Left to the placer, the relays spread into the channels, and global route
# overflowed over the lanes.

source $::env(COMMON_FLOW)/setup.tcl

source $::env(PROJECT_ROOT)/flow/dbmd_cluster/regions.tcl

set ::row_orient [dict create]
foreach site_row [$block getRows] {
  dict set ::row_orient [format %.3f [dbu [lindex [$site_row getOrigin] 1]]] [$site_row getOrient]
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

proc scan_flops {pattern} {
  set flops {}
  foreach inst [insts_named $pattern] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops of one stage of a relay: the last stage is named after the relay's
# output, the others after their slice of the stage array
proc relay_stage {relay stage} {
  set last [scan_flops $relay/q*]
  set width [llength $last]
  set earlier [scan_flops $relay/g_stages*]
  set stages [expr {[llength $earlier] / max($width, 1) + 1}]
  if {$width == 0 || $stage >= $stages} {
    utl::error FLW 873 "Relay $relay has no stage $stage"
  }
  if {$stage == $stages - 1} {
    return $last
  }
  set flops {}
  foreach inst $earlier {
    if {![regexp {stage\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
      utl::error FLW 874 "No stage index in [$inst getName]"
    }
    if {$bit / $width == $stage} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops in columns of every other row inside a box, bottom to top and then
# left to right, each column 3 um wide
proc place_bank {pattern x0 y0 x1 y1} {
  place_flops $pattern [bank_flops $pattern] $x0 $y0 $x1 $y1
}

proc place_flops {label flops x0 y0 x1 y1} {
  upvar #0 row_orient row_orient
  lassign [core_box] core_x0 core_y0
  set pattern $label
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

# Broadcast trunk: one stage in the hub for every lane, one in the spine
# under lane 4 for the spine lanes, one under lane 6 for the two far lanes,
# and a stage of their own for lane 2 in the strip and lane 7 beside its
# channel. The hub's stage sits on its left, next to the gap that leads to
# lanes 0 and 1 and above the crossing to the spine.
set halo 1.2
set spine_high [expr {$core_y0 + 36.0}]
place_flops hub_doc [relay_stage u_relay_doc_hub 0] [expr {$hub_x0 + $halo}] [expr {$row_y1 + 26}] [expr {$hub_x0 + 52}] [expr {$row_y1 + 80}]
place_flops spine_doc [relay_stage u_relay_doc_spine 0] [expr {$under_x0 + 40}] $spine_high [expr {$under_x0 + 75}] [expr {$spine_y1 - 2}]
place_flops far_doc [relay_stage u_relay_doc_far 0] [expr {[lindex $lane(6) 0] + 40}] $spine_high [expr {[lindex $lane(6) 0] + 75}] [expr {$spine_y1 - 2}]
place_flops lane2_doc [relay_stage u_relay_lane2_doc 0] [expr {[lindex $lane(0) 0] + 40}] [expr {$strip_y0 + $halo}] [expr {[lindex $lane(0) 0] + 75}] [expr {$strip_y0 + 28}]
place_flops lane7_doc [relay_stage u_relay_lane7_doc 0] [expr {[lindex $lane(7) 0] + 60}] $spine_high [expr {[lindex $lane(7) 0] + 95}] [expr {$spine_y1 - 2}]

# Row landings along the hub's lower edge, in the order in which their wires
# arrive: lanes 0 and 1 from the gap on the left, the spine lanes' merged
# transfers and their own status bits over lane 4, lane 4 up its channel on
# the right. Lane 2's rows come along the strip.
set band_y0 [expr {$row_y1 + $halo}]
set band_y1 [expr {$row_y1 + 24}]
set x $hub_x0
set landings {u_relay_lane0_row u_relay_lane1_row u_relay_spine_row u_relay_lane4_row}
set step 27
if {[llength [scan_flops u_relay_spine_row/q*]] == 0} {
  set landings {u_relay_lane0_row u_relay_lane1_row u_relay_lane3_row u_relay_lane5_row u_relay_lane6_row u_relay_lane7_row u_relay_lane4_row}
  set step 21
}
foreach relay $landings {
  set last [expr {[llength [scan_flops $relay/g_stages*]] / max([llength [scan_flops $relay/q*]], 1)}]
  place_flops [string range $relay 8 end] [relay_stage $relay $last] [expr {$x + $halo}] $band_y0 [expr {$x + $step - 1}] $band_y1
  set x [expr {$x + $step}]
  if {$relay eq "u_relay_spine_row"} {
    foreach index {3 5 6 7} {
      set status u_relay_lane${index}_status
      set last [expr {[llength [scan_flops $status/g_stages*]] / max([llength [scan_flops $status/q*]], 1)}]
      place_flops lane${index}_status [relay_stage $status $last] [expr {$x + $halo}] $band_y0 [expr {$x + 6}] $band_y1
      set x [expr {$x + 7}]
    }
  }
}
place_flops lane2_row [relay_stage u_relay_lane2_row 1] [expr {$hub_x0 + $halo}] [expr {$strip_y0 - 30}] [expr {$hub_x0 + 25}] [expr {$strip_y0 - 2}]
place_flops lane2_row_strip [relay_stage u_relay_lane2_row 0] [expr {[lindex $lane(0) 0] + 80}] [expr {$strip_y0 + $halo}] [expr {[lindex $lane(0) 0] + 115}] [expr {$strip_y0 + 28}]

# The collector's buffer and output registers right of the hub's stage and
# above the landings, between the landings and the row pins at the inner
# corner. Left to the placer, its logic filled the band of the landings and
# took 5,500 of the 17,700 nets that global routing ran through it.
place_bank u_collector/* [expr {$hub_x0 + 54}] [expr {$row_y1 + 26}] [expr {$hub_x1 - 2}] [expr {$row_y1 + 112}]

# Spine stages of the rows, at most about 350 um of wire apart, the last
# under lane 4 so that the climb over it is one hop
place_flops lane3_row_spine [relay_stage u_relay_lane3_row 0] [expr {$under_x0 + $halo}] $spine_high [expr {$under_x0 + 38}] [expr {$spine_y1 - 2}]
place_flops lane5_row_spine [relay_stage u_relay_lane5_row 0] [expr {$under_x1 - 35}] $spine_high [expr {$under_x1 + 2}] [expr {$spine_y1 - 2}]
place_flops lane6_row_spine [relay_stage u_relay_lane6_row 1] [expr {$under_x0 + 77}] $spine_high [expr {$under_x1 - 37}] [expr {$spine_y1 - 2}]
place_flops lane6_row_far [relay_stage u_relay_lane6_row 0] [expr {[lindex $lane(5) 0] + 100}] $spine_high [expr {[lindex $lane(5) 0] + 135}] [expr {$spine_y1 - 2}]
place_flops lane7_row_spine [relay_stage u_relay_lane7_row 1] [expr {[lindex $lane(5) 0] + 10}] $spine_high [expr {[lindex $lane(5) 0] + 45}] [expr {$spine_y1 - 2}]
place_flops lane7_row_far [relay_stage u_relay_lane7_row 0] [expr {[lindex $lane(6) 0] + 90}] $spine_high [expr {[lindex $lane(6) 0] + 125}] [expr {$spine_y1 - 2}]

# Core control in the spine beside the APB registers. The handshakes' held
# command and status between them are bounded to one core period, and in
# capture mode the APB registers run on the core clock with half a period
# from their pins, so both stay by the pins on the bottom edge. The trie word
# then climbs to the dispatcher over lane 4 as one register-to-register hop.
place_bank u_core_control/* [expr {$under_x0 + 60}] [expr {$core_y0 + 3}] [expr {$under_x1 - 4}] [expr {$spine_high - 3}]
