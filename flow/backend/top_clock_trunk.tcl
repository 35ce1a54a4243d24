# Top clock tree, before the tree builder: group gates cloned next to their
# loads, on an ungated trunk placed by script
#
# The group gates drive the lanes' clock pins and, behind gate 0, the top's
# registers all over the L-shaped core. The tree builder balanced them badly
# across the macros, and from the hub every lane and register had a path of
# its own, so each lane pin and each group of nearby registers now gets its
# own copy of its group's gate, and an ungated trunk of repeaters runs along
# the channels from the clock port to every copy. The tree builder then only
# builds the leaf trees behind the copies, and top_clock_balance.tcl pads
# the trunk afterwards.

source $::env(PROJECT_ROOT)/flow/backend/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree settings
set ::trunk_cell     BUFx16f_ASAP7_75t_L
set ::tap_cell       BUFx12_ASAP7_75t_L
set ::tap_sinks      120
set ::tap_span       [expr {90 * $dbu}]
set ::repeater_step  [expr {130 * $dbu}]
set ::grid_step      [expr {4 * $dbu}]

set ::trunk_count 0
set ::tap_count 0
set ::own_ties 0
set ::clock_units {}
array unset ::clock_parent

# Free space for the trunk
# A grid cell is free when its centre lies in the core, outside every macro
# (with its halo) and outside every placement blockage and obstruction.
set core [$block getCoreArea]
set grid_columns [expr {[$core xMax] / $::grid_step + 1}]
set grid_rows [expr {[$core yMax] / $::grid_step + 1}]
set blocked_boxes {}
set halo [expr {int(1.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array unset ::grid_free
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {$column * $::grid_step + $::grid_step / 2}]
    set y [expr {$row * $::grid_step + $::grid_step / 2}]
    set free [expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]}]
    foreach box $blocked_boxes {
      if {!$free} {
        break
      }
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
      }
    }
    set ::grid_free($column,$row) $free
  }
}

proc grid_cell {x y} {
  upvar #0 grid_step step
  set column [expr {$x / $step}]
  set row [expr {$y / $step}]
  if {[info exists ::grid_free($column,$row)] && $::grid_free($column,$row)} {
    return [list $column $row]
  }
  # Nearest free cell, for pins on a macro's edge
  for {set radius 1} {$radius < 12} {incr radius} {
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
      foreach dy [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]] {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {[info exists ::grid_free($key)] && $::grid_free($key)} {
          return [list [expr {$column + $dx}] [expr {$row + $dy}]]
        }
      }
    }
  }
  error "no free grid cell near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {prefix cell x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master ${prefix}_[incr ::trunk_count]]
  set net [odb::dbNet_create $block ${prefix}_net_$::trunk_count]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_cell $inst $x $y
  return $inst
}

# Trunk from a driver net to targets: each target is {iterm unit}. Repeaters
# sit on the shortest path through free cells, one every repeater_step, the
# first next to the driver.
proc build_trunk {net from_x from_y targets parent_name} {
  upvar #0 repeater_step step grid_step grid trunk_cell cell

  foreach target $targets {
    if {[[lindex $target 0] getNet] ne "NULL"} {
      [lindex $target 0] disconnect
    }
  }

  # Breadth-first search from the driver
  lassign [grid_cell $from_x $from_y] root_column root_row
  array set parent {}
  set root $root_column,$root_row
  set parent($root) ""
  set queue [list $root]
  set head 0
  while {$head < [llength $queue]} {
    set key [lindex $queue $head]
    incr head
    lassign [split $key ,] column row
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set next [expr {$column + $dx}],[expr {$row + $dy}]
      if {[info exists parent($next)] || ![info exists ::grid_free($next)] || !$::grid_free($next)} {
        continue
      }
      set parent($next) $key
      lappend queue $next
    }
  }

  # Union of the paths to every target
  array set children {}
  array set loads {}
  foreach target $targets {
    lassign [iterm_center [lindex $target 0]] x y
    set key [join [grid_cell $x $y] ,]
    if {![info exists parent($key)]} {
      error "clock target [[[lindex $target 0] getInst] getName] cannot be reached from the driver"
    }
    lappend loads($key) $target
    while {$parent($key) ne ""} {
      set up $parent($key)
      if {![info exists children($up)] || $key ni $children($up)} {
        lappend children($up) $key
      }
      if {[info exists visited($up)]} {
        break
      }
      set visited($up) 1
      set key $up
    }
  }

  # Repeaters, placed from the leaves up: a driver takes at most
  # repeater_step of wire
  set order {}
  set stack [list $root]
  while {[llength $stack]} {
    set key [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $key
    if {[info exists children($key)]} {
      lappend stack {*}$children($key)
    }
  }
  array set load {}
  array set depth {}
  array set buffered {}
  foreach key [lreverse $order] {
    set own [expr {[info exists loads($key)] ? [llength $loads($key)] * $grid : 0}]
    set branches {}
    set depth($key) 0
    if {[info exists children($key)]} {
      foreach child $children($key) {
        lappend branches [list $child [expr {$load($child) + $grid}] [expr {$depth($child) + $grid}]]
        set depth($key) [expr {max($depth($key), $depth($child) + $grid)}]
      }
    }
    # Side branches get a repeater of their own, so that the branch to the
    # farthest target carries only their input pins
    set branches [lsort -integer -decreasing -index 2 $branches]
    set total $own
    foreach branch $branches {
      incr total [lindex $branch 1]
    }
    foreach branch [lrange $branches 1 end] {
      if {[lindex $branch 1] > 2 * $grid} {
        set buffered([lindex $branch 0]) 1
        incr total [expr {2 * $grid - [lindex $branch 1]}]
      }
    }
    if {$total > $step && [llength $branches]} {
      set branch [lindex $branches 0]
      set buffered([lindex $branch 0]) 1
      incr total [expr {2 * $grid - [lindex $branch 1]}]
    }
    set load($key) $total
  }
  set buffered($root) 1

  set stack [list [list $root $net $parent_name]]
  while {[llength $stack]} {
    lassign [lindex $stack end] key driver_net driver_name
    set stack [lrange $stack 0 end-1]
    lassign [split $key ,] column row
    if {[info exists buffered($key)]} {
      set x [expr {$column * $grid + $grid / 2}]
      set y [expr {$row * $grid + $grid / 2}]
      set repeater [new_buffer clktrunk $cell $x $y]
      [$repeater findITerm A] connect $driver_net
      set ::clock_parent([$repeater getName]) $driver_name
      set driver_net [[$repeater findITerm Y] getNet]
      set driver_name [$repeater getName]
    }
    if {[info exists loads($key)]} {
      foreach target $loads($key) {
        lassign $target iterm unit
        $iterm connect $driver_net
        set ::clock_parent($unit) $driver_name
      }
    }
    if {[info exists children($key)]} {
      foreach child $children($key) {
        lappend stack [list $child $driver_net $driver_name]
      }
    }
  }
}

