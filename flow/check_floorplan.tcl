# Holds the globally placed lane to its constraints, floorplan and scan targets

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/setup.tcl
source $::env(COMMON_FLOW)/scan.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail {check message} {
  global failures
  incr failures
  puts "FAIL $check: $message"
}
proc pass {check message} {
  puts "PASS $check: $message"
}

set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Constraints: every object that the SDC names must exist in the placed netlist
sta::with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
set unmatched [regexp -all -inline -line {^.*(?:not found|matched nothing|no objects).*$} $sdc_log]
if {[llength $unmatched] > 0} {
  fail sdc "[llength $unmatched] constraints match nothing: [lrange $unmatched 0 4]"
} else {
  pass sdc "every name in [file tail $::env(SDC_FILE)] matches"
}

estimate_parasitics -placement
sta::with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -generated_clocks -loops
}
set setup_issues [regexp -all -inline -line {^.*(?:Warning|WARNING|ERROR).*$} $setup_log]
if {[llength $setup_issues] > 0} {
  fail constrained "check_setup reports [llength $setup_issues] problems: [lrange $setup_issues 0 4]"
} else {
  pass constrained "no unconstrained endpoint, unclocked register, undelayed input or loop"
}

# Supplies: every cell and macro supply pin on VDD or VSS, and the grid
# reaches every macro and row (cells are not legalized yet, so the grid check
# leaves them out).
# Cells that placement added are joined by the stored global connections only
# at the end of the flow, so those rules are applied here first.
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  fail supply "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 4]"
} else {
  pass supply "every supply pin is on VDD or VSS"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    fail supply "$net_name has no grid"
    continue
  }
  set ::grid_net $net_name
  sta::with_output_to_variable grid_log {
    set ::grid_ok [expr {![catch {check_power_grid -net $::grid_net -floorplanning} ::grid_error]}]
  }
  if {!$::grid_ok || [regexp {unconnected|not connected} $grid_log]} {
    fail supply "$net_name grid check: [string range "$grid_log $::grid_error" 0 300]"
  } else {
    pass supply "$net_name grid connects every macro and row"
  }
}

# Macros: inside the core, on the grid, apart by their halos, locked
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo $::env(MACRO_ROWS_HALO_X)
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]] x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend illegal "[$inst getName] outside the core"
  }
  set site_steps [expr {($x0 - $core_x0) / 0.054}]
  set row_steps [expr {($y0 - $core_y0) / 0.27}]
  if {abs($site_steps - round($site_steps)) > 1e-3 || abs($row_steps - round($row_steps)) > 1e-3} {
    lappend illegal "[$inst getName] off the site grid"
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $illegal] > 0} {
  fail macros "[llength $illegal] illegal macro placements: [lrange $illegal 0 4]"
} else {
  pass macros "[llength $macros] macros in the core, on the grid, locked, apart"
}

# Halos: no row may reach into a macro's keep-out
set intruding {}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set margin [um [expr {$halo - 0.001}]]
    if {[$rbox xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$rbox xMax] &&
        [$rbox yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$rbox yMax]} {
      lappend intruding "[$row getName] into [$inst getName]"
    }
  }
}
if {[llength $intruding] > 0} {
  fail halo "[llength $intruding] rows inside a $halo um macro keep-out: [lrange $intruding 0 2]"
} else {
  pass halo "rows keep $halo um from every macro"
}

