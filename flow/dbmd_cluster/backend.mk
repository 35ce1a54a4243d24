# Cluster top from the clock tree on. The Makefile passes this file as the
# design configuration from the clock tree stage, so that these settings never
# reach synthesis or placement.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Both corners are repaired from the clock tree on
export CORNERS = slow fast

# Clock tree
# Regional taps and a trunk placed by script, leaf trees from the tree
# builder, then pads on the trunk against the routed lane's clock latency
export FLOW_SDC               = $(TOP_SDC)
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/backend/top_clock_trunk.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/backend/top_clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 25
export HOLD_SLACK_MARGIN      = 0
export SKIP_REPORT_METRICS    = 1

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/backend/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/backend/top_route_status.tcl

# Incremental routing during repair must not stop on a local hot spot; the
# final overflow is reported and judged before detailed routing. The top's
# channels stay overflowed after five passes (runs/top_routed.rst), and
# each later pass took over two minutes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion

# Repair after global routing reroutes each changed net in the overflowed
# channels and managed about 1,000 nets a minute of the top's 44,000
export SKIP_INCREMENTAL_REPAIR = 1

# The kit has no antenna rules, and the repair's own reroute in the overflowed
# channels dropped the global routes (EST-0005 right after it)
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The channels overflow at global route (runs/top_routed.rst), so detailed
# routing is bounded and leaves its violations to the report. With 1 the
# router runs its first pass (61 minutes, 1,062,324 violations) and starts a
# second one.
export DETAILED_ROUTE_END_ITERATION = 1
