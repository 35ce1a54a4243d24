# Dispatcher input registers placed by hand in the hub, in columns beside the
# document pins on the notch's vertical edge, and held there (FIRM) through
# global placement. A fence around them made the placer diverge (GPL-0304).

source $::env(COMMON_FLOW)/setup.tcl

set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set mid_x [expr {($die_x0 + $die_x1) / 2}]

# Span of the document pins
set pin_y {}
foreach bterm [$block getBTerms] {
  if {[string match s_axis_doc_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend pin_y [dbu [$box yMin]]
  }
}
set pins_y0 [tcl::mathfunc::min {*}$pin_y]
set pins_y1 [tcl::mathfunc::max {*}$pin_y]

# Sites taken by taps and endcaps beside the pins
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    if {[dbu [$box xMin]] >= $mid_x - 40.0} {
      lappend taken [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    }
  }
}
proc site_free {x y width taken} {
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 - 1e-6 && $x0 < $x + $width - 1e-6 && abs($y - $y0) < 1e-6} {
      return 0
    }
  }
  return 1
}

# Registers in bit order, in columns on every other row over the pins' span,
# from the column nearest the pins leftwards
set named {}
foreach inst [insts_named u_dispatcher/doc_*] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend named [list [$inst getName] $inst]
  }
}
set flops {}
foreach entry [lsort -dictionary -index 0 $named] {
  lappend flops [lindex $entry 1]
}
lassign [core_box] core_x0 core_y0
set row_height 0.27
set site_width 0.054
set first_y [expr {$core_y0 + ceil(($pins_y0 - $core_y0) / $row_height) * $row_height}]
set rows_per_column [expr {max(20, int(($pins_y1 - $pins_y0) / (2 * $row_height)))}]
set row_orient [dict create]
foreach site_row [$block getRows] {
  dict set row_orient [format %.3f [dbu [lindex [$site_row getOrigin] 1]]] [$site_row getOrient]
}
set column_x [expr {$mid_x - 6.0}]
set row 0
set placed 0
foreach inst $flops {
  set width [dbu [[$inst getMaster] getWidth]]
  while 1 {
    set y [expr {$first_y + 2 * $row * $row_height}]
    set x [expr {$core_x0 + floor(($column_x - $width - $core_x0) / $site_width) * $site_width}]
    incr row
    if {$row >= $rows_per_column} {
      set row 0
      set column_x [expr {$column_x - 3.0}]
    }
    if {[dict exists $row_orient [format %.3f $y]] && [site_free $x $y $width $taken]} {
      break
    }
  }
  $inst setOrient [dict get $row_orient [format %.3f $y]]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  incr placed
}
flow_status "dbmd_cluster $placed dispatcher input registers placed beside the document pins"

# APB registers in the spine, then the relays and the core control
source $::env(PROJECT_ROOT)/flow/dbmd_cluster/spine.tcl
source $::env(PROJECT_ROOT)/flow/dbmd_cluster/relays.tcl
