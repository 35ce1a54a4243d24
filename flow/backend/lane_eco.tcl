# ECO on the routed lane before fill: slew, clock leaves and late port registers

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/setup.tcl

# Three sessions. "edit" makes the changes and the new global routes on the
# routed database and writes 5_2_eco_grt.odb. "route" routes that in a session
# of its own, as the route stage does, writes 5_2_eco_routed.odb, and then
# extracts it. "tune" reads that database with the extracted parasitics and
# takes back by threshold voltage what the new wires cost. "mend" then reads
# hold on the ECO's own routed wires and, where it misses, repairs it and
# writes 5_2_eco_grt.odb again for one more route and tune. The swaps need
# every wire held off its net (below), and a wire that the extractor has
# reordered comes back wrong: on run 17's database, extraction and then
# detaching and attaching every wire took check_drc from 85 to 58,205 markers
# in a 50 x 40 um window (shorts and spacing on paths that go up and down
# through the same via), which the first ECO database carried into sign-off's
# routing, DRC and LVS checks.
set phase $::env(ECO_PHASE)
if {$phase ni {edit route tune mend}} {
  utl::error FLW 890 "ECO_PHASE is $phase, not edit, route, tune or mend"
}
switch $phase {
  edit  { load_design 5_2_route_before_eco.odb 5_1_grt.sdc }
  route { load_design 5_2_eco_grt.odb 5_1_grt.sdc }
  tune  { load_design 5_2_eco_routed.odb 5_1_grt.sdc }
  mend  { load_design 5_2_route.odb 5_1_grt.sdc }
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)

# Parasitics of the routed wires, from the flow's extraction rules. ASAP7
# has one rule set, so every corner reads the same file.
define_process_corner -ext_model_index 0 X
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach name [sta::scenes] {
    read_spef -corner $name $spef
  }
}
switch $phase {
  edit {
    read_extracted $::env(OBJECTS_DIR)/5_2_eco_before.spef
  }
  tune {
    foreach name [sta::scenes] {
      read_spef -corner $name $::env(OBJECTS_DIR)/5_2_eco_after.spef
    }
  }
  mend {
    read_extracted $::env(OBJECTS_DIR)/5_2_eco_mend.spef
  }
}

proc is_macro {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins [$iterm getName /]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Register clock pins of a leaf net, macros apart
proc leaf_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_macro $iterm] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend found $iterm
    }
  }
  return $found
}

proc worst_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Mean late clock arrival over every register clock pin
# Register leaves: net, driver position and the mean late arrival of its
# registers
proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set registers [leaf_registers $net]
    if {[$net getSigType] ne "CLOCK" || ![llength $registers]} {
      continue
    }
    set arrival 0.0
    foreach iterm $registers {
      set arrival [expr {$arrival + [get_property [sta_pin $iterm] arrival_max_rise]}]
    }
    lappend leaves [list $net {*}[iterm_center [net_driver $net]] [expr {$arrival / [llength $registers]}]]
  }
  return $leaves
}

proc mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Port registers of the functional mode: the mode straps are held as the
# functional constraints hold them, which takes the scan paths away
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
unset_case_analysis $straps
set port_clock_pins {}
foreach name [dict keys $port_registers] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
    lappend port_clock_pins $pin
  }
}

# Figures of the ECO's log and the status file
proc report_figures {label} {
  upvar #0 design design port_clock_pins port_clock_pins
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    flow_status [format "%s ECO %s, %s: setup WNS %.1f ps, hold WNS %.1f ps" $design $label $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  flow_status [format "%s ECO %s: %d pins over their slew limit, worst slack %.1f ps" $design $label \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set slew [worst_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      incr over
    }
  }
  set mean [mean_arrival]
  set late -1e9
  set early 1e9
  foreach pin $port_clock_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set late [expr {max($late, $offset)}]
    set early [expr {min($early, $offset)}]
  }
  flow_status [format "%s ECO %s: register clock slew %.1f ps at the slow corner, %d pins over %s; port registers %+.1f to %+.1f ps from the mean arrival %.1f ps" \
    $design $label $worst $over $::env(ECO_CLOCK_SLEW) $early $late $mean]
  set cells 0
  set area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  flow_status [format "%s ECO %s: %d cells, %.0f um2, %.2f%% in hold buffers" $design $label $cells $area [expr {100.0 * $hold_area / $area}]]
}

proc placement_snapshot {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

proc net_pins_snapshot {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
  }
  return $pins
}

