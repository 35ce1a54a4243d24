# Scan swap after the floorplan: every plain flop becomes the scan flop of the
# same drive and flavour

source $::env(COMMON_FLOW)/scan.tcl

# odb cannot swap masters with different pins, so each flop is rebuilt
# under its own name with its nets carried over
proc replace_flop {inst master enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getNet] ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable
}

# Flops straight on the ungated clock (the test controller, its phase
# counter and the group gate enables) stay plain flops outside the chains
set free_clock NULL
if {[info exists ::env(SCAN_KEEP_OUT_CLOCK)]} {
  set free_clock [[[ord::get_db_block] findBTerm $::env(SCAN_KEEP_OUT_CLOCK)] getNet]
}

set enable [scan_enable_net]
set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  if {$free_clock ne "NULL" && [[$inst findITerm CLK] getNet] eq $free_clock} {
    incr kept
    continue
  }
  replace_flop $inst [$db findMaster $twin] $enable
  incr swapped
}

flow_status "$::env(DESIGN_NAME) scan swap: $swapped flops to SDFH, $kept kept out"
