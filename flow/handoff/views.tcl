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
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
flow_status "$::env(DESIGN_NAME) $view view written for the hand-off"