# Legalization and new global routes for what an edit session changed, against
# the cells and net pins recorded before it
proc reroute_changes {placed_before pins_before} {
  upvar #0 block block design design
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
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Nets whose pins changed or moved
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
    if {[dict exists $placed_before $name] && [lrange [dict get $placed_before $name] 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]]
        && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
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
  set added [expr {[llength [$block getInsts]] - [dict size $placed_before]}]
  flow_status "$design ECO: $added cells added, $moved new, resized or moved, [dict size $touched] nets changed"

  # The detailed router does not take a routed block incrementally: with only
  # the changed nets' wires destroyed, its first pass ended with 1,796,095
  # violations and then crashed. Every signal wire goes, and the router starts
  # from the updated guides as the route stage did.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

if {$phase eq "edit"} {
  report_figures "before"

  # What the edits are measured against
  set placed_before [placement_snapshot]
  set pins_before [net_pins_snapshot]

  global_route -start_incremental

  # Signal slew on the extracted wires, with the flow's margins
  repair_design_helper

  # Leaves whose register clock pins are over the limit at the slow corner.
  # Each carries SRAM clock pins of about 25 fF, which get a leaf buffer of
  # their own beside them, from the same parent. The registers' buffer is then
  # sized to keep their early arrival, since the paths out of them hold by
  # about 20 ps at the fast corner.
  set leaf_cells [split $::env(ECO_LEAF_CELLS)]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers [leaf_registers $net]
    if {![llength $registers]} {
      continue
    }
    set macros {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_macro $iterm]} {
        lappend macros $iterm
      }
    }
    set worst 0.0
    set early 0.0
    foreach iterm $registers {
      set pin [sta_pin $iterm]
      set worst [expr {max($worst, [worst_slew $pin])}]
      set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    set early [expr {$early / [llength $registers]}]
    if {$worst <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    # Without SRAM clock pins, each register over the limit joins the nearest
    # leaf whose registers arrive within the port spread of it. Run 22 left a
    # register on a tree level's net, 40 um from the net's other loads, at
    # 128.5 ps of slew.
    if {![llength $macros]} {
      set leaves [register_leaves]
      foreach iterm $registers {
        set pin [sta_pin $iterm]
        if {[worst_slew $pin] <= $::env(ECO_CLOCK_SLEW)} {
          continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lassign [iterm_center $iterm] x y
        set best ""
        foreach leaf $leaves {
          lassign $leaf leaf_net leaf_x leaf_y leaf_arrival
          set distance [dbu [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
          if {$leaf_net ne $net && abs($leaf_arrival - $arrival) <= $::env(ECO_PORT_SPREAD)
              && $distance <= $::env(ECO_LEAF_DISTANCE) && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $leaf_net $distance $leaf_arrival]
          }
        }
        if {$best eq ""} {
          flow_status "$design ECO: [$net getName] has [format %.1f [worst_slew $pin]] ps of clock slew at [get_full_name $pin] and no leaf near it, left as it is"
          continue
        }
        lassign $best leaf_net distance leaf_arrival
        $iterm disconnect
        $iterm connect $leaf_net
        flow_status [format "%s ECO: %s from %s to %s (%+.1f ps), %.1f um away, for clock slew" \
          $design [get_full_name $pin] [$net getName] [$leaf_net getName] [expr {$leaf_arrival - $arrival}] $distance]
      }
      continue
    }

    set driver [[net_driver $net] getInst]
    set name [string map {clknet_ {}} [$net getName]]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_macro_$name]
    set macro_net [odb::dbNet_create $block clknet_macro_$name]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $macro_net
    set sum_x 0
    set sum_y 0
    foreach iterm $macros {
      lassign [iterm_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $macro_net
    }
    $buffer setLocation [expr {$sum_x / [llength $macros]}] [expr {$sum_y / [llength $macros]}]
    $buffer setPlacementStatus PLACED

    set best ""
    foreach cell $leaf_cells {
      replace_cell [get_cells [$driver getName]] $cell
      set arrival 0.0
      set slew 0.0
      foreach iterm $registers {
        set pin [sta_pin $iterm]
        set arrival [expr {$arrival + [get_property $pin arrival_min_rise]}]
        set slew [expr {max($slew, [worst_slew $pin])}]
      }
      set shift [expr {$arrival / [llength $registers] - $early}]
      if {$slew <= $::env(ECO_CLOCK_SLEW) && ($best eq "" || abs($shift) < abs([lindex $best 1]))} {
        set best [list $cell $shift $slew]
      }
    }
    if {$best eq ""} {
      error "no leaf buffer keeps [$net getName] under $::env(ECO_CLOCK_SLEW) ps of clock slew"
    }
    lassign $best cell shift slew
    replace_cell [get_cells [$driver getName]] $cell
    flow_status [format "%s ECO: %d SRAM clock pins of %s on %s, registers' leaf buffer %s, slew %.1f ps, early arrival %+.1f ps" \
      $design [llength $macros] [$net getName] [$buffer getName] $cell $slew $shift]
  }

  # Port registers late against the mean arrival join the nearest leaf that
  # arrives within the limit
  set mean [mean_arrival]
  set leaves {}
  foreach net [$block getNets] {
    set registers [leaf_registers $net]
    if {[$net getSigType] ne "CLOCK" || ![llength $registers]} {
      continue
    }
    set arrival 0.0
    foreach iterm $registers {
      set arrival [expr {$arrival + [get_property [sta_pin $iterm] arrival_max_rise]}]
    }
    lappend leaves [list $net {*}[iterm_center [net_driver $net]] [expr {$arrival / [llength $registers] - $mean}]]
  }
  foreach pin $port_clock_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset <= $::env(ECO_PORT_SPREAD)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [iterm_center $iterm] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_offset
      set distance [dbu [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
      if {$leaf_offset <= $::env(ECO_PORT_SPREAD) && $distance <= $::env(ECO_LEAF_DISTANCE) && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $net $distance $leaf_offset]
      }
    }
    if {$best eq ""} {
      flow_status "$design ECO: [get_full_name $pin] at [format %+.1f $offset] ps has no leaf within $::env(ECO_LEAF_DISTANCE) um that arrives in time"
      continue
    }
    lassign $best net distance leaf_offset
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    flow_status [format "%s ECO: %s from %s (%+.1f ps) to %s (%+.1f ps), %.1f um away" \
      $design [get_full_name $pin] [$old getName] $offset [$net getName] $leaf_offset $distance]
  }

  # Setup and hold, repaired only below the ECO's margins
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  reroute_changes $placed_before $pins_before
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb
  exit
}

# Detailed routing with the route stage's settings, then the extraction that
# the tune session reads
if {$phase eq "route"} {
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
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
  read_extracted $::env(OBJECTS_DIR)/5_2_eco_after.spef
  exit
}

# Hold on the ECO's own routed wires. The edit session reads the wires of the
# first route, and a register moved off a tree level's net leaves that net's
# old parasitics in place: run 22e met hold there and missed it by 22 ps at
# the fast corner once routed.
if {$phase eq "mend"} {
  report_figures "before mend"
  set worst 1e9
  foreach name [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]])}]
  }
  if {$worst >= 0} {
    flow_status [format "%s ECO: hold met at every corner on the ECO's wires (%.1f ps), no further round" $design $worst]
    exit
  }

  set placed_before [placement_snapshot]
  set pins_before [net_pins_snapshot]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  reroute_changes $placed_before $pins_before
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb
  exit
}

