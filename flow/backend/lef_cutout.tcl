# Pin cut-outs in the lane's abstract. write_abstract_lef -bloat_occupied_layers
# covers each occupied layer with one obstruction over the whole outline, the
# lane's own pins included, so the top's router can reach a pin only through an
# obstruction. This rewrites the LEF with each signal pin's shape, grown by its
# layer's pitch, cut out of the obstructions on its layer, and then checks that
# no signal pin overlaps an obstruction on its layer.
#
# The obstructions on a layer with cut-outs are given the layer's minimum
# width as their design rule width. The router takes an obstruction wider than
# that for a wide shape, which on M4 needs 72 nm to a parallel wire, and a
# minimum-width stub on a pin's track is one pitch (48 nm) from the edge of its
# cut-out, so without it the pin access of the top's router found no access
# point on any of the lane's pins (DRT-0073). The lane's metal next to the
# cut-outs and the outline is of minimum width, which make pin-cutouts checks
# on the routed lane.

# Rectangles of r less the holes, as bands across the holes' edges
proc lef_subtract {r holes} {
  lassign $r x0 y0 x1 y1
  set clipped {}
  set ys [list $y0 $y1]
  foreach h $holes {
    lassign $h hx0 hy0 hx1 hy1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} continue
    set h [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
    lappend clipped $h
    lappend ys [lindex $h 1] [lindex $h 3]
  }
  if {![llength $clipped]} {
    return [list $r]
  }
  set ys [lsort -integer -unique $ys]
  set out {}
  set band {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set ya [lindex $ys $i]
    set yb [lindex $ys [expr {$i + 1}]]
    set cover {}
    foreach h $clipped {
      if {[lindex $h 1] <= $ya && [lindex $h 3] >= $yb} {
        lappend cover [list [lindex $h 0] [lindex $h 2]]
      }
    }
    set spans {}
    set x $x0
    foreach segment [lsort -integer -index 0 $cover] {
      lassign $segment a b
      if {$a > $x} {
        lappend spans [list $x $a]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < $x1} {
      lappend spans [list $x $x1]
    }
    if {[llength $band] && [lindex $band 0] eq $spans} {
      lset band 2 $yb
      continue
    }
    if {[llength $band]} {
      foreach s [lindex $band 0] {
        lappend out [list [lindex $s 0] [lindex $band 1] [lindex $s 1] [lindex $band 2]]
      }
    }
    set band [list $spans $ya $yb]
  }
  foreach s [lindex $band 0] {
    lappend out [list [lindex $s 0] [lindex $band 1] [lindex $s 1] [lindex $band 2]]
  }
  return $out
}

proc lef_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Signal pins' rectangles and the obstructions, by layer, in database units
proc lef_read_shapes {lines dbu} {
  set pins [dict create]
  set obs [dict create]
  set section ""
  set use SIGNAL
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set section pin; set use SIGNAL }
      OBS { set section obs }
      USE { set use [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        set r {}
        foreach v [lrange $words 1 4] {
          lappend r [expr {round($v * $dbu)}]
        }
        if {$section eq "obs"} {
          dict lappend obs $layer $r
        } elseif {$section eq "pin" && $use ni {POWER GROUND}} {
          dict lappend pins $layer $r
        }
      }
      END {
        if {$section eq "obs" || [llength $words] == 2} {
          set section ""
        }
      }
    }
  }
  list $pins $obs
}

proc lef_pin_cutouts {path} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set digits [expr {int(ceil(log10($dbu)))}]
  set stream [open $path r]
  set lines [split [read $stream] \n]
  close $stream
  lassign [lef_read_shapes $lines $dbu] pins obs
  if {![dict size $obs] || ![dict size $pins]} {
    error "lef_pin_cutouts: no obstructions or no signal pins in $path"
  }
  set holes [dict create]
  dict for {layer rects} $pins {
    set pitch [[$tech findLayer $layer] getPitch]
    foreach r $rects {
      lassign $r x0 y0 x1 y1
      dict lappend holes $layer [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
    }
  }
  set out {}
  set section ""
  set layer ""
  set before 0
  set after 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && $key eq "END"} {
      set section ""
    } elseif {$section eq "obs" && $key eq "LAYER"} {
      set layer [lindex $words 1]
      if {[dict exists $holes $layer]} {
        set width [format %.${digits}f [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]]
        lappend out "    LAYER $layer DESIGNRULEWIDTH $width ;"
        continue
      }
    } elseif {$section eq "obs" && $key eq "RECT" && [dict exists $holes $layer]} {
      set r {}
      foreach v [lrange $words 1 4] {
        lappend r [expr {round($v * $dbu)}]
      }
      incr before
      foreach s [lef_subtract $r [dict get $holes $layer]] {
        set values {}
        foreach v $s {
          lappend values [format %.${digits}f [expr {double($v) / $dbu}]]
        }
        lappend out "      RECT [join $values { }] ;"
        incr after
      }
      continue
    }
    lappend out $line
  }
  set covered [lef_covered_pins $out $dbu]
  if {$covered} {
    error "lef_pin_cutouts: $covered signal pins still overlap an obstruction in $path"
  }
  set stream [open $path w]
  puts -nonewline $stream [join $out \n]
  close $stream
  return [list $before $after]
}

# Signal pins that overlap an obstruction on their own layer
proc lef_covered_pins {lines dbu} {
  lassign [lef_read_shapes $lines $dbu] pins obs
  set covered 0
  dict for {layer rects} $pins {
    if {![dict exists $obs $layer]} continue
    foreach r $rects {
      foreach o [dict get $obs $layer] {
        if {[lef_overlaps $r $o]} {
          incr covered
          break
        }
      }
    }
  }
  return $covered
}
