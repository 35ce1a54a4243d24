# Scan chain procedures: tracing, stitching by location and the chain map

source $::env(COMMON_FLOW)/setup.tcl

# Net that drives every SE pin: the block's scan enable port, or at the top
# the net that the test controller drives into the lanes' scan_en pins
proc scan_enable_net {} {
  set block [ord::get_db_block]
  if {[info exists ::env(SCAN_ENABLE_PORT)]} {
    set bterm [$block findBTerm $::env(SCAN_ENABLE_PORT)]
    if {$bterm ne "NULL"} {
      return [$bterm getNet]
    }
  }
  if {[info exists ::env(SCAN_ENABLE_PIN)]} {
    lassign [split $::env(SCAN_ENABLE_PIN) " "] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
      return [[$inst findITerm $pin_name] getNet]
    }
  }
  utl::error FLW 830 "No scan enable net found"
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB\d)x} [[$inst getMaster] getName]]
}

# Port behind a net, through any buffers that the flow has put on it
proc port_behind {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Port that a net drives, through any buffers that the flow has put on it
proc port_ahead {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    return [[lindex $bterms 0] getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set port [port_ahead [[$inst findITerm Y] getNet]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

# Loads of a net that lie on a chain: scan flop SI pins and latch D pins
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_scan_flop $inst] && $pin eq "SI") || ([is_lockup $inst] && $pin eq "D")} {
      lappend loads $inst
    } elseif {[is_buffer $inst] && $pin eq "A"} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc is_lockup {inst} {
  return [string match DLLx* [[$inst getMaster] getName]]
}

# Lockup latch of each chain, found by the scan input that its D pin sees
proc lockup_latches {first count} {
  set latches [dict create]
  foreach inst [insts_of_master DLLx*] {
    set port [port_behind [[$inst findITerm D] getNet]]
    if {[regexp {^scan_in\[(\d+)\]$} $port -> chain] && $chain >= $first && $chain < $first + $count} {
      dict set latches $chain $inst
    }
  }
  return $latches
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Splits the flops into horizontal bands of equal count, one a chain, and
# orders each band as a serpentine over sub-rows of the given height
proc order_by_location {flops count row_height} {
  set points {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend points [list $y $x $inst]
  }
  set points [lsort -real -index 0 $points]
  set total [llength $points]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {($chain * $total) / $count}]
    set last [expr {(($chain + 1) * $total) / $count - 1}]
    set band [lrange $points $first $last]
    set base [lindex $band 0 0]
    set rows [dict create]
    foreach point $band {
      set row [expr {int(([lindex $point 0] - $base) / $row_height)}]
      dict lappend rows $row $point
    }
    set order {}
    set leftwards 1
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -real -index 1 [dict get $rows $row]]
      if {$leftwards} {
        set sorted [lreverse $sorted]
      }
      foreach point $sorted {
        lappend order [lindex $point 2]
      }
      set leftwards [expr {!$leftwards}]
    }
    lappend chains $order
  }
  return $chains
}

# Stitches chains first .. first+count-1. Chain k starts at scan_in[k] and
# ends on the lockup latch that the RTL put between scan_in[k] and scan_out[k].
# Flops that must follow another flop directly (a synchronizer's second stage
# behind its first) are given as pairs in "followers".
proc stitch_chains {first count flops {followers {}}} {
  set latches [lockup_latches $first $count]
  if {[dict size $latches] != $count} {
    utl::error FLW 831 "Found [dict size $latches] lockup latches for $count chains"
  }

  set following [dict create]
  foreach {leader follower} $followers {
    dict set following $follower $leader
  }
  set placed {}
  foreach inst $flops {
    if {![dict exists $following $inst]} {
      lappend placed $inst
    }
  }
  set chains [order_by_location $placed $count 5.4]
  set chains [lsort -command compare_first_y $chains]
  set map {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set order [keep_followers [lindex $chains $index] $followers]
    set latch [dict get $latches $chain]
    set latch_d [$latch findITerm D]
    set net [$latch_d getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
      }
      set net [$qn getNet]
    }
    $latch_d disconnect
    $latch_d connect $net
    set length [llength $order]
    lappend map [list $chain $length [expr {$length % 2 ? "inverted" : "true"}] \
      [[lindex $order 0] getName] [[lindex $order end] getName] [$latch getName]]
  }
  return $map
}

proc compare_first_y {a b} {
  set ya [lindex [inst_center [lindex $a 0]] 1]
  set yb [lindex [inst_center [lindex $b 0]] 1]
  return [expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}]
}

# Puts each follower right behind its leader, in the leader's chain
proc keep_followers {order followers} {
  foreach {leader follower} $followers {
    set lead [lsearch -exact $order $leader]
    if {$lead >= 0} {
      set order [linsert $order [expr {$lead + 1}] $follower]
    }
  }
  return $order
}

proc write_chain_map {map file} {
  set stream [open $file w]
  puts $stream [format "%-6s %-7s %-9s %-40s %-40s %s" chain length polarity first last lockup]
  foreach entry $map {
    puts $stream [format "%-6s %-7s %-9s %-40s %-40s %s" {*}$entry]
  }
  close $stream
}

# Walks chain k from its scan input and returns the flops in order and the
# element that ends it
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    return [list {} ""]
  }
  set loads [chain_loads [$bterm getNet]]
  set flops {}
  set seen [dict create]
  while {[llength $loads] == 1} {
    set inst [lindex $loads 0]
    if {[is_lockup $inst]} {
      return [list $flops $inst]
    }
    if {[dict exists $seen [$inst getName]]} {
      break
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set loads [chain_loads [[$inst findITerm QN] getNet]]
  }
  return [list $flops ""]
}
