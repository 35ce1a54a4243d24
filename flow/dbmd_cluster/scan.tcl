# Top scan stitch after global placement: chains 32 to 35 of the top's own
# flops, each ending on a top lockup latch

source $::env(COMMON_FLOW)/scan.tcl

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, which already takes its output, so no chain ends on a first stage
# and the first stage drives nothing else. The second stage is the other flop
# of the same synchronizer instance (synthesis names it after the output q).
set followers {}
foreach inst $flops {
  if {[regexp {^(.*/)stage1\$} [$inst getName] -> prefix]} {
    foreach other [insts_named "${prefix}*"] {
      if {$other ne $inst && [is_scan_flop $other]} {
        lappend followers $inst $other
      }
    }
  }
}

set map [stitch_chains $::env(SCAN_FIRST_CHAIN) $::env(SCAN_CHAINS) $flops $followers]
write_chain_map $map $::env(RESULTS_DIR)/scan_chains.txt

set lengths {}
foreach entry $map {
  lappend lengths [lindex $entry 1]
}
flow_status "dbmd_cluster scan: [llength $flops] flops in chains $::env(SCAN_FIRST_CHAIN) to [expr {$::env(SCAN_FIRST_CHAIN) + $::env(SCAN_CHAINS) - 1}] of $lengths, [expr {[llength $followers] / 2}] synchronizers kept in order"
