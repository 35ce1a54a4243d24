# Top pins: documents on the notch's vertical edge beside the hub, rows on its
# horizontal edge from the inner corner, APB and test on the bottom edge

source $::env(COMMON_FLOW)/setup.tcl

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[lsearch -exact $names $name] < 0 && [lsearch -exact $group $name] < 0} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Pins alternate between two layers, two to a 0.192 um step, which is a
# whole number of tracks on M4 and M6 and on M5 and M7. Each
# pin is as wide as its layer's wire and centred on that layer's own track,
# since a wider pin breaks the width table and the rectangle-only rule where
# the router's wire meets it.
proc layer_track {layer direction} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set pattern [expr {$direction eq "up" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
  return [list [dbu [lindex $pattern 0]] [dbu [$tech_layer getWidth]]]
}

proc place_pin_row {names layers direction x y} {
  set step 0.192
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [layer_track $layer $direction] offset width
    if {$direction eq "up"} {
      place_pin -pin_name $name -layer $layer -location [list $x [expr {$y + $offset}]] -pin_size [list 0.240 $width]
      if {$index % 2} { set y [expr {$y + $step}] }
    } else {
      place_pin -pin_name $name -layer $layer -location [list [expr {$x + $offset}] $y] -pin_size [list $width 0.240]
      if {$index % 2} { set x [expr {$x + $step}] }
    }
    incr index
  }
  return [expr {$direction eq "up" ? $y : $x}]
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set mid_x [expr {($die_x0 + $die_x1) / 2}]
set mid_y [expr {($die_y0 + $die_y1) / 2}]
set lane_width [dbu [[[ord::get_db] findMaster dbmd_lane] getWidth]]
set pitch [expr {$lane_width + [snap_down $::env(LANE_CHANNEL) 0.192]}]

# Document stream on the notch's vertical edge, two fifths of the way up the
# hub. The broadcast leaves the hub downwards to six lanes and sideways to two,
# so the dispatcher sits in the hub's lower half.
set doc_names [ports_in_order {s_axis_doc_tvalid s_axis_doc_tready s_axis_doc_tlast s_axis_doc_tkeep* s_axis_doc_tdata*}]
set doc_span [expr {[llength $doc_names] * 0.096}]
set doc_y [snap_down [expr {$mid_y + 0.4 * ($core_y1 - $mid_y) - $doc_span / 2}] 0.192]
place_pin_row $doc_names {M4 M6} up [expr {$mid_x - 0.120}] $doc_y

# Clock and core reset on the same edge near the inner corner, next to the
# group clock gates
place_pin_row {clk rst_n} {M4 M6} up [expr {$mid_x - 0.120}] [snap_up [expr {$mid_y + 20.0}] 0.192]

# Row stream on the notch's horizontal edge, from the inner corner
set row_names [ports_in_order {m_axis_row_tvalid m_axis_row_tready m_axis_row_tlast m_axis_row_tuser m_axis_row_tdata*}]
set row_x [snap_up [expr {$mid_x + 2.0}] 0.192]
place_pin_row $row_names {M5 M7} right $row_x [expr {$mid_y - 0.120}]

# Bottom edge under the lane below the hub: APB and BIST, then the test
# controls and the top's own chains
set hub_lane_x [expr {$core_x0 + 2 * $pitch}]
set bottom_names [ports_in_order {pclk presetn apb_* mbist_*}]
set x [snap_up [expr {$hub_lane_x + 30.0}] 0.192]
set x [place_pin_row $bottom_names {M5 M7} right $x [expr {$die_y0 + 0.120}]]
set test_names {test_mode scan_en}
foreach chain {32 33 34 35} {
  lappend test_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $test_names {M5 M7} right [snap_up [expr {$x + 10.0}] 0.192] [expr {$die_y0 + 0.120}]

# Scan ports of each group: chain 8g+k enters lane 2g and leaves lane 2g+1,
# at the foot of the port channel that leads to each lane's pins. The lanes'
# columns follow the placement in macros.tcl.
set lane_column {0 1 1 1 2 0 3 0 4 2 5 3 6 4 7 5}
foreach group {0 1 2 3} {
  set first [expr {8 * $group}]
  set ins {}
  set outs {}
  for {set chain $first} {$chain < $first + 8} {incr chain} {
    lappend ins "scan_in\[$chain\]"
    lappend outs "scan_out\[$chain\]"
  }
  set in_column [dict get $lane_column [expr {2 * $group}]]
  set out_column [dict get $lane_column [expr {2 * $group + 1}]]
  set in_x [expr {$core_x0 + $in_column * $pitch + $lane_width + 2.0}]
  set out_x [expr {$core_x0 + $out_column * $pitch + $lane_width + 6.0}]
  place_pin_row $ins {M5 M7} right [snap_up $in_x 0.192] [expr {$die_y0 + 0.120}]
  place_pin_row $outs {M5 M7} right [snap_up $out_x 0.192] [expr {$die_y0 + 0.120}]
}

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 861 "Top ports without a pin position: $unplaced"
}