# Outline and utilization
set aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
if {abs($aspect - $::env(LANE_ASPECT)) > 0.02 * $::env(LANE_ASPECT)} {
  fail outline [format "core aspect %.3f, target %s" $aspect $::env(LANE_ASPECT)]
} else {
  pass outline [format "core %.1f x %.1f um, aspect %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE"} {
    set used [expr {$used + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {abs($utilization - $::env(LANE_UTILIZATION)) > 5.0} {
  fail utilization [format "%.1f%%, target %s%% within 5 points" $utilization $::env(LANE_UTILIZATION)]
} else {
  pass utilization [format "%.1f%% of the core, cells and macros" $utilization]
}

# Macro arrangement: data macros in two columns facing a central channel,
# check macros behind the right column facing right
proc macro_row {inst} {
  set box [$inst getBBox]
  return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]] [$inst getOrient]]
}
set data [insts_of_master fakeram_256x128]
set left {}
set right {}
foreach inst $data {
  if {[$inst getOrient] eq "MY"} { lappend left $inst } elseif {[$inst getOrient] eq "R0"} { lappend right $inst }
}
if {[llength $left] != 2 || [llength $right] != 2} {
  fail orientation "data macros must be two MY on the left and two R0 on the right"
} else {
  lassign [macro_row [lindex $left 0]] lx0 - lx1
  lassign [macro_row [lindex $right 0]] rx0 - rx1
  set channel [expr {$rx0 - $lx1}]
  set aligned 1
  foreach inst $left { if {abs([lindex [macro_row $inst] 0] - $lx0) > 1e-3} { set aligned 0 } }
  foreach inst $right { if {abs([lindex [macro_row $inst] 0] - $rx0) > 1e-3} { set aligned 0 } }
  if {!$aligned || $channel < 25.0 || $channel > 35.0} {
    fail orientation [format "data columns not aligned or channel %.1f um outside 25 to 35" $channel]
  } else {
    pass orientation [format "data macros in two columns, pins facing a %.1f um channel" $channel]
  }
  set bad_checks {}
  foreach inst [insts_of_master fakeram7_256x34] {
    lassign [macro_row $inst] x0 - - - orient
    if {$orient ne "MY" || $x0 < $rx1 - 1e-3} {
      lappend bad_checks [$inst getName]
    }
  }
  if {[llength $bad_checks] > 0} {
    fail orientation "check macros not behind the right column facing right: $bad_checks"
  } else {
    pass orientation "check macros behind the right column, facing right"
  }
}

# Pins: every port on the right edge on M4, the row port and broadcast at the bottom end
set off_edge {}
set tops [dict create]
set bottoms [dict create]
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [[$block getDieArea] xMax] || [[$box getTechLayer] getName] ne "M4"} {
        lappend off_edge $name
      }
      regexp {^([a-z]+)_} $name -> group
      if {$name in {clk rst_n test_mode}} {
        set group $name
      }
      set y [dbu [$box yMin]]
      if {![dict exists $tops $group] || $y > [dict get $tops $group]} { dict set tops $group $y }
      if {![dict exists $bottoms $group] || $y < [dict get $bottoms $group]} { dict set bottoms $group $y }
    }
  }
}
if {[llength $off_edge] > 0} {
  fail pins "[llength $off_edge] pins off the right edge or off M4: [lrange $off_edge 0 4]"
} else {
  pass pins "$signal_pins pins on the right edge on M4"
}
set low_end [expr {max([dict get $tops row], [dict get $tops doc])}]
set misplaced {}
dict for {group y} $bottoms {
  if {$group ni {row doc} && $y < $low_end} {
    lappend misplaced $group
  }
}
if {[llength $misplaced] > 0} {
  fail pins "groups between or below the row port and broadcast: $misplaced"
} else {
  pass pins [format "row port and broadcast at the bottom end, up to %.1f um" $low_end]
}

# Routing layers: signals and the grid stay within M2 to M6
set routing_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M6"}]
set high_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [expr {[$wire isVia] ? [[$wire getBlockVia] getTopLayer] : [$wire getTechLayer]}]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        lappend high_shapes "[$net getName] on [$layer getName]"
      }
    }
  }
}
if {!$routing_ok || [llength $high_shapes] > 0} {
  fail layers "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $high_shapes] grid shapes above M6"
} else {
  pass layers "signals on M2 to M6, grid up to M6"
}

# Scan: the chains once stitched, each ending on its own lockup latch
set flops {}
set loose_enable {}
set enable [scan_enable_net]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net eq "NULL" || [port_behind $se_net] ne $::env(SCAN_ENABLE_PORT)} {
      lappend loose_enable [$inst getName]
    }
  }
}
if {[llength $loose_enable] > 0} {
  fail scan "[llength $loose_enable] scan flops with SE off $::env(SCAN_ENABLE_PORT): [lrange $loose_enable 0 2]"
} else {
  pass scan "SE of all [llength $flops] scan flops on $::env(SCAN_ENABLE_PORT)"
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lassign [trace_chain $chain] members latch
  set out_port ""
  if {$latch ne ""} {
    set out_port [port_ahead [[$latch findITerm Q] getNet]]
  }
  if {$out_port ne "scan_out\[$chain\]"} {
    fail scan "chain $chain does not end on the lockup latch of scan_out\[$chain\]"
  }
  lappend lengths [llength $members]
  incr chained [llength $members]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$chained != [llength $flops] || $longest - $shortest > 1} {
  fail scan "chains of $lengths hold $chained of [llength $flops] scan flops"
} else {
  pass scan "$::env(SCAN_CHAINS) chains of $shortest to $longest flops hold all [llength $flops]"
}

if {$failures > 0} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all passed"
