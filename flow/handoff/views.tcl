# Timing view of the routed top at one corner, and its abstract LEF

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/setup.tcl

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# write_timing_model counts a clock port's driving cell into every arc, so the
# constraints must leave the clock ports undriven under timing_view
set view $::env(VIEW_NAME)
set written $::env(OBJECTS_DIR)/handoff_view_$view.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set constraints [read $stream]
close $stream
set clock_ports {}
set driven_ports {}
foreach line [split $constraints \n] {
  if {[regexp {^create_clock .*\[get_ports \{(.+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
  if {[regexp {^set_driving_cell .*\[get_ports \{(.+)\}\]$} $line -> port]} {
    lappend driven_ports $port
  }
}
set driven {}
foreach port $clock_ports {
  if {$port in $driven_ports} {
    lappend driven $port
  }
}
if {[llength $driven]} {
  error "FAIL handoff: the constraints drive the clock ports [join $driven {, }] while timing_view is set, and the view would count that driver into every arc"
}

set out $::env(HANDOFF_DIR)
write_timing_model $out/$::env(DESIGN_NAME)_$view.lib
if {$view eq "slow"} {
  set lef $out/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The kit's LEF has no OVERLAP layer, so the L is given by the obstructions:
  # each one that covers the whole box is cut back to the two arms, which
  # leaves the notch free on every layer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "FAIL handoff: no notch blockage at the die's upper right corner"
  }
  set notch_x [expr {double([$notch xMin]) / $dbu}]
  set notch_y [expr {double([$notch yMin]) / $dbu}]
  set die_x [expr {double([$die xMax]) / $dbu}]
  set die_y [expr {double([$die yMax]) / $dbu}]
  set stream [open $lef]
  set lines [split [read $stream] \n]
  close $stream
  set cut 0
  set written {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && abs($x1 - $die_x) < 1e-3 && abs($y1 - $die_y) < 1e-3 && $x0 < $notch_x && $y0 < $notch_y} {
      lappend written "${indent}RECT  $x0 $y0 $x1 $notch_y ;"
      lappend written "${indent}RECT  $x0 $notch_y $notch_x $y1 ;"
      incr cut
      continue
    }
    lappend written $line
  }
  if {$cut == 0} {
    error "FAIL handoff: no obstruction of the abstract covers the notch"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $written \n]
  close $stream
  flow_status "$::env(DESIGN_NAME) abstract: $cut obstructions cut back to the L, notch from ($notch_x, $notch_y) um left free"
  source $::env(PROJECT_ROOT)/flow/backend/lef_cutout.tcl
  lassign [lef_pin_cutouts $lef] before after
  flow_status "$::env(DESIGN_NAME) abstract: signal pins cut out of $before obstructions on their layers, $after rectangles"
}
flow_status "$::env(DESIGN_NAME) $view view written for the hand-off"
