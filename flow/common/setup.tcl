# Shared procedures for the floorplan, scan and report hooks

proc flow_status {message} {
  if {[info exists ::env(FLOW_STATUS)] && $::env(FLOW_STATUS) ne ""} {
    set stream [open $::env(FLOW_STATUS) a]
    puts $stream "[clock format [clock seconds] -format %H:%M] $message"
    close $stream
  }
  puts "STATUS: $message"
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# Round up to a whole number of grid steps
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Instances whose master name matches a glob pattern, sorted by name
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Instances whose name matches a glob pattern
proc insts_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

# Places a macro with its corner on the site and row grid of the core
proc place_macro_at {inst x y orient} {
  lassign [core_box] x0 y0
  set x [expr {$x0 + [snap_down [expr {$x - $x0}] 0.054]}]
  set y [expr {$y0 + [snap_down [expr {$y - $y0}] 0.27]}]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus LOCKED
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

# Standard cell and macro area of the netlist, in um2, with every plain flop
# counted at the size of the scan flop that replaces it
proc netlist_area {} {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && [$db findMaster $twin] ne "NULL"} {
      set master [$db findMaster $twin]
    }
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Scan flop that replaces a plain flop: DFFHQNxN becomes SDFHxN
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    return "SDFHx${drive}_ASAP7_75t_${flavour}"
  }
  return ""
}