# Register groups for the taps: split along the longer side at the median
# until a group is small and compact
proc split_sinks {sinks} {
  upvar #0 tap_sinks most tap_span span
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $most && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]]
}

# A tap for a group of sinks, at the sink nearest the group's centre: a copy
# of a group gate, or for the ungated clock a buffer
proc make_tap {sinks kind gate} {
  upvar #0 tap_cell cell
  set count [llength $sinks]
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  set best ""
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 1] - $center_x) + abs([lindex $sink 2] - $center_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$gate eq ""} {
    set tap [new_buffer clktap $cell [lindex $best 1] [lindex $best 2]]
    set tap_net [[$tap findITerm Y] getNet]
    set input A
  } else {
    set tap [copy_gate $gate [lindex $best 1] [lindex $best 2]]
    set tap_net [[$tap findITerm GCLK] getNet]
    set input CLK
  }
  set registers {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $tap_net
    lappend registers [[$iterm getInst] getName]
  }
  lappend ::clock_units [dict create name [$tap getName] kind $kind pad [list [$tap getName] $input] registers $registers]
  return $tap
}

# A copy of a group gate with its own output net. The gate itself serves as
# its first copy.
proc copy_gate {gate x y} {
  set block [ord::get_db_block]
  set name [$gate getName]
  if {![info exists ::gate_copies($name)]} {
    set ::gate_copies($name) 0
    set copy $gate
    set old_net [[$copy findITerm GCLK] getNet]
    [$copy findITerm GCLK] disconnect
    [$copy findITerm CLK] disconnect
    set se_net [[$copy findITerm SE] getNet]
    if {$se_net ne "NULL"} {
      [$copy findITerm SE] disconnect
      own_tie $copy SE $se_net $x $y
      # The gate's own tie cell is left without a load
      if {[llength [$se_net getITerms]] == 1} {
        set old_tie [[lindex [$se_net getITerms] 0] getInst]
        if {[string match TIE* [[$old_tie getMaster] getName]]} {
          odb::dbInst_destroy $old_tie
          odb::dbNet_destroy $se_net
        }
      }
    }
  } else {
    set group [string index [lindex [split $name /] 0] end]
    set copy [odb::dbInst_create $block [$gate getMaster] clkgate${group}_copy_[incr ::gate_copies($name)]]
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    own_tie $copy SE [[$gate findITerm SE] getNet] $x $y
  }
  set net [odb::dbNet_create $block clkleaf_[incr ::trunk_count]]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  place_cell $copy $x $y
  return $copy
}

