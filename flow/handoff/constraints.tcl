# Constraints of one mode, written flat from the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/setup.tcl

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Port delays refer to the register nearest the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC)
flow_status "$::env(DESIGN_NAME) [file rootname [file tail $::env(MODE_SDC)]] constraints written for the hand-off"
