# Buffers at both ends of every wire that crosses a lane between the strip,
# the row channel and the spine, before repair. The wire between them crosses
# the lane on M7 and is kept as it is (dont_touch), since the placement
# estimate would buffer it, and a buffer over a lane lands in a channel.

source $::env(COMMON_FLOW)/setup.tcl
source $::env(PROJECT_ROOT)/flow/dbmd_cluster/regions.tcl

# Global placement leaves cells over the lanes, where no zone holds them
detailed_placement

set ::hop_geometry [dict create strip_y0 $strip_y0 row_y0 $row_y0 row_y1 $row_y1 \
  spine_y1 $spine_y1 hub_x0 $hub_x0 columns $columns]

# Zones that only M7 joins. The upper lanes' outputs leave down into the row
# channel, and lane 4's inputs are reached from the spine. The other lane
# pins are reached along their channels.
proc hop_zone {iterm x y} {
  dict with ::hop_geometry {}
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set lane [$inst getName]
    if {[$iterm isOutputSignal] && $lane in {u_lane2 u_lane3 u_lane5}} {
      return row
    }
    if {[$iterm isInputSignal] && $lane eq "u_lane4"} {
      return spine
    }
    return other
  }
  if {$x >= $hub_x0} {
    return [expr {$y <= $spine_y1 ? "spine" : "other"}]
  }
  if {$y >= $strip_y0 - 0.5} {
    return strip
  }
  if {$y >= $row_y0 - 0.5 && $y <= $row_y1 + 0.5} {
    return row
  }
  if {$y <= $spine_y1 + 0.5} {
    return spine
  }
  return other
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([dbu [$box xMin]] + [dbu [$box xMax]]) / 2}] \
    [expr {([dbu [$box yMin]] + [dbu [$box yMax]]) / 2}]]
}

# A crossing's x: inside the lane column nearest to x, spread over 60 um so
# that one bus takes about half of M7's tracks over the lane and never
# crowds into the channel beside it
proc hop_x {x count} {
  dict with ::hop_geometry {}
  set best {}
  foreach column $columns {
    lassign $column x0 x1
    set inside [expr {min(max($x, $x0 + 32.0), $x1 - 32.0)}]
    if {$best eq "" || abs($inside - $x) < abs($best - $x)} {
      set best $inside
    }
  }
  return [expr {$best + (($count % 100) - 50) * 0.6}]
}

proc hop_place {inst x y} {
  lassign [core_box] core_x0 core_y0
  set row_y [expr {$core_y0 + round(($y - $core_y0) / 0.27) * 0.27}]
  set site_x [expr {$core_x0 + round(($x - $core_x0) / 0.054) * 0.054}]
  $inst setLocation [um $site_x] [um $row_y]
  if {[dict exists $::hop_rows [format %.3f $row_y]]} {
    $inst setOrient [dict get $::hop_rows [format %.3f $row_y]]
  }
  $inst setPlacementStatus PLACED
}

set ::hop_rows [dict create]
foreach site_row [$block getRows] {
  dict set ::hop_rows [format %.3f [dbu [lindex [$site_row getOrigin] 1]]] [$site_row getOrient]
}

set hop_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {$hop_master eq "NULL"} {
  utl::error FLW 881 "No BUFx4f_ASAP7_75t_R in the libraries"
}

# Crossings, as the row-channel end of each: the load end for wires from the
# strip or the spine, which run along those wide zones first, and the
# driver end for wires out of the row channel
set edge [dict create \
  strip [expr {$strip_y0 + 1.5}] \
  row_top [expr {$row_y1 - 1.5}] \
  row_bottom [expr {$row_y0 + 1.5}] \
  spine [expr {$spine_y1 - 1.5}]]
set crossings {
  strip row strip row_top load
  row strip row_top strip driver
  row spine row_bottom spine driver
  spine row spine row_bottom load
}

# Each held register's output inverter and single-load input gate move next
# to it (the scan chain's next register aside), so that a crossing starts and ends at the registers' side and not
# wherever global placement left those cells
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc movable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$inst getPlacementStatus] eq "PLACED"
    && ![$inst isDoNotTouch] && ![string match ICG* [$master getName]]}]
}

set held {}
foreach flop [$block getInsts] {
  if {[$flop getPlacementStatus] eq "FIRM" && [string match SDFH* [[$flop getMaster] getName]]} {
    lappend held $flop
  }
}

# Output inverters first, since one can also be the next register's input gate
set moved_cells 0
set neighbours [dict create]
foreach flop $held {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set load [single_load $net]
  if {$load eq "" || ![movable [$load getInst]] || [llength [[$load getInst] getITerms]] > 4} {
    continue
  }
  set inst [$load getInst]
  lassign [$flop getLocation] flop_x flop_y
  $inst setLocation [expr {$flop_x + [[$flop getMaster] getWidth]}] $flop_y
  $inst setOrient [$flop getOrient]
  dict set neighbours [$inst getName] 1
  incr moved_cells
}
foreach flop $held {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL" || [single_load $net] eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [movable $inst] && ![dict exists $neighbours [$inst getName]]} {
      lassign [$flop getLocation] flop_x flop_y
      $inst setLocation [expr {$flop_x - [[$inst getMaster] getWidth]}] $flop_y
      $inst setOrient [$flop getOrient]
      dict set neighbours [$inst getName] 1
      incr moved_cells
    }
  }
}
flow_status "dbmd_cluster lane crossings: $moved_cells inverters and input gates moved beside their held registers"

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![$net isSpecial]} {
    lappend nets $net
  }
}

set count 0
set by_crossing [dict create]
foreach net $nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  lassign [pin_point $driver] driver_x driver_y
  set driver_zone [hop_zone $driver $driver_x $driver_y]
  if {$driver_zone eq "other"} {
    continue
  }
  foreach {from to from_edge to_edge end} $crossings {
    if {$driver_zone ne $from} {
      continue
    }
    set moved {}
    set sum_x 0.0
    foreach iterm $loads {
      lassign [pin_point $iterm] x y
      if {[hop_zone $iterm $x $y] eq $to} {
        lappend moved $iterm
        set sum_x [expr {$sum_x + $x}]
      }
    }
    if {[llength $moved] == 0} {
      continue
    }
    set key "$from-$to"
    dict incr by_crossing $key
    set x [expr {$end eq "load" ? $sum_x / [llength $moved] : $driver_x}]
    set x [hop_x $x [dict get $by_crossing $key]]

    set launch [odb::dbInst_create $block $hop_master "hop_launch_$count"]
    set land [odb::dbInst_create $block $hop_master "hop_land_$count"]
    set hop_net [odb::dbNet_create $block "hop_net_$count"]
    set out_net [odb::dbNet_create $block "hop_out_$count"]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $out_net
    }
    [$launch findITerm A] connect $net
    [$launch findITerm Y] connect $hop_net
    [$land findITerm A] connect $hop_net
    [$land findITerm Y] connect $out_net
    hop_place $launch $x [dict get $edge $from_edge]
    hop_place $land $x [dict get $edge $to_edge]
    $hop_net setDoNotTouch 1
    incr count
  }
}
global_connect

set summary {}
dict for {key number} $by_crossing {
  lappend summary "$number $key"
}
flow_status "dbmd_cluster lane crossings: $count wires buffered at both ends ([join $summary {, }])"
