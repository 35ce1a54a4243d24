# Lane pins, all on the right edge, grouped by interface from the bottom up

source $::env(COMMON_FLOW)/setup.tcl

# Ports matching the patterns, each bus in bit order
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

# Places pins upwards from y at one pin every four M4 tracks and returns the
# next free position
proc place_pin_group {names x y} {
  set pitch 0.192
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set edge $die_x1
set gap 1.92

# The row port and the broadcast sit at the bottom end, next to the top's spine
set y [expr {$die_y0 + 2.004}]
set y [place_pin_group [ports_in_order {row_valid row_last row_data* row_done row_req}] $edge $y]
set y [expr {$y + $gap}]
set y [place_pin_group [ports_in_order {doc_valid doc_sel doc_last doc_bytes* doc_inject* doc_data* doc_credit}] $edge $y]
set y [expr {$y + $gap}]
set y [place_pin_group [ports_in_order {rst_n cfg_* stat_*}] $edge $y]
set y [expr {$y + $gap}]
set y [place_pin_group [ports_in_order {bist_*}] $edge $y]
set y [expr {$y + $gap}]
set y [place_pin_group [ports_in_order {test_mode scan_en scan_in* scan_out*}] $edge $y]

# The clock enters at mid-height to shorten the lane's own tree
set clock_y [expr {max($y + $gap, [snap_down [expr {($die_y0 + $die_y1) / 2}] 0.048] + 0.012)}]
place_pin_group [ports_in_order {clk}] $edge $clock_y

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 801 "Lane ports without a pin position: $unplaced"
}
