# Top clock tree, before the tree builder: group gates copied beside their
# loads, on an ungated tree of matched branches placed by script

source $::env(PROJECT_ROOT)/flow/backend/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree settings
set ::repeater_cell  $::env(CTS_BUF_LIST)
set ::tap_sinks      $::env(CLOCK_TAP_SINKS)
set ::tap_span       [expr {$::env(CLOCK_TAP_SPAN) * $dbu}]
set ::tap_merge      [expr {$::env(CLOCK_TAP_MERGE) * $dbu}]
set ::repeater_step  [expr {$::env(CLOCK_REPEATER_STEP) * $dbu}]
set ::grid_step      [expr {4 * $dbu}]

set ::repeater_count 0
set ::net_count 0
set ::own_ties 0
set ::clock_units {}
array unset ::clock_parent

# Free space for the tree
# A grid cell is free when its centre lies in the core, outside every macro
# (with its halo) and outside every placement blockage.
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

proc point_free {x y} {
  set key [expr {int($x) / $::grid_step}],[expr {int($y) / $::grid_step}]
  return [expr {[info exists ::grid_free($key)] && $::grid_free($key)}]
}

# A wire from a to b is legal when one of its two L shapes runs through free
# cells only
proc leg_free {ax ay bx by} {
  set step [expr {$::grid_step / 2}]
  foreach {cx cy} [list $bx $ay $ax $by] {
    set clear 1
    foreach {x0 y0 x1 y1} [list $ax $ay $cx $cy $cx $cy $bx $by] {
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set count [expr {int($length / $step) + 1}]
      for {set i 0} {$i <= $count && $clear} {incr i} {
        set t [expr {$i / double($count)}]
        if {![point_free [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

proc distance {ax ay bx by} {
  return [expr {abs($bx - $ax) + abs($by - $ay)}]
}

proc grid_cell {x y} {
  upvar #0 grid_step step
  set column [expr {int($x) / $step}]
  set row [expr {int($y) / $step}]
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

proc cell_center {column row} {
  return [list [expr {$column * $::grid_step + $::grid_step / 2}] [expr {$row * $::grid_step + $::grid_step / 2}]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_net {prefix} {
  set net [odb::dbNet_create [ord::get_db_block] ${prefix}_[incr ::net_count]]
  $net setSigType CLOCK
  return $net
}

# A repeater at (x, y) on a driver net, with a new output net
proc new_repeater {prefix driver_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::repeater_cell]
  set inst [odb::dbInst_create $block $master ${prefix}_[incr ::repeater_count]]
  [$inst findITerm A] connect $driver_net
  set net [new_net ${prefix}_net]
  [$inst findITerm Y] connect $net
  place_cell $inst $x $y
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Breadth-first distances over the free grid, in cells, from one point,
# out to a limit in cells; with parents kept when asked
proc grid_search {x y limit distances {parents ""}} {
  upvar 1 $distances reached
  if {$parents ne ""} {
    upvar 1 $parents parent
  }
  lassign [grid_cell $x $y] column row
  set root $column,$row
  set reached($root) 0
  if {$parents ne ""} {
    set parent($root) ""
  }
  set queue [list $root]
  set head 0
  while {$head < [llength $queue]} {
    set key [lindex $queue $head]
    incr head
    set next_distance [expr {$reached($key) + 1}]
    if {$next_distance > $limit} {
      continue
    }
    lassign [split $key ,] column row
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set next [expr {$column + $dx}],[expr {$row + $dy}]
      if {[info exists reached($next)] || ![info exists ::grid_free($next)] || !$::grid_free($next)} {
        continue
      }
      set reached($next) $next_distance
      if {$parents ne ""} {
        set parent($next) $key
      }
      lappend queue $next
    }
  }
}

# Points along a polyline at a wire distance of exactly one step from each
# other, where the polyline runs straight or turns without doubling back
proc step_along {start polyline step} {
  set points {}
  lassign $start wx wy
  set previous $start
  foreach point $polyline {
    lassign $point px py
    while {[distance $wx $wy $px $py] >= $step - 1} {
      lassign $previous qx qy
      set before [distance $wx $wy $qx $qy]
      set after [distance $wx $wy $px $py]
      set fraction [expr {($step - $before) / double($after - $before)}]
      set nx [expr {$qx + $fraction * ($px - $qx)}]
      set ny [expr {$qy + $fraction * ($py - $qy)}]
      lappend points [list $nx $ny]
      set wx $nx
      set wy $ny
      set previous [list $nx $ny]
    }
    set previous $point
  }
  return $points
}

# Group gates, the ungated clock and the lanes

set gates {}
foreach inst [$block getInsts] {
  if {[string match u_clock_gate*/u_icg [$inst getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set clock_net [[[lindex $gates 0] findITerm CLK] getNet]

# A copy of a group gate with its own output net. The gate itself serves as
# its first copy.
proc copy_gate {gate x y} {
  set block [ord::get_db_block]
  set name [$gate getName]
  if {![info exists ::gate_copies($name)]} {
    set ::gate_copies($name) 0
    set copy $gate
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
  [$copy findITerm GCLK] connect [new_net clkleaf]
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

# Sinks of every gate, sorted into lanes, clock gates, the test clock mux
# and registers
set lane_pins {}
set register_sinks {}
set gated_sinks {}
set mux_sink ""
set old_nets {}
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  lappend old_nets $gate_net
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend lane_pins [list $iterm $gate]
    } elseif {[string match ICG* [$master getName]]} {
      lappend gated_sinks [list [sink_entry $iterm] $gate]
    } elseif {[$master isSequential]} {
      lappend register_sinks [list [sink_entry $iterm] $gate]
    } else {
      set mux_sink [list $iterm $gate]
    }
  }
}

# Lane branches
#
# Every lane clock pin sits at mid-height on its lane's right edge, so each
# is reached from the channel between the rows by a leg of the same length:
# along that channel, then up or down the lane's own port channel. The legs
# of a group start from one split point, and lanes stacked in one channel
# split half a lane pitch to the side. The root lies midway between the
# outer split points, and every chain from it to a split point is folded
# along the row channel to the same number of steps, so that every lane
# sees the same wire and the same repeaters at the same spacing.

set lane_entries {}
set lower_top 0
set upper_bottom [$core yMax]
foreach entry $lane_pins {
  lassign $entry iterm gate
  set lane [$iterm getInst]
  lassign [iterm_center $iterm] pin_x pin_y
  set box [$lane getBBox]
  set gate_x [expr {$pin_x + $::env(LANE_CHANNEL) * $dbu / 2}]
  dict set lane_entries [$lane getName] [dict create iterm $iterm gate $gate x $gate_x y $pin_y]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set channel_y [expr {($lower_top + $upper_bottom) / 2.0}]

# Groups and their split points
set groups [dict create]
dict for {name entry} $lane_entries {
  dict lappend groups [dict get $entry gate] $name
}
set lane_xs [lmap entry [dict values $lane_entries] {dict get $entry x}]
set left_x [tcl::mathfunc::min {*}$lane_xs]
set right_x [tcl::mathfunc::max {*}$lane_xs]
set ::root_x [expr {($left_x + $right_x) / 2.0}]
set root_x $::root_x
set half_pitch 0.0
dict for {gate names} $groups {
  lassign $names first second
  set separation [expr {abs([dict get $lane_entries $first x] - [dict get $lane_entries $second x])}]
  set half_pitch [expr {max($half_pitch, $separation / 2.0)}]
}
set level_length [expr {($right_x - $left_x) / 2.0 - $half_pitch}]
set split_points [dict create]
dict for {gate names} $groups {
  lassign $names first second
  set x0 [dict get $lane_entries $first x]
  set x1 [dict get $lane_entries $second x]
  if {abs($x0 - $x1) > $half_pitch} {
    set candidates [list [expr {($x0 + $x1) / 2.0}]]
  } else {
    set candidates [list [expr {$x0 - $half_pitch}] [expr {$x0 + $half_pitch}]]
  }
  set best ""
  foreach x $candidates {
    set offset [expr {abs($x - $root_x)}]
    if {$offset <= $level_length + 0.5 * $dbu && ($best eq "" || $offset > abs($best - $root_x))} {
      set best $x
    }
  }
  dict set split_points $gate $best
}

# Leg of each lane, checked equal for all
set leg_length ""
dict for {name entry} $lane_entries {
  set gate [dict get $entry gate]
  set length [expr {abs([dict get $entry x] - [dict get $split_points $gate]) + abs([dict get $entry y] - $channel_y)}]
  if {$leg_length eq ""} {
    set leg_length $length
  } elseif {abs($length - $leg_length) > 1.0 * $dbu} {
    error "lane $name: leg of [expr {$length / $dbu}] um against [expr {$leg_length / $dbu}] um"
  }
}
set level_step [expr {$level_length / ceil($level_length / double($::repeater_step))}]
set leg_steps [expr {int(ceil($leg_length / double($::repeater_step)))}]
set leg_step [expr {$leg_length / $leg_steps}]
set branch_steps $::env(CLOCK_BRANCH_STEPS)
set level_steps [expr {$branch_steps - $leg_steps}]

# Test controller registers on the ungated clock
set controller {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend controller [sink_entry $iterm]
  }
}

# Root buffer beside the clock port, then the wire to the root
set clock_port [lindex [$clock_net getBTerms] 0]
lassign [iterm_center $clock_port] port_x port_y
lassign [cell_center {*}[grid_cell $port_x $port_y]] port_x port_y
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root_buffer [new_repeater clkroot $clock_net $port_x $port_y]
set ::clock_parent([$root_buffer getName]) ""
set root_net [output_net $root_buffer]
set ::root_y $channel_y
set root_y $::root_y

# Delay line at the root: stages of the lane's own buffer, each driving a
# short wire like a stage of the lane's tree, folded back and forth along
# the row channel. The lanes, the register taps, the collector's gates and
# the test clock mux take their branches from stages of their own, so that
# what differs between them after the branch (the lane's tree against a gate
# copy and a leaf tree) is matched with the same kind of delay.
set hooks [dict create lane $::env(CLOCK_HOOK_LANES) registers $::env(CLOCK_HOOK_REGISTERS) \
  gates $::env(CLOCK_HOOK_GATES) mux $::env(CLOCK_HOOK_MUX)]
set ::delay_step [expr {$::env(CLOCK_DELAY_STEP) * $dbu}]
proc delay_point {index} {
  return [list [expr {$::root_x + ($index % 2) * $::delay_step}] $::root_y]
}
if {[llength [lsort -unique [dict values $hooks]]] != [dict size $hooks]} {
  error "the delay line stages for lanes, registers, gates and the mux must differ: $hooks"
}
if {[dict get $hooks lane] % 2} {
  error "the lanes must take their branches from an even stage of the delay line, at the root"
}
set ::delay_net(0) $root_net
set ::delay_name(0) [$root_buffer getName]
array unset ::branch_roots
set delay_stages [expr {[tcl::mathfunc::max {*}[dict values $hooks]] + $::env(CLOCK_DELAY_SPARE)}]
for {set index 0} {$index < $delay_stages} {incr index} {
  set repeater [new_repeater clkdelay $::delay_net($index) {*}[delay_point $index]]
  set ::clock_parent([$repeater getName]) $::delay_name($index)
  set ::delay_net([expr {$index + 1}]) [output_net $repeater]
  set ::delay_name([expr {$index + 1}]) [$repeater getName]
}
set ::delay_stages $delay_stages
set ::hooks $hooks

# Level one: a chain of equal steps from the root to each split point, with
# a fold along the row channel that makes every chain level_steps long. The
# fold turns on a repeater, so that no step doubles back.
set level_length [expr {$level_steps * $level_step}]
set level_chains [dict create]
dict for {gate split_x} $split_points {
  set direct [expr {abs($split_x - $root_x)}]
  set fold [expr {($level_length - $direct) / 2.0}]
  set toward [expr {$split_x >= $root_x ? 1 : -1}]
  set turn [expr {$fold / $level_step}]
  if {$fold < -0.5 * $dbu || abs($turn - round($turn)) > 0.02} {
    error "group of [$gate getName]: fold of [expr {$fold / $dbu}] um is not a whole number of [expr {$level_step / $dbu}] um steps"
  }
  set points {}
  for {set i 0} {$i < $level_steps} {incr i} {
    set travelled [expr {$i * $level_step}]
    if {$travelled <= $fold} {
      set x [expr {$root_x - $toward * $travelled}]
    } else {
      set x [expr {$root_x - $toward * $fold + $toward * ($travelled - $fold)}]
    }
    lappend points [list $x $root_y]
  }
  set hook [dict get $hooks lane]
  set driver_net $::delay_net($hook)
  set parent $::delay_name($hook)
  foreach point $points {
    set repeater [new_repeater clktrunk $driver_net {*}$point]
    set ::clock_parent([$repeater getName]) $parent
    set parent [$repeater getName]
    set driver_net [output_net $repeater]
  }
  dict set level_chains $gate [list $driver_net $parent]
}

# Legs from each split point to a gate copy beside the lane's clock pin
dict for {name entry} $lane_entries {
  set gate [dict get $entry gate]
  lassign [dict get $level_chains $gate] driver_net parent
  set split_x [dict get $split_points $gate]
  set polyline [list [list [dict get $entry x] $channel_y] [list [dict get $entry x] [dict get $entry y]]]
  set points [concat [list [list $split_x $channel_y]] [step_along [list $split_x $channel_y] $polyline $leg_step]]
  if {[llength $points] == $leg_steps + 2} {
    set points [lrange $points 0 end-1]
  }
  if {[llength $points] != $leg_steps + 1} {
    error "lane $name: [expr {[llength $points] - 1}] leg steps, $leg_steps planned"
  }
  foreach point [lrange $points 0 end-1] {
    set repeater [new_repeater clktrunk $driver_net {*}$point]
    set ::clock_parent([$repeater getName]) $parent
    set parent [$repeater getName]
    set driver_net [output_net $repeater]
  }
  set copy [copy_gate $gate [dict get $entry x] [dict get $entry y]]
  [$copy findITerm CLK] connect $driver_net
  set ::clock_parent([$copy getName]) $parent
  set iterm [dict get $entry iterm]
  $iterm disconnect
  $iterm connect [[$copy findITerm GCLK] getNet]
  set ::clock_parent($name) [$copy getName]
  lappend ::clock_units [dict create name $name kind lane pad [list [$copy getName] CLK] registers {}]
}
flow_status [format "%s clock trunk: root at %.1f %.1f um, %d delay stages of %.1f um, each lane on %d steps (%d of %.1f um to the split points, %d of %.1f um in each leg)" \
  $::env(DESIGN_NAME) [expr {$root_x / $dbu}] [expr {$root_y / $dbu}] $delay_stages [expr {$::delay_step / $dbu}] \
  $branch_steps $level_steps [expr {$level_step / $dbu}] $leg_steps [expr {$leg_step / $dbu}]]

# Register taps
#
# The top's registers hang on gate copies (taps) in groups. Each tap is
# reached through the same steps as a lane pin, from a later stage of the
# delay line that stands for the lane's own tree.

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

proc group_center {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Small groups join the nearest group within reach, so that no branch runs
# across the die for a single register
proc merge_small {groups smallest} {
  set alone {}
  while {[llength $groups] > 1} {
    set groups [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set small [lindex $groups 0]
    if {[llength $small] >= $smallest} {
      break
    }
    set groups [lrange $groups 1 end]
    lassign [group_center $small] x y
    set best ""
    set index 0
    foreach group $groups {
      lassign [group_center $group] gx gy
      set reach [distance $x $y $gx $gy]
      if {$reach <= $::tap_merge && ($best eq "" || $reach < $best_reach)} {
        set best $index
        set best_reach $reach
      }
      incr index
    }
    if {$best eq ""} {
      lappend alone $small
    } else {
      lset groups $best [concat [lindex $groups $best] $small]
    }
  }
  return [concat $groups $alone]
}

# Tap of a group of sinks, at the free grid cell nearest the sink nearest
# the group's centre: a copy of the group's gate, or a buffer for the
# ungated clock
set ::taps {}
proc add_tap {sinks kind gate} {
  lassign [group_center $sinks] center_x center_y
  set best ""
  foreach sink $sinks {
    set reach [distance [lindex $sink 1] [lindex $sink 2] $center_x $center_y]
    if {$best eq "" || $reach < $best_reach} {
      set best $sink
      set best_reach $reach
    }
  }
  lassign [cell_center {*}[grid_cell [lindex $best 1] [lindex $best 2]]] x y
  if {$gate eq ""} {
    set master [[ord::get_db] findMaster $::repeater_cell]
    set tap [odb::dbInst_create [ord::get_db_block] $master clktap_[incr ::repeater_count]]
    [$tap findITerm Y] connect [new_net clktap_net]
    place_cell $tap $x $y
    set tap_net [output_net $tap]
    set input A
  } else {
    set tap [copy_gate $gate $x $y]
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
  lappend ::taps [list [$tap findITerm $input] $x $y [$tap getName]]
  return $tap
}

set leaf_nets {}
set by_gate [dict create]
foreach entry $register_sinks {
  dict lappend by_gate [lindex $entry 1] [lindex $entry 0]
}
dict for {gate sinks} $by_gate {
  foreach group [merge_small [split_sinks $sinks] $::env(CLOCK_TAP_SMALLEST)] {
    set copy [add_tap $group registers $gate]
    lappend leaf_nets [[[$copy findITerm GCLK] getNet] getName]
  }
}

# The collector's clock gates behind one gate copy
if {[llength $gated_sinks]} {
  set gate [lindex $gated_sinks 0 1]
  set copy [add_tap [lmap entry $gated_sinks {lindex $entry 0}] gates $gate]
  lappend leaf_nets [[[$copy findITerm GCLK] getNet] getName]
  set registers_behind {}
  set index 0
  foreach entry $gated_sinks {
    set icg [[lindex $entry 0 0] getInst]
    set out_net [[$icg findITerm GCLK] getNet]
    $out_net rename clkleaf_gate_[incr index]
    lappend leaf_nets [$out_net getName]
    lappend registers_behind {*}[net_registers $out_net]
  }
  set ::clock_units [lreplace $::clock_units end end \
    [dict create name [$copy getName] kind gates pad [list [$copy getName] CLK] registers $registers_behind]]
}

# The test clock mux, whose registers lie behind it
if {$mux_sink ne ""} {
  lassign $mux_sink iterm gate
  set inst [$iterm getInst]
  lassign [cell_center {*}[grid_cell {*}[iterm_center $iterm]]] x y
  set copy [copy_gate $gate $x $y]
  $iterm disconnect
  $iterm connect [[$copy findITerm GCLK] getNet]
  set out_net [[$inst findITerm Y] getNet]
  $out_net rename clkleaf_apb
  lappend leaf_nets clkleaf_apb
  lappend ::clock_units [dict create name [$inst getName] kind mux pad [list [$copy getName] CLK] registers [net_registers $out_net]]
  lappend ::taps [list [$copy findITerm CLK] $x $y [$inst getName]]
}

foreach net $old_nets {
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Test controller registers on the ungated clock, behind a buffer tap that
# takes the registers' branch: the group gates' enables come from them, and
# a gate clocked after its enable flop would lose the enable's hold margin
add_tap $controller control ""

# Register branches
#
# Every register tap is reached from its stage of the delay line through
# exactly branch_steps steps of one wire length, each driven by the lane's
# buffer, as every lane is. The branches follow the shortest free path
# from the delay line and share their steps while their paths agree. Where
# the tap is nearer, the last steps turn aside through free space.
set register_step $level_step
foreach parity {0 1} {
  lassign [delay_point $parity] x y
  array unset ::parents_$parity
  array unset ::distances_$parity
  grid_search $x $y 1000000 ::distances_$parity ::parents_$parity
}

proc path_to {start x y} {
  upvar #0 parents_$start parent
  set key [join [grid_cell $x $y] ,]
  if {![info exists parent($key)]} {
    error "clock tap at [expr {$x / 1000.0}] [expr {$y / 1000.0}] cannot be reached from the root"
  }
  set cells {}
  while {$key ne ""} {
    lappend cells $key
    set key $parent($key)
  }
  set points {}
  foreach key [lreverse $cells] {
    lappend points [cell_center {*}[split $key ,]]
  }
  return $points
}

# Waypoints from c to the tap at (x, y) in exactly count steps, each a free
# L of one step, found depth first within a budget of candidates. Returns
# {ok points} or {fail}.
proc tail_search {cx cy x y count step reach_name tries_name} {
  upvar 1 $reach_name reach $tries_name tries
  set tolerance [expr {0.6 * $::grid_step}]
  if {$count == 1} {
    if {abs([distance $cx $cy $x $y] - $step) <= $tolerance && [leg_free $cx $cy $x $y]} {
      return [list ok {}]
    }
    return [list fail]
  }
  set key [expr {int($cx) / $::grid_step}],[expr {int($cy) / $::grid_step}]
  set here [expr {[info exists reach($key)] ? $reach($key) * $::grid_step : [distance $cx $cy $x $y]}]
  set goal [expr {($count - 1) * $step}]
  set aim [expr {$here * ($count - 1) / double($count)}]
  set samples [expr {int(8 * $step / $::grid_step)}]
  set candidates {}
  for {set i 0} {$i < $samples} {incr i} {
    set angle [expr {$i * 4.0 / $samples}]
    set quarter [expr {int($angle)}]
    set part [expr {($angle - $quarter) * $step}]
    switch $quarter {
      0 { set qx [expr {$cx + $step - $part}]; set qy [expr {$cy + $part}] }
      1 { set qx [expr {$cx - $part}]; set qy [expr {$cy + $step - $part}] }
      2 { set qx [expr {$cx - $step + $part}]; set qy [expr {$cy - $part}] }
      default { set qx [expr {$cx + $part}]; set qy [expr {$cy - $step + $part}] }
    }
    set key [expr {int($qx) / $::grid_step}],[expr {int($qy) / $::grid_step}]
    if {![info exists reach($key)]} {
      continue
    }
    set left [expr {$reach($key) * $::grid_step}]
    if {$left > $goal + $tolerance} {
      continue
    }
    if {$count == 2 && abs([distance $qx $qy $x $y] - $step) > $tolerance} {
      continue
    }
    lappend candidates [list [expr {abs($left - $aim)}] $qx $qy]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    if {[incr tries -1] < 0} {
      return [list fail]
    }
    lassign $candidate score qx qy
    if {![leg_free $cx $cy $qx $qy]} {
      continue
    }
    set rest [tail_search $qx $qy $x $y [expr {$count - 1}] $step reach tries]
    if {[lindex $rest 0] eq "ok"} {
      return [list ok [concat [list [list $qx $qy]] [lindex $rest 1]]]
    }
  }
  return [list fail]
}

# Branch of each tap, and the tap moved by at most a grid cell so that its
# last step is exact
set tap_iterm_of [dict create]
set tap_kind [dict create]
foreach unit $::clock_units {
  dict set tap_kind [dict get $unit name] [dict get $unit kind]
}
foreach tap $::taps {
  dict set tap_iterm_of [lindex $tap 3] [lindex $tap 0]
}
set tolerance [expr {0.6 * $::grid_step}]
set branches [dict create]
set unreached {}
# Steps of equal length cannot reach every point of a narrow channel: along
# the row channel a tap 1.8 steps from its origin is out of reach in nine
# steps. Such a tap moves along free cells, up to CLOCK_TAP_SHIFT, to the
# nearest place that a branch reaches, and its leaf tree covers the rest.
set tap_shifts {{0 0}}
set shift_limit [expr {$::env(CLOCK_TAP_SHIFT) * $dbu}]
for {set shift $::grid_step} {$shift <= $shift_limit} {incr shift $::grid_step} {
  lappend tap_shifts [list $shift 0] [list -$shift 0] [list 0 $shift] [list 0 -$shift]
}
proc branch_to {origin polyline tap_x tap_y} {
  upvar 1 branch_steps branch_steps register_step register_step tolerance tolerance
  set along [step_along $origin $polyline $register_step]
  if {[llength $along] > $branch_steps || ([llength $along] == $branch_steps && [distance {*}[lindex $along end] $tap_x $tap_y] > $tolerance)} {
    return [list out [llength $along]]
  }
  array unset reach
  grid_search $tap_x $tap_y [expr {int($branch_steps * $register_step / $::grid_step) + 2}] reach
  for {set head_count [expr {min([llength $along], $branch_steps - 1)}]} {$head_count >= 0} {incr head_count -1} {
    set head [lrange $along 0 [expr {$head_count - 1}]]
    lassign [expr {$head_count == 0 ? $origin : [lindex $head end]}] cx cy
    set tries 3000
    set tail [tail_search $cx $cy $tap_x $tap_y [expr {$branch_steps - $head_count}] $register_step reach tries]
    if {[lindex $tail 0] eq "ok"} {
      return [list ok [concat $head [lindex $tail 1]]]
    }
  }
  return [list none]
}
foreach tap $::taps {
  lassign $tap iterm tap_x tap_y tap_name
  set kind [dict get $tap_kind $tap_name]
  set hook [dict get $hooks [expr {$kind eq "control" ? "registers" : $kind}]]
  set origin [delay_point $hook]
  set found ""
  set outcome ""
  foreach shift $tap_shifts {
    lassign $shift shift_x shift_y
    set x [expr {$tap_x + $shift_x}]
    set y [expr {$tap_y + $shift_y}]
    if {![point_free $x $y]} {
      continue
    }
    set polyline [path_to [expr {$hook % 2}] $x $y]
    lset polyline end [list $x $y]
    set outcome [branch_to $origin $polyline $x $y]
    if {[lindex $outcome 0] eq "ok"} {
      set found [lindex $outcome 1]
      if {$shift_x != 0 || $shift_y != 0} {
        flow_status [format "%s clock trunk: tap %s moved by %.1f, %.1f um to reach it in %d steps" $::env(DESIGN_NAME) \
          $tap_name [expr {$shift_x / $dbu}] [expr {$shift_y / $dbu}] $branch_steps]
      }
      set tap_x $x
      set tap_y $y
      break
    }
    if {[lindex $outcome 0] eq "out"} {
      break
    }
  }
  if {$found eq ""} {
    if {[lindex $outcome 0] eq "out"} {
      lappend unreached [format "%s at %.1f %.1f um, %d steps out" $tap_name [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}] [lindex $outcome 1]]
    } else {
      lappend unreached [format "%s at %.1f %.1f um, no turn found" $tap_name [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]]
    }
    continue
  }
  lassign [expr {[llength $found] ? [lindex $found end] : $origin}] last_x last_y
  set short [expr {$register_step - [distance $last_x $last_y $tap_x $tap_y]}]
  if {abs($tap_y - $last_y) >= abs($tap_x - $last_x)} {
    set tap_y [expr {$tap_y + ($tap_y >= $last_y ? $short : -$short)}]
  } else {
    set tap_x [expr {$tap_x + ($tap_x >= $last_x ? $short : -$short)}]
  }
  place_cell [[dict get $tap_iterm_of $tap_name] getInst] $tap_x $tap_y
  dict set branches $tap_name [list $hook $found]
}
if {[llength $unreached]} {
  error "no branch of $branch_steps steps found to [llength $unreached] clock taps: [join $unreached {, }]"
}

# The shared steps as a tree of waypoints. A waypoint is keyed by its
# parent, and every branch leaving a waypoint gets a repeater of its own
# there, so that every repeater drives exactly one step of wire. A step
# feeds at most branch_fanout repeaters at its end, because each further
# input slows its driver by about a picosecond. A branch that finds a step
# full starts a copy of it from the nearest ancestor with room.
set ::branch_fanout $::env(CLOCK_BRANCH_FANOUT)
set ::waypoints [dict create]
set ::children [dict create]
set ::waypoint_count 0
proc child_count {node} {
  return [expr {[dict exists $::children $node] ? [llength [dict get $::children $node]] : 0}]
}
proc has_room {node} {
  return [expr {[string match delay_* $node] || [child_count $node] < $::branch_fanout}]
}
proc new_waypoint {x y parent} {
  set node waypoint_[incr ::waypoint_count]
  dict set ::waypoints $node [list $x $y $parent]
  dict lappend ::children $parent $node
  return $node
}

# The path again, with its last node copied from the nearest ancestor with
# room where that node is full
proc path_with_room {path} {
  if {[has_room [lindex $path end]]} {
    return $path
  }
  set depth [expr {[llength $path] - 2}]
  while {![has_room [lindex $path $depth]]} {
    incr depth -1
  }
  set copy [lindex $path $depth]
  set copied [lrange $path 0 $depth]
  foreach old [lrange $path [expr {$depth + 1}] end] {
    lassign [dict get $::waypoints $old] x y
    set copy [new_waypoint $x $y $copy]
    lappend copied $copy
  }
  return $copied
}

dict for {tap_name branch} $branches {
  lassign $branch hook points
  set root delay_$hook
  if {![dict exists $::waypoints $root]} {
    dict set ::waypoints $root [concat [delay_point $hook] [list ""]]
  }
  set path [list $root]
  foreach point $points {
    set node ""
    foreach child [expr {[dict exists $::children [lindex $path end]] ? [dict get $::children [lindex $path end]] : {}}] {
      if {![string match tap:* $child]} {
        lassign [dict get $::waypoints $child] x y
        if {[distance $x $y {*}$point] < 1} {
          set node $child
        }
      }
    }
    if {$node eq ""} {
      set path [path_with_room $path]
      set node [new_waypoint {*}$point [lindex $path end]]
    }
    lappend path $node
  }
  set path [path_with_room $path]
  dict lappend ::children [lindex $path end] tap:$tap_name
}
set waypoints $::waypoints
set children $::children

set pending {}
foreach node [dict keys $waypoints] {
  if {[string match delay_* $node]} {
    set index [string range $node 6 end]
    set node_net($node) $::delay_net($index)
    set node_name($node) $::delay_name($index)
    lappend pending $node
  }
}
set branch_count 0
while {[llength $pending]} {
  set node [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lassign [dict get $waypoints $node] x y
  foreach child [dict get $children $node] {
    set repeater [new_repeater clkbranch $node_net($node) $x $y]
    incr branch_count
    if {[string match delay_* $node]} {
      set index [string range $node 6 end]
      dict for {kind hook} $hooks {
        if {$hook == $index} {
          lappend ::branch_roots($kind) [$repeater getName]
        }
      }
    }
    set ::clock_parent([$repeater getName]) $node_name($node)
    if {[string match tap:* $child]} {
      set tap_name [string range $child 4 end]
      [dict get $tap_iterm_of $tap_name] connect [output_net $repeater]
      set ::clock_parent($tap_name) [$repeater getName]
    } else {
      set node_net($child) [output_net $repeater]
      set node_name($child) [$repeater getName]
      lappend pending $child
    }
  }
}
flow_status [format "%s clock trunk: %d register taps on %d steps of %.1f um, %d branch repeaters, taking their branches from delay stages %s" \
  $::env(DESIGN_NAME) [dict size $branches] $branch_steps [expr {$register_step / $dbu}] $branch_count \
  [join [lmap {kind hook} $hooks {set _ "$hook ($kind)"}] ", "]]

global_connect

# Tree cells stay as built through every repair
set kept 0
foreach inst [$block getInsts] {
  if {[string match clk* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}

set copies 0
foreach name [array names ::gate_copies] {
  incr copies [expr {$::gate_copies($name) + 1}]
}
flow_status [format "%s clock trunk: %d units behind %d group gate copies, %d tree buffers, %d leaf nets for the tree builder" \
  $::env(DESIGN_NAME) [llength $::clock_units] $copies $kept [llength $leaf_nets]]
flow_status "$::env(DESIGN_NAME) clock trunk: $::own_ties tie cells of the gate copies' own"
foreach unit $::clock_units {
  puts "clock unit [dict get $unit name] [dict get $unit kind] [llength [dict get $unit registers]] registers, parent $::clock_parent([dict get $unit name])"
}

# The tree builder only builds the leaf trees
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets $leaf_nets]
