# Top pins: documents on the notch's vertical edge above the upper row, rows
# on its horizontal edge beside the collector, APB and test on the bottom edge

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
# whole number of tracks on M4 and M6 and on M5 and M7.
proc place_pin_row {names layers direction x y} {
  set step 0.192
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    if {$direction eq "up"} {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.240 0.048}
      if {$index % 2} { set y [expr {$y + $step}] }
    } else {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.048 0.240}
      if {$index % 2} { set x [expr {$x + $step}] }
    }
    incr index
  }
  return [expr {$direction eq "up" ? $y : $x}]
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set mid_x [expr {($die_x0 + $die_x1) / 2}]
set mid_y [expr {($die_y0 + $die_y1) / 2}]

# Document stream, in the middle of the dispatcher strip
set doc_names [ports_in_order {s_axis_doc_tvalid s_axis_doc_tready s_axis_doc_tlast s_axis_doc_tkeep* s_axis_doc_tdata*}]
set doc_span [expr {[llength $doc_names] * 0.096}]
set strip_y0 [expr {$die_y1 - $::env(STRIP_HEIGHT)}]
set doc_y [snap_down [expr {$strip_y0 + ($::env(STRIP_HEIGHT) - $doc_span) / 2}] 0.192]
place_pin_row $doc_names {M4 M6} up [expr {$mid_x - 0.120}] [expr {$doc_y + 0.012}]

# Row stream, just right of the inner corner
set row_names [ports_in_order {m_axis_row_tvalid m_axis_row_tready m_axis_row_tlast m_axis_row_tuser m_axis_row_tdata*}]
set row_x [snap_up [expr {$mid_x + 8.0}] 0.192]
place_pin_row $row_names {M5 M7} right [expr {$row_x + 0.012}] [expr {$mid_y + 0.120}]

# Bottom edge: APB and BIST under the left half, test and clocks below the hub
set bottom_names [ports_in_order {pclk presetn apb_* mbist_*}]
set x [snap_up [expr {$mid_x - 60.0 - [llength $bottom_names] * 0.096}] 0.192]
place_pin_row $bottom_names {M5 M7} right [expr {$x + 0.012}] [expr {$die_y0 + 0.120}]
set test_names [ports_in_order {test_mode scan_en scan_in* scan_out* rst_n clk}]
set x [snap_up [expr {$mid_x + 10.0}] 0.192]
place_pin_row $test_names {M5 M7} right [expr {$x + 0.012}] [expr {$die_y0 + 0.120}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 861 "Top ports without a pin position: $unplaced"
}
