# ECO on the routed top: slew, setup and hold

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/setup.tcl

# Three sessions. "extract" reads the routed database and writes its
# parasitics, "edit" repairs on them and writes new global routes for the nets
# that changed, and "route" routes those nets in detail. Extraction has a
# session of its own because the edit keeps every wire that it does not
# touch, and the lane's ECO found wires that the extractor had reordered
# coming back wrong once they were detached and attached again.
set phase $::env(ECO_PHASE)
if {$phase ni {extract edit route}} {
  utl::error FLW 891 "ECO_PHASE is $phase, not extract, edit or route"
}
switch $phase {
  extract { load_design 5_2_route_before_eco.odb 5_1_grt.sdc }
  edit    { load_design 5_2_route_before_eco.odb 5_1_grt.sdc }
  route   { load_design 5_2_eco_grt.odb 5_1_grt.sdc }
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)
set spef $::env(OBJECTS_DIR)/5_2_eco_before.spef

# ASAP7 has one set of extraction rules, so every corner reads the same file
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

proc report_figures {label} {
  upvar #0 design design
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    flow_status [format "%s ECO %s, %s: setup WNS %.1f ps, hold WNS %.1f ps" $design $label $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  flow_status [format "%s ECO %s: setup TNS %.1f ps, %d slew and %d capacitance pins over their limits" \
    $design $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if {$phase eq "edit"} {
  foreach name [sta::scenes] {
    read_spef -corner $name $spef
  }
  report_figures "before"

  # Cells and net pins before the edits
  set placed_before {}
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
  }

  global_route -start_incremental
  repair_design_helper

  # Setup is repaired on the worst endpoints only, since the misses of
  # detoured crossings reach thousands of endpoints. No buffer is removed, as
  # in the flow's repairs (flow/dbmd_cluster/backend.mk): a crossing's end
  # buffers sit on the kept crossing wires. No gate is cloned either, since
  # this OpenROAD's clone move ties the clone's input to the original's net
  # without checking dont_touch, and a clone of a landing buffer stops the
  # session on its kept crossing wire (ODB-0373).
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_TNS_PERCENT) \
    -skip_buffer_removal -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Legalization moves only new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Wires of the nets whose pins changed or moved go, the others stay
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]} {
      dict set touched $name $net
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $placed_before]}]
  flow_status "$design ECO: $added cells added, $moved new, resized or moved, [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  estimate_parasitics -global_routing
  report_figures "at global route"
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb
  exit
}

# The routed wires stay, and the router takes the nets that have none
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -drc_report_iter_step 5 -verbose 1]
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_arguments
flow_status "$design ECO: detailed routing left [detailed_route_num_drvs] violations"
if {![design_is_routed]} {
  error "the ECO left nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
