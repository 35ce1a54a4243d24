# Timing view of one corner and the abstract LEF of the routed lane

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/setup.tcl

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The constraints leave the clock port undriven for the views, since
# write_timing_model would count its driving cell into every arc
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set view $::env(VIEW_NAME)
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view.lib

# Port registers' clock arrival after the clock pin, for the top's tree. The
# mode straps are held as the functional constraints hold them.
set straps [get_ports {test_mode scan_en bist_mode}]
set_case_analysis 0 $straps
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set early 1e9
set late -1e9
foreach name [dict keys $port_registers] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
}
unset_case_analysis $straps
if {![dict size $port_registers]} {
  error "no port registers found in the $view view's session"
}
set stream [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view.ports w]
puts $stream [format "%.1f %.1f %d" $early $late [dict size $port_registers]]
close $stream
flow_status [format "%s %s view: %d port registers at %.1f to %.1f ps after the clock pin" \
  $::env(DESIGN_NAME) $view [dict size $port_registers] $early $late]
if {$view eq "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  source $::env(PROJECT_ROOT)/flow/backend/lef_cutout.tcl
  lassign [lef_pin_cutouts $lef] before after
  flow_status "$::env(DESIGN_NAME) abstract: signal pins cut out of $before obstructions on their layers, $after rectangles"
}
flow_status "$::env(DESIGN_NAME) $view view written from the routed database"
