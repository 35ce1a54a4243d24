# Lane partition dbmd_lane, hardened once and placed eight times at the top

export PLATFORM        = asap7
export DESIGN_NAME     = dbmd_lane
export DESIGN_NICKNAME = dbmd_lane

LANE_FLOW          = $(PROJECT_ROOT)/flow/dbmd_lane
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

export VERILOG_FILES = $(LANE_SOURCES)
export SDC_FILE      = $(LANE_SDC)

# Macros
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LANE_MACROS  = fakeram_256x128 fakeram7_256x34 fakeram7_64x256 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_LEF)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_LIB)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# The kit ships the macros with a typical view only, so the same view stands
# in both corner lists and carries a derate in the constraints.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          :=
export SYNTH_ARGS              = -noabc

# Registers keep their RTL encoding, so that each pairs with its RTL register
export SYNTH_CANONICALIZE_TCL  = $(LANE_FLOW)/synth_encoding.tcl

# Floorplan
export PRE_FLOORPLAN_TCL   = $(LANE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL       = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export PDN_TCL             = $(LANE_FLOW)/pdn.tcl
export LANE_UTILIZATION    = 50
export LANE_ASPECT         = 1.6
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan.tcl
export SCAN_CHAINS           = 8
export TNS_END_PERCENT       = 100
export SCAN_ENABLE_PORT      = scan_en
