# Cluster top from the clock tree on. The Makefile passes this file as the
# design configuration from the clock tree stage, so that these settings never
# reach synthesis or placement.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Both corners are repaired from the clock tree on
export CORNERS = slow fast

# Clock tree
# Lane and register branches of equal steps placed by script, leaf trees from
# the tree builder, then the registers trimmed against the lanes' port
# registers
export FLOW_SDC               = $(TOP_SDC)
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/backend/top_clock_trunk.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/backend/top_clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 25
export HOLD_SLACK_MARGIN      = 0
# Timing repair removes no buffer: removing one of a lane crossing's end buffers
# would join its loads or its driver to the kept crossing wire, which the
# database refuses (ODB-0373 on hop_net_129 in run 27's clock-tree repair)
export SKIP_BUFFER_REMOVAL    = 1
export SKIP_REPORT_METRICS    = 1

# Longest step between two repeaters of the trunk, and the steps from the
# delay line to every lane pin and register tap
export CLOCK_REPEATER_STEP = 75
export CLOCK_BRANCH_STEPS  = 9

# Delay line at the root: stages of 30 um, and the stage that each kind of
# branch starts from. The balance after the tree builder moves each kind by
# whole stages and drops the spare stages past the last branch.
export CLOCK_DELAY_STEP     = 30
export CLOCK_DELAY_SPARE    = 3
export CLOCK_HOOK_MUX       = 1
export CLOCK_HOOK_LANES     = 6
export CLOCK_HOOK_GATES     = 7
export CLOCK_HOOK_REGISTERS = 12

# Register branches share a step with at most one other branch
export CLOCK_BRANCH_FANOUT = 2

# Register taps: groups of at most 150 sinks within 70 um, and a group under
# 24 sinks joins a neighbour within 60 um
export CLOCK_TAP_SINKS    = 150
export CLOCK_TAP_SPAN     = 70
export CLOCK_TAP_SMALLEST = 24
export CLOCK_TAP_MERGE    = 60

# A tap that no branch of equal steps reaches moves by up to this much
export CLOCK_TAP_SHIFT    = 40

# Trim cells for the register branches and the delay line, the lane's own
# buffer with the other buffers of its library
export CLOCK_TRIM_CELLS = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L \
	BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
	BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/backend/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/backend/top_route_status.tcl

# Global routing by CUGR. FastRoute put the wires that cross the lanes on M3
# and M5 over the lanes, where they have no tracks, with M7 above them at 4%
# use (391,777 overflowed edges); CUGR puts them on M7. Routing must not stop
# on a local hot spot, since the overflow is judged before detailed routing.
export GLOBAL_ROUTE_ARGS = -use_cugr -verbose -allow_congestion

# Repair after global routing reroutes each changed net in the overflowed
# channels and managed about 1,000 nets a minute of the top's 44,000
export SKIP_INCREMENTAL_REPAIR = 1

# The kit has no antenna rules, and the repair's own reroute in the overflowed
# channels dropped the global routes (EST-0005 right after it)
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report, and the lanes' own GDS in the top's
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/backend/final_layers.tcl
export ADDITIONAL_GDS       = $(LANE_VIEWS_DIR)/6_final.gds

# The stream-out takes this as one pattern, so the lane's name in it left the
# SRAM models unmatched; the lanes now come with their GDS
export GDS_ALLOW_EMPTY      = fake.*

# Detailed routing is bounded to six passes, so that a run that does not
# converge still leaves a database for the reports in a working session
export DETAILED_ROUTE_END_ITERATION = 6
