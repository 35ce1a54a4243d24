# APB registers placed by hand in the spine above their pins on the bottom
# edge, and held there (FIRM) through global placement. Left to the placer they
# follow the wide command and status buses up to the dispatcher strip, 500 um
# from their pins, and the APB read decode from pin to pin misses its budget.

source $::env(COMMON_FLOW)/setup.tcl

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Centre of the APB pins
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend pin_x [expr {[dbu [$box xMin]] + [dbu [$box xMax]]}]
  }
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / (2.0 * [llength $pin_x])}]

# Sites already taken in the spine
set spine_y1 [expr {$core_y0 + $::env(SPINE_HEIGHT) - 5.0}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    if {[dbu [$box yMin]] <= $spine_y1} {
      lappend taken [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    }
  }
}

set row_orient [dict create]
foreach site_row [$block getRows] {
  dict set row_orient [format %.3f [dbu [lindex [$site_row getOrigin] 1]]] [$site_row getOrient]
}

# Registers in name order, in columns of 60 on every other row, from the
# column at the pins' centre outwards to both sides
set named {}
foreach inst [insts_named u_apb_registers/*] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend named [list [$inst getName] $inst]
  }
}
set row_height 0.27
set site_width 0.054
set first_y [expr {$core_y0 + 10 * $row_height}]
set rows_per_column 60
set column 0
set row 0
set placed 0
foreach entry [lsort -dictionary -index 0 $named] {
  set inst [lindex $entry 1]
  set width [dbu [[$inst getMaster] getWidth]]
  while 1 {
    set side [expr {$column % 2 ? -1 : 1}]
    set column_x [expr {$centre_x + $side * 3.0 * (($column + 1) / 2)}]
    set y [expr {$first_y + 2 * $row * $row_height}]
    set x [expr {$core_x0 + floor(($column_x - $core_x0) / $site_width) * $site_width}]
    incr row
    if {$row >= $rows_per_column} {
      set row 0
      incr column
    }
    set free 1
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 - 1e-6 && $x0 < $x + $width - 1e-6 && abs($y - $y0) < 1e-6} {
        set free 0
        break
      }
    }
    if {$free && [dict exists $row_orient [format %.3f $y]]} {
      break
    }
  }
  $inst setOrient [dict get $row_orient [format %.3f $y]]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  incr placed
}
flow_status [format "dbmd_cluster %d APB registers placed in the spine around x %.1f um" $placed $centre_x]
