# Cluster top dbmd_cluster, with the eight lanes as hardened blocks

export PLATFORM        = asap7
export DESIGN_NAME     = dbmd_cluster
export DESIGN_NICKNAME = dbmd_cluster

TOP_FLOW           = $(PROJECT_ROOT)/flow/dbmd_cluster
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common
LANE_VIEWS_DIR     = $(WORK_HOME)/results/asap7/dbmd_lane/base

export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE      = $(TOP_SDC)

# Hardened lane
export ADDITIONAL_LEFS = $(LANE_VIEWS_DIR)/dbmd_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS_DIR)/dbmd_lane_slow.lib
export GDS_ALLOW_EMPTY = fake.* dbmd_lane

# Libraries and corners
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS_DIR)/dbmd_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS_DIR)/dbmd_lane_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          :=
export SYNTH_ARGS              = -noabc

# Register arrays keep their RTL words, so that each flop pairs with its RTL register
export SYNTH_CANONICALIZE_TCL  = $(TOP_FLOW)/synth_names.tcl

# Floorplan
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export LANE_CHANNEL        = 12
export SPINE_HEIGHT        = 65
export HUB_WIDTH           = 145
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Placement
export PLACE_DENSITY         = 0.55

# Repair buffers a long net along its straight route, which can cross the
# notch. With the lane of the document store one such buffer sat 26 um inside
# it, past the legalizer's default reach (DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {80 80}
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/inputs.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan.tcl
export PRE_RESIZE_TCL        = $(TOP_FLOW)/hops.tcl

# Timing-driven placement keeps its own repair buffers by default, and those
# on wires across the lanes were legalized into the channels. Repair runs
# after the lane crossings are buffered instead.
export GPL_KEEP_OVERFLOW     = 0
export SCAN_FIRST_CHAIN      = 32
export SCAN_CHAINS           = 4
export SCAN_ENABLE_PIN       = u_lane0 scan_en
export SCAN_KEEP_OUT_CLOCK   = clk
export TNS_END_PERCENT       = 100