# A new route moves wires that the ECO did not touch: the first such run
# lost 15 ps of setup on a 60-pin net in the fetch unit. What it took back is
# repaired on the extracted wires by threshold voltage alone, so that no cell
# moves and the wires stay as routed. A swap makes the global router drop the
# wires of the cell's nets, so every wire is held off its net meanwhile.
# The router's checker on one window of the lane, before the swaps and after
# the wires are back, guards against a wire that comes back wrong
proc window_markers {category} {
  set block [ord::get_db_block]
  if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
  }
  set dbu [$block getDbUnitsPerMicron]
  drt::check_drc -box [list [expr {60 * $dbu}] [expr {60 * $dbu}] [expr {110 * $dbu}] [expr {100 * $dbu}]] \
    -output_file $::env(REPORTS_DIR)/5_2_eco_$category.rpt -marker_name $category
  return [[$block findMarkerCategory $category] getMarkerCount]
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN)} {
  report_figures "routed"
  set markers_routed [window_markers eco_routed]
  set cells_routed {}
  foreach inst [$block getInsts] {
    dict set cells_routed [$inst getName] [regsub {_75t_\w+$} [[$inst getMaster] getName] {}]
  }
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend held $net $wire
    }
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_routed $name] || [dict get $cells_routed $name] ne [regsub {_75t_\w+$} [[$inst getMaster] getName] {}]} {
      error "setup repair after routing changed more than a threshold voltage at $name"
    }
  }
  foreach {net wire} $held {
    $wire attach $net
  }
  set markers_tuned [window_markers eco_tuned]
  flow_status "$design ECO: $markers_routed markers of the router's checker in a 50 x 40 um window before the swaps, $markers_tuned after"
  if {$markers_tuned > $markers_routed} {
    error "the wires came back from the swaps with $markers_tuned markers in the window, against $markers_routed"
  }
}
if {![design_is_routed]} {
  error "the ECO left nets unrouted"
}
report_figures "after"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
