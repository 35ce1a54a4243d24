# Wire budget of the top's regions against global routing: for each cut, the
# nets whose route guides cross it on each layer and the tracks that the
# layer offers there after the power straps

source $::env(PROJECT_ROOT)/flow/dbmd_cluster/regions.tcl


# A cut is a line: "x" at a fixed x from y0 to y1, crossed by horizontal
# wires, or "y" at a fixed y from x0 to x1, crossed by vertical ones
set cuts {}
proc add_cut {label axis at from to {only {}}} {
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend ::cuts [list $label $axis [expr {round($at * $scale)}] [expr {round($from * $scale)}] [expr {round($to * $scale)}] $only]
}

proc crosses {box axis at from to} {
  if {$axis eq "x"} {
    return [expr {[$box xMin] < $at && [$box xMax] > $at && [$box yMax] > $from && [$box yMin] < $to}]
  }
  return [expr {[$box yMin] < $at && [$box yMax] > $at && [$box xMax] > $from && [$box xMin] < $to}]
}

# Cuts
lassign $lane(0) - lane0_y0 - -
add_cut "lane 0 pins, across the gap to the hub" x [expr {($gap_x0 + $hub_x0) / 2}] $lane0_y0 [expr {$lane0_y0 + 110}]
foreach index {1 2 3 4 5 6 7} {
  lassign $port_channel($index) x0 x1
  lassign $lane($index) - y0 - y1
  set y [expr {$index in {1 2 4} ? $y1 + 0.5 : $y0 - 0.5}]
  add_cut "lane $index port channel at its mouth" y $y $x0 $x1
}
add_cut "M7 over lane 4, between hub and spine" y [expr {($spine_y1 + $row_y0) / 2}] $under_x0 $under_x1 M7
add_cut "spine, right of lane 4's channel" x [expr {[lindex $port_channel(4) 1] + 2}] $core_y0 $spine_y1
add_cut "spine, left of lane 4" x [expr {$under_x0 - 14}] $core_y0 $spine_y1
add_cut "strip, over lane 0" x [expr {([lindex $lane(0) 0] + [lindex $lane(0) 2]) / 2}] $strip_y0 $core_y1
add_cut "row channel, right of the inner corner" x [expr {$mid_x + 40}] $row_y0 $row_y1
add_cut "row channel, left of the hub" x [expr {$gap_x0 - 40}] $row_y0 $row_y1

# Signal routing layers of the top
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [[ord::get_db_tech] findLayer $name]
}
proc crossed_by {layer axis} {
  return [expr {([$layer getDirection] eq "HORIZONTAL") == ($axis eq "x")}]
}

# Tracks after the straps, which take their width and spacing
array set used {}
array set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      foreach cut $::cuts {
        lassign $cut label axis at from to
        if {[$layer getName] ni {M2 M3 M4 M5 M6 M7}} {
          continue
        }
        if {[crossed_by $layer $axis] && [crosses $box $axis $at $from $to]} {
          set width [expr {$axis eq "x" ? [$box getDY] : [$box getDX]}]
          set key $label,[$layer getName]
          set blocked($key) [expr {[info exists blocked($key)] ? $blocked($key) : 0}]
          incr blocked($key) [expr {int(ceil(double($width + [$layer getSpacing]) / [$layer getPitch]))}]
        }
      }
    }
  }
}

# Nets whose guides cross each cut, once a layer
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  array unset seen
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    foreach cut $::cuts {
      lassign $cut label axis at from to
      set key $label,[$layer getName]
      if {![info exists seen($key)] && [crossed_by $layer $axis] && [crosses $box $axis $at $from $to]} {
        set seen($key) 1
        set used($key) [expr {[info exists used($key)] ? $used($key) + 1 : 1}]
      }
    }
  }
}

set stream [open $::env(REPORTS_DIR)/grt/budget.txt w]
puts $stream "Wire budget at global route: nets whose guides cross each cut, against the tracks left by the straps"
foreach cut $::cuts {
  lassign $cut label axis at from to
  set total_used 0
  set total_tracks 0
  set parts {}
  set only [lindex $cut 5]
  foreach layer $layers {
    if {![crossed_by $layer $axis] || ($only ne "" && [$layer getName] ni $only)} {
      continue
    }
    set key $label,[$layer getName]
    set tracks [expr {($to - $from) / [$layer getPitch] - ([info exists blocked($key)] ? $blocked($key) : 0)}]
    set count [expr {[info exists used($key)] ? $used($key) : 0}]
    lappend parts [format "%s %d/%d" [$layer getName] $count $tracks]
    incr total_used $count
    incr total_tracks $tracks
  }
  puts $stream [format "%-40s %5d of %5d tracks (%3.0f%%): %s" $label $total_used $total_tracks \
    [expr {100.0 * $total_used / max($total_tracks, 1)}] [join $parts {, }]]
}
close $stream
