# Lane scan stitch after global placement: eight chains on scan_in[7:0]

source $::env(COMMON_FLOW)/scan.tcl

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}

set map [stitch_chains 0 $::env(SCAN_CHAINS) $flops]
write_chain_map $map $::env(RESULTS_DIR)/scan_chains.txt

set lengths {}
foreach entry $map {
  lappend lengths [lindex $entry 1]
}
flow_status "dbmd_lane scan: [llength $flops] flops in $::env(SCAN_CHAINS) chains of $lengths"