# A gate copy's tied input gets a tie cell of its own beside the copy. One
# tie net to every copy of the four gates ran across the die, with 16.9 ns of
# slew at the far copies in run 18. An input on a driven net shares it.
proc own_tie {copy pin net x y} {
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  if {$tie eq ""} {
    [$copy findITerm $pin] connect $net
    return
  }
  set block [ord::get_db_block]
  set name [string map {/ _} [$copy getName]]_[string tolower $pin]_tie
  set inst [odb::dbInst_create $block [[$tie getInst] getMaster] $name]
  set own_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm [[$tie getMTerm] getName]] connect $own_net
  [$copy findITerm $pin] connect $own_net
  place_cell $inst $x [expr {$y + [[$inst getMaster] getHeight]}]
  incr ::own_ties
}

proc sink_entry {iterm} {
  return [concat [list $iterm] [iterm_center $iterm]]
}

proc net_registers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}

# Group gates and the ungated clock
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_clock_gate*/u_icg [$inst getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set clock_net [[[lindex $gates 0] findITerm CLK] getNet]

# Sinks of every gate, sorted into lanes, clock gates, the test clock mux
# and registers
set leaf_nets {}
set targets {}
set old_nets {}
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  lappend old_nets $gate_net
  set lanes {}
  set registers {}
  set gated {}
  set mux {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend lanes $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gated [sink_entry $iterm]
    } elseif {[$master isSequential]} {
      lappend registers [sink_entry $iterm]
    } else {
      set mux $iterm
    }
  }

  # A gate copy beside each lane's clock pin
  foreach iterm $lanes {
    set lane [$iterm getInst]
    lassign [iterm_center $iterm] x y
    lassign [grid_cell $x $y] column row
    set copy [copy_gate $gate [expr {$column * $::grid_step + $::grid_step / 2}] [expr {$row * $::grid_step + $::grid_step / 2}]]
    $iterm disconnect
    $iterm connect [[$copy findITerm GCLK] getNet]
    lappend ::clock_units [dict create name [$lane getName] kind lane pad [list [$copy getName] CLK] registers {}]
    lappend targets [list [$copy findITerm CLK] [$lane getName]]
  }

  # The test clock mux, whose registers lie behind it
  if {$mux ne ""} {
    set inst [$mux getInst]
    lassign [iterm_center $mux] x y
    set copy [copy_gate $gate $x $y]
    $mux disconnect
    $mux connect [[$copy findITerm GCLK] getNet]
    set out_net [[$inst findITerm Y] getNet]
    $out_net rename clkleaf_apb
    lappend leaf_nets clkleaf_apb
    lappend ::clock_units [dict create name [$inst getName] kind mux pad [list [$copy getName] CLK] registers [net_registers $out_net]]
    lappend targets [list [$copy findITerm CLK] [$inst getName]]
  }

  # Registers in groups, each behind a gate copy
  if {[llength $registers]} {
    foreach group [split_sinks $registers] {
      set copy [make_tap $group registers $gate]
      lappend leaf_nets [[[$copy findITerm GCLK] getNet] getName]
      lappend targets [list [$copy findITerm CLK] [$copy getName]]
    }
  }

  # The collector's clock gates behind one gate copy
  if {[llength $gated]} {
    set copy [make_tap $gated gates $gate]
    set registers_behind {}
    foreach entry $gated {
      set icg [[lindex $entry 0] getInst]
      set out_net [[$icg findITerm GCLK] getNet]
      $out_net rename clkleaf_gate_[incr ::tap_count]
      lappend leaf_nets [$out_net getName]
      lappend registers_behind {*}[net_registers $out_net]
    }
    set ::clock_units [lreplace $::clock_units end end \
      [dict create name [$copy getName] kind gates pad [list [$copy getName] CLK] registers $registers_behind]]
    lappend targets [list [$copy findITerm CLK] [$copy getName]]
  }
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Test controller registers on the ungated clock, behind a buffer tap
set controller {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
    lappend controller [sink_entry $iterm]
  }
}
set tap [make_tap $controller control ""]
lappend targets [list [$tap findITerm A] [$tap getName]]

# Ungated trunk from the clock port to every gate copy and the tap
set clock_port [lindex [$clock_net getBTerms] 0]
lassign [iterm_center $clock_port] port_x port_y
build_trunk $clock_net $port_x $port_y $targets ""

global_connect

# Trunk cells stay as built through every repair. The gate copies are kept
# after their enables have been buffered.
foreach inst [$block getInsts] {
  if {[string match clktrunk_* [$inst getName]] || [string match clktap_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set copies 0
foreach name [array names ::gate_copies] {
  incr copies [expr {$::gate_copies($name) + 1}]
}
flow_status "$::env(DESIGN_NAME) clock trunk: [llength $::clock_units] units behind $copies group gate copies, $::trunk_count trunk cells and nets, [llength $leaf_nets] leaf nets for the tree builder"
flow_status "$::env(DESIGN_NAME) clock trunk: $::own_ties tie cells of the gate copies' own"
foreach unit $::clock_units {
  puts "clock unit [dict get $unit name] [dict get $unit kind] [llength [dict get $unit registers]] registers, parent $::clock_parent([dict get $unit name])"
}

# The tree builder only builds the leaf trees
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets $leaf_nets]
