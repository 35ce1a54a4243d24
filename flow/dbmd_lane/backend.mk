# Lane partition from the clock tree on. The Makefile passes this file as the
# design configuration from the clock tree stage, so that these settings never
# reach synthesis or placement.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Both corners are repaired from the clock tree on
export CORNERS = slow fast

# Clock tree
export FLOW_SDC               = $(LANE_SDC)
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/backend/clock_tree.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/backend/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Leaf clusters of at most 10 sinks within 20 um: with the tool's 15 the first
# routed run had 11 clock pins at 75.6 ps of slew against 60 at TT, and 12
# within 25 and then 10 within 20 each left 3 (runs 16 and 17)
export CTS_CLUSTER_SIZE       = 10
export CTS_CLUSTER_DIAMETER   = 20

# Margins for what routing takes back: the first routed run lost 11 ps of
# setup and 21 ps of hold after global route, and left 20 pins over the
# 0.32 ns slew limit. A hold margin of 30 ps took 10.9% of the cell area in
# hold buffers (run 16), and 20 ps left +11.1 ps at FF with 7.4% (run 17).
export SETUP_SLACK_MARGIN     = 15
export HOLD_SLACK_MARGIN      = 20
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SKIP_REPORT_METRICS    = 1

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/backend/route_status.tcl

# Incremental routing during repair must not stop on a local hot spot; the
# final overflow is reported and judged before detailed routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
