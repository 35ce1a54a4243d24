# Top clock tree, after the tree builder: pad the trunk so that every unit's
# registers arrive together, and the lanes' clock pins one lane latency earlier

source $::env(COMMON_FLOW)/setup.tcl

set block [ord::get_db_block]
set ::pad_cell BUFx2_ASAP7_75t_R
set ::pad_count 0

# Lane latency at the slow corner: the middle of its clock tree's range
set lane_latency ""
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match *dbmd_lane_slow.lib $file]} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set short [regexp -inline {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text]
    set long [regexp -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text]
    if {[llength $short] == 2 && [llength $long] == 2} {
      set lane_latency [expr {([lindex $short 1] + [lindex $long 1]) / 2.0}]
    }
  }
}
if {$lane_latency eq ""} {
  error "no clock tree latency in the lane's slow Liberty view"
}
flow_status "$::env(DESIGN_NAME) clock balance: lane latency [format %.1f $lane_latency] ps at the slow corner"

# The lane's tree scales less from the slow to the fast corner than the pads
# and repeaters here (0.66 against 0.5), so lanes balanced at the slow corner
# came out 40 to 90 ps after the top's registers at the fast one and took
# 10,800 hold buffers. Lanes are aimed this much early at the slow corner,
# where the paths into them had over 300 ps of setup slack.
set lane_advance 40.0
set lane_latency [expr {$lane_latency + $lane_advance}]

set_propagated_clock [all_clocks]

# Mean clock arrival of each unit's registers, at the slow corner
proc measure_units {lane_latency} {
  estimate_parasitics -placement
  array set unit_of {}
  foreach unit $::clock_units {
    foreach name [dict get $unit registers] {
      set unit_of([string map {\\ {}} $name]) [dict get $unit name]
    }
  }
  array set sum {}
  array set count {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {![info exists unit_of($inst)]} {
      continue
    }
    set unit $unit_of($inst)
    set arrival [get_property $pin arrival_max_rise]
    set sum($unit) [expr {[info exists sum($unit)] ? $sum($unit) + $arrival : $arrival}]
    incr count($unit)
  }
  set result {}
  foreach unit $::clock_units {
    set name [dict get $unit name]
    if {[dict get $unit kind] eq "lane"} {
      set arrival [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $lane_latency}]
    } elseif {[info exists count($name)]} {
      set arrival [expr {$sum($name) / $count($name)}]
    } else {
      error "clock unit $name has no timed register"
    }
    dict set result $name $arrival
  }
  return $result
}

# A chain of pad buffers in front of one input pin
proc insert_pads {inst_name pin_name stages} {
  set block [ord::get_db_block]
  upvar #0 pad_cell cell
  set master [[ord::get_db] findMaster $cell]
  set inst [$block findInst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set pad [odb::dbInst_create $block $master clkpad_[incr ::pad_count]]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block clkpad_net_$::pad_count]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net

    # global_connect skips cells marked dont_touch, so the supply pins are
    # tied first
    [$pad findITerm VDD] connect [$block findNet VDD]
    [$pad findITerm VSS] connect [$block findNet VSS]
    $pad setDoNotTouch 1
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc report_units {arrivals label} {
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  flow_status "$::env(DESIGN_NAME) clock balance $label: units from [format %.1f $low] to [format %.1f $high] ps, spread [format %.1f [expr {$high - $low}]] ps"
  return [expr {$high - $low}]
}

# Pads in rounds, each short of the need, pushed up the trunk as far as
# every unit below still needs them. The last round, after legalization,
# rounds to the nearest stage.
proc pad_round {arrivals share round_up} {
  set stage_delay 22.0
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  array set need {}
  foreach unit $::clock_units {
    set name [dict get $unit name]
    set need($name) [expr {$target - [dict get $arrivals $name]}]
    set node $name
    while {[info exists ::clock_parent($node)] && $::clock_parent($node) ne ""} {
      set node $::clock_parent($node)
      if {![info exists need($node)] || $need($name) < $need($node)} {
        set need($node) $need($name)
      }
    }
  }
  set inserted 0
  foreach node [lsort [array names need]] {
    set above 0.0
    if {[info exists ::clock_parent($node)] && $::clock_parent($node) ne ""} {
      set above $need($::clock_parent($node))
    }
    set stages [expr {int(($need($node) - $above) * $share / $stage_delay + ($round_up ? 0.5 : 0.0))}]
    if {$stages < 1} {
      continue
    }
    set pad [list $node A]
    foreach unit $::clock_units {
      if {[dict get $unit name] eq $node} {
        set pad [dict get $unit pad]
      }
    }
    insert_pads {*}$pad $stages
    incr inserted $stages
  }
  return $inserted
}

set arrivals [measure_units $lane_latency]
set first_arrivals $arrivals
report_units $arrivals "after the tree builder"
foreach round {1 2 3} {
  set inserted [pad_round $arrivals 0.8 0]
  set arrivals [measure_units $lane_latency]
  report_units $arrivals "round $round, $inserted pads"
}
# Each group's enable now reaches a gate copy at every unit
repair_design_helper
detailed_placement
set arrivals [measure_units $lane_latency]
set inserted [pad_round $arrivals 1.0 1]
detailed_placement
set arrivals [measure_units $lane_latency]
report_units $arrivals "last round, $inserted pads, placed, $::pad_count pads in all"
foreach unit $::clock_units {
  set name [dict get $unit name]
  puts [format "clock unit %-28s %-9s %5d registers  %7.1f ps before pads  %7.1f ps after" $name [dict get $unit kind] \
    [llength [dict get $unit registers]] [dict get $first_arrivals $name] [dict get $arrivals $name]]
}

# The tree stays where it was balanced: timing repair and its legalization
# place around it
set fixed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || [string match clk* [$inst getName]] || [string match *u_apb_clock_mux* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
flow_status "$::env(DESIGN_NAME) clock balance: $fixed clock cells fixed in place"

# The gate copies stay as built through the repair, so their enable nets are
# left as they are too: rebuffering one moves the enables of gates that
# cannot be touched (ODB-0370)
set enables 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr enables
    }
  }
}
flow_status "$::env(DESIGN_NAME) clock balance: $enables gate enable nets kept as they are"

source $::env(PROJECT_ROOT)/flow/backend/clock_repair.tcl
