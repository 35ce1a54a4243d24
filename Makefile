# Implementation flow of dbmd_lane and dbmd_cluster on OpenROAD-flow-scripts

# Threads of the checks, and of each level's flow. Placement and the clock tree
# repeat exactly only at a fixed thread count, so each level's count is pinned
# and held in its stage keys: eight threads at each level, and fourteen for the
# top's detailed routes (TOP_ROUTE_CORES below).
NUM_CORES  ?= 4
LANE_CORES ?= 8
TOP_CORES  ?= 8
FLOW_HOME ?= /opt/orfs/flow

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD  := $(PROJECT_ROOT)/build/flow
STAMPS := $(BUILD)/stamps
export FLOW_STATUS := $(BUILD)/STATUS.txt

LANE_RESULTS = $(BUILD)/results/asap7/dbmd_lane/base

# The top is built on the routed lane's views; LANE_VIEWS_FROM=abstract starts
# it early on the placed lane's
LANE_VIEWS_FROM ?= views
TOP_RESULTS  = $(BUILD)/results/asap7/dbmd_cluster/base

# The platform sets its own DONT_USE_CELLS after the design's, so only the
# command line can extend it. DFFHQx4 has no scan twin and must never be mapped.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Sources
LANE_SOURCES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/lane/*.sv))
LANE_SDC     ?= $(PROJECT_ROOT)/constraints/dbmd_lane/flow.sdc
TOP_SOURCES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/top/*.sv))
TOP_SDC      ?= $(PROJECT_ROOT)/constraints/dbmd_cluster/flow.sdc

ORFS = mkdir -p $(BUILD) && cd $(BUILD) && $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) \
	DONT_USE_CELLS='$(DONT_USE)'
LANE_ORFS = $(ORFS) NUM_CORES=$(LANE_CORES) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dbmd_lane/config.mk \
	LANE_SOURCES='$(LANE_SOURCES)' LANE_SDC=$(LANE_SDC)
TOP_ORFS  = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dbmd_cluster/config.mk \
	TOP_SOURCES='$(TOP_SOURCES)' TOP_SDC=$(TOP_SDC)

# Layout pictures colour the cells of these instance patterns, first match wins
LANE_PICTURE_GROUPS = u_decoder/u_window* u_decoder/* u_columns/* u_bank_read/* u_bank_write/* u_trie/* u_row_reader/* *
TOP_PICTURE_GROUPS  = u_dispatcher/* u_relay_doc* u_relay_lane* u_collector/* u_order_fifo/* u_apb_registers/* u_bist_controller/* *

# Stage inputs
COMMON_TCL  = $(wildcard $(PROJECT_ROOT)/flow/common/*.tcl)
BACKEND     = $(PROJECT_ROOT)/flow/backend
LANE_CONFIG = $(PROJECT_ROOT)/flow/dbmd_lane/config.mk
LANE_BACKEND_CONFIG = $(LANE_CONFIG) $(PROJECT_ROOT)/flow/dbmd_lane/backend.mk
LANE_ECO_CONFIG = $(LANE_BACKEND_CONFIG) $(PROJECT_ROOT)/flow/dbmd_lane/eco.mk
TOP_CONFIG  = $(PROJECT_ROOT)/flow/dbmd_cluster/config.mk
TOP_BACKEND_CONFIG = $(TOP_CONFIG) $(PROJECT_ROOT)/flow/dbmd_cluster/backend.mk
TOP_ECO_CONFIG = $(TOP_BACKEND_CONFIG) $(PROJECT_ROOT)/flow/dbmd_cluster/eco.mk
LANE_RTL    = $(LANE_SOURCES) $(LANE_SDC)
TOP_RTL     = $(TOP_SOURCES) $(TOP_SDC)
LANE_HOOKS  = $(wildcard $(PROJECT_ROOT)/flow/dbmd_lane/*.tcl)
TOP_HOOKS   = $(filter-out %/bumps.tcl,$(wildcard $(PROJECT_ROOT)/flow/dbmd_cluster/*.tcl))
dbmd_lane_SETTINGS    = $(LANE_CORES) $(DONT_USE) $(FLOW_HOME)
dbmd_cluster_SETTINGS = $(TOP_CORES) $(DONT_USE) $(FLOW_HOME)
LANE_LEF    = $(LANE_RESULTS)/dbmd_lane.lef
LANE_LIBS   = $(LANE_RESULTS)/dbmd_lane_slow.lib $(LANE_RESULTS)/dbmd_lane_fast.lib
LANE_PORTS  = $(LANE_RESULTS)/dbmd_lane_slow.ports $(LANE_RESULTS)/dbmd_lane_fast.ports

.PHONY: all lane top synth-lane floorplan-lane gplace-lane place-lane abstract-lane \
	cts-lane grt-lane route-lane eco-lane final-lane views-lane \
	synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top \
	ci-flow clean clean-lane clean-top FORCE

all: final-top

lane: final-lane
top: final-top

# A stage runs again when the content of its inputs changes. Each key file
# holds a hash of the stage's inputs and of the key before it, and is only
# rewritten when that hash differs, so file dates alone never start a stage.
# Each make writes its own temporary file, since the sign-off steps run side
# by side and compute the same keys.
# Synthesis reads only the part of a block's config.mk above its floorplan
# section, so that a later setting does not start it again. The config.mk
# comes last in a synthesis key, since everything after that section's
# heading is left out.
define stage_key
$(STAMPS)/$(1)/$(2).key: FORCE $(if $(4),$(STAMPS)/$(1)/$(4).key)
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); \
	{ cat $(3) /dev/null $(if $(4),$(STAMPS)/$(1)/$(4).key,| sed '/^# Floorplan/,$$$$d'); echo '$($(1)_SETTINGS)'; } | sha256sum >$$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call stage_key,dbmd_lane,synth,$(LANE_RTL) $(PROJECT_ROOT)/flow/dbmd_lane/synth_encoding.tcl $(LANE_CONFIG)))
$(eval $(call stage_key,dbmd_lane,floorplan,$(LANE_CONFIG) $(LANE_HOOKS) $(COMMON_TCL),synth))
$(eval $(call stage_key,dbmd_lane,gplace,$(LANE_CONFIG) $(LANE_HOOKS) $(COMMON_TCL),floorplan))
$(eval $(call stage_key,dbmd_lane,place,$(COMMON_TCL),gplace))
$(eval $(call stage_key,dbmd_lane,abstract,$(COMMON_TCL),place))
$(eval $(call stage_key,dbmd_lane,cts,$(LANE_BACKEND_CONFIG) $(BACKEND)/clock_tree.tcl $(BACKEND)/clock_repair.tcl,place))
$(eval $(call stage_key,dbmd_lane,grt,$(LANE_BACKEND_CONFIG) $(BACKEND)/route_status.tcl,cts))
$(eval $(call stage_key,dbmd_lane,route,$(LANE_BACKEND_CONFIG) $(STAMPS)/route_cores,grt))
$(eval $(call stage_key,dbmd_lane,eco,$(LANE_ECO_CONFIG) $(BACKEND)/lane_eco.tcl $(STAMPS)/route_cores,route))
$(eval $(call stage_key,dbmd_lane,final,$(LANE_BACKEND_CONFIG) $(BACKEND)/final_report.tcl,eco))
$(eval $(call stage_key,dbmd_lane,views,$(BACKEND)/views.tcl $(BACKEND)/lef_cutout.tcl $(LANE_SDC),final))
# The top takes the lane's views where it uses them: its synthesis sees the lane
# as a black box but writes the lane's abstract into its database, which the
# floorplan reads, and the clock tree takes the lane's latency from the Liberty
# views. The views must exist first, but a rewrite of equal content starts
# nothing. Without the abstract in the synthesis key, a top kept the lane's
# abstract from before the lane's views were last written.
$(eval $(call stage_key,dbmd_cluster,synth,$(TOP_RTL) $(PROJECT_ROOT)/flow/dbmd_cluster/synth_names.tcl $(LANE_LEF) $(TOP_CONFIG),))
$(STAMPS)/dbmd_cluster/synth.key: | $(STAMPS)/dbmd_lane/$(LANE_VIEWS_FROM).done
$(eval $(call stage_key,dbmd_cluster,floorplan,$(TOP_CONFIG) $(TOP_HOOKS) $(COMMON_TCL) $(LANE_LEF),synth))
$(eval $(call stage_key,dbmd_cluster,place,$(TOP_CONFIG) $(TOP_HOOKS) $(COMMON_TCL),floorplan))
$(eval $(call stage_key,dbmd_cluster,cts,$(TOP_BACKEND_CONFIG) $(BACKEND)/clock_tree.tcl $(BACKEND)/clock_repair.tcl $(BACKEND)/top_clock_trunk.tcl $(BACKEND)/top_clock_balance.tcl $(LANE_LIBS) $(LANE_PORTS),place))
$(eval $(call stage_key,dbmd_cluster,grt,$(TOP_BACKEND_CONFIG) $(BACKEND)/route_prepare.tcl $(BACKEND)/route_status.tcl $(BACKEND)/top_route_status.tcl $(BACKEND)/top_budget.tcl,cts))
$(eval $(call stage_key,dbmd_cluster,route,$(TOP_BACKEND_CONFIG) $(STAMPS)/top_route_cores,grt))
$(eval $(call stage_key,dbmd_cluster,eco,$(TOP_ECO_CONFIG) $(BACKEND)/top_eco.tcl $(STAMPS)/top_route_cores,route))
$(eval $(call stage_key,dbmd_cluster,final,$(TOP_BACKEND_CONFIG) $(BACKEND)/final_report.tcl $(BACKEND)/final_layers.tcl,eco))

# Cell count and area of a synthesized block, for the status file
synth_status = awk -v block=$(1) '/cells$$/ {cells = $$1} /Chip area for top module/ {area = $$NF} \
	END {printf "%s %s synthesized: %d cells, %.0f um2 with macros\n", strftime("%H:%M"), block, cells, area}' \
	$(BUILD)/reports/asap7/$(1)/base/synth_stat.txt >>$(FLOW_STATUS)

# Lane
synth-lane: $(STAMPS)/dbmd_lane/synth.done
$(STAMPS)/dbmd_lane/synth.done: $(STAMPS)/dbmd_lane/synth.key
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@$(call synth_status,dbmd_lane)
	@touch $@

floorplan-lane: $(STAMPS)/dbmd_lane/floorplan.done
$(STAMPS)/dbmd_lane/floorplan.done: $(STAMPS)/dbmd_lane/floorplan.key $(STAMPS)/dbmd_lane/synth.done
	$(LANE_ORFS) do-floorplan
	@touch $@

gplace-lane: $(STAMPS)/dbmd_lane/gplace.done
$(STAMPS)/dbmd_lane/gplace.done: $(STAMPS)/dbmd_lane/gplace.key $(STAMPS)/dbmd_lane/floorplan.done
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

place-lane: $(STAMPS)/dbmd_lane/place.done
$(STAMPS)/dbmd_lane/place.done: $(STAMPS)/dbmd_lane/place.key $(STAMPS)/dbmd_lane/gplace.done
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(LANE_ORFS) PICTURE_GROUPS='$(LANE_PICTURE_GROUPS)' run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/placed_report.tcl RUN_LOG_NAME_STEM=placed_report
	@touch $@

# The lane's timing views are written from the placed database, one corner a
# session, with the constraints' timing_view switch leaving the clock port
# undriven.
abstract-lane: $(STAMPS)/dbmd_lane/abstract.done
$(STAMPS)/dbmd_lane/abstract.done: $(STAMPS)/dbmd_lane/abstract.key $(STAMPS)/dbmd_lane/place.done
	$(LANE_ORFS) run CORNER=WC VIEW_NAME=slow RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow
	$(LANE_ORFS) run CORNER=BC VIEW_NAME=fast RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast
	@touch $@

# Lane clock tree, routing and views. Detailed routing runs on ROUTE_CORES
# threads, and its key holds that number, since the router's result follows it.
ROUTE_CORES ?= 8
LANE_BACKEND = DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dbmd_lane/backend.mk
LANE_ECO = DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dbmd_lane/eco.mk

# The top's detailed route runs alone on the machine, on TOP_ROUTE_CORES threads
# (its peak was 27.3 GB on eight), which brings the top's route and ECO route
# within one working session; its keys hold that number.
TOP_ROUTE_CORES ?= 14

$(STAMPS)/route_cores: FORCE
	@mkdir -p $(@D)
	@echo $(ROUTE_CORES) | cmp -s - $@ || echo $(ROUTE_CORES) >$@
$(STAMPS)/top_route_cores: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_ROUTE_CORES) | cmp -s - $@ || echo $(TOP_ROUTE_CORES) >$@
$(STAMPS)/dbmd_lane/route.key $(STAMPS)/dbmd_lane/eco.key: $(STAMPS)/route_cores
$(STAMPS)/dbmd_cluster/route.key $(STAMPS)/dbmd_cluster/eco.key: $(STAMPS)/top_route_cores

cts-lane: $(STAMPS)/dbmd_lane/cts.done
$(STAMPS)/dbmd_lane/cts.done: $(STAMPS)/dbmd_lane/cts.key $(STAMPS)/dbmd_lane/place.done
	$(LANE_ORFS) $(LANE_BACKEND) clean_cts
	$(LANE_ORFS) $(LANE_BACKEND) do-cts
	@touch $@

grt-lane: $(STAMPS)/dbmd_lane/grt.done
$(STAMPS)/dbmd_lane/grt.done: $(STAMPS)/dbmd_lane/grt.key $(STAMPS)/dbmd_lane/cts.done
	$(LANE_ORFS) $(LANE_BACKEND) do-5_1_grt
	@touch $@

# The routed database is kept under its own name, and the ECO writes the one
# that fill reads, so that a new ECO always starts from the router's result.
route-lane: $(STAMPS)/dbmd_lane/route.done
$(STAMPS)/dbmd_lane/route.done: $(STAMPS)/dbmd_lane/route.key $(STAMPS)/dbmd_lane/grt.done
	$(LANE_ORFS) $(LANE_BACKEND) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	mv $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_route_before_eco.odb
	@touch $@

# Slew repair, clock leaves and late port registers on the routed database,
# routed again in a session of its own on the route stage's threads, then the
# threshold-voltage repair on the extracted wires in a third. Hold is read
# again on the ECO's own extracted wires, and a miss there gets one more round.
LANE_ECO_RUN = $(LANE_ORFS) $(LANE_ECO) run RUN_SCRIPT=$(BACKEND)/lane_eco.tcl
eco-lane: $(STAMPS)/dbmd_lane/eco.done
$(STAMPS)/dbmd_lane/eco.done: $(STAMPS)/dbmd_lane/eco.key $(STAMPS)/dbmd_lane/route.done
	rm -f $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_eco_grt.odb $(LANE_RESULTS)/5_2_eco_routed.odb
	$(LANE_ECO_RUN) ECO_PHASE=edit RUN_LOG_NAME_STEM=5_2_eco_edit
	$(LANE_ECO_RUN) ECO_PHASE=route NUM_CORES=$(ROUTE_CORES) RUN_LOG_NAME_STEM=5_2_eco_route
	$(LANE_ECO_RUN) ECO_PHASE=tune RUN_LOG_NAME_STEM=5_2_eco_tune
	rm -f $(LANE_RESULTS)/5_2_eco_grt.odb
	$(LANE_ECO_RUN) ECO_PHASE=mend RUN_LOG_NAME_STEM=5_2_eco_mend
	if [ -f $(LANE_RESULTS)/5_2_eco_grt.odb ]; then \
	  $(LANE_ECO_RUN) ECO_PHASE=route NUM_CORES=$(ROUTE_CORES) RUN_LOG_NAME_STEM=5_2_eco_mend_route && \
	  $(LANE_ECO_RUN) ECO_PHASE=tune RUN_LOG_NAME_STEM=5_2_eco_mend_tune; \
	fi
	$(LANE_ORFS) $(LANE_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

final-lane: $(STAMPS)/dbmd_lane/final.done
$(STAMPS)/dbmd_lane/final.done: $(STAMPS)/dbmd_lane/final.key $(STAMPS)/dbmd_lane/eco.done
	$(LANE_ORFS) $(LANE_BACKEND) do-finish
	$(LANE_ORFS) $(LANE_BACKEND) do-gds
	$(LANE_ORFS) $(LANE_BACKEND) PICTURE_GROUPS='$(LANE_PICTURE_GROUPS)' run RUN_SCRIPT=$(BACKEND)/final_report.tcl RUN_LOG_NAME_STEM=final_report
	@touch $@

# The lane's views for the top, from the routed database, one corner a session
views-lane: $(STAMPS)/dbmd_lane/views.done
$(STAMPS)/dbmd_lane/views.done: $(STAMPS)/dbmd_lane/views.key $(STAMPS)/dbmd_lane/final.done
	$(LANE_ORFS) run CORNER=WC VIEW_NAME=slow RUN_SCRIPT=$(BACKEND)/views.tcl RUN_LOG_NAME_STEM=views_slow
	$(LANE_ORFS) run CORNER=TC VIEW_NAME=typical RUN_SCRIPT=$(BACKEND)/views.tcl RUN_LOG_NAME_STEM=views_typical
	$(LANE_ORFS) run CORNER=BC VIEW_NAME=fast RUN_SCRIPT=$(BACKEND)/views.tcl RUN_LOG_NAME_STEM=views_fast
	@touch $@

# Top
synth-top: $(STAMPS)/dbmd_cluster/synth.done
$(STAMPS)/dbmd_cluster/synth.done: $(STAMPS)/dbmd_cluster/synth.key
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@$(call synth_status,dbmd_cluster)
	@touch $@

floorplan-top: $(STAMPS)/dbmd_cluster/floorplan.done
$(STAMPS)/dbmd_cluster/floorplan.done: $(STAMPS)/dbmd_cluster/floorplan.key $(STAMPS)/dbmd_cluster/synth.done
	$(TOP_ORFS) do-floorplan
	@touch $@

place-top: $(STAMPS)/dbmd_cluster/place.done
$(STAMPS)/dbmd_cluster/place.done: $(STAMPS)/dbmd_cluster/place.key $(STAMPS)/dbmd_cluster/floorplan.done
	$(TOP_ORFS) do-place
	$(TOP_ORFS) PICTURE_GROUPS='$(TOP_PICTURE_GROUPS)' run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/placed_report.tcl RUN_LOG_NAME_STEM=placed_report
	@touch $@

# Top clock tree and routing, on the routed lane's views
TOP_BACKEND = DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dbmd_cluster/backend.mk

cts-top: $(STAMPS)/dbmd_cluster/cts.done
$(STAMPS)/dbmd_cluster/cts.done: $(STAMPS)/dbmd_cluster/cts.key $(STAMPS)/dbmd_cluster/place.done
	$(TOP_ORFS) $(TOP_BACKEND) clean_cts
	$(TOP_ORFS) $(TOP_BACKEND) do-cts
	@touch $@

grt-top: $(STAMPS)/dbmd_cluster/grt.done
$(STAMPS)/dbmd_cluster/grt.done: $(STAMPS)/dbmd_cluster/grt.key $(STAMPS)/dbmd_cluster/cts.done
	$(TOP_ORFS) $(TOP_BACKEND) do-5_1_grt
	@touch $@

# As at the lane, the router's database keeps its own name and the ECO writes
# the one that fill reads
route-top: $(STAMPS)/dbmd_cluster/route.done
$(STAMPS)/dbmd_cluster/route.done: $(STAMPS)/dbmd_cluster/route.key $(STAMPS)/dbmd_cluster/grt.done
	$(TOP_ORFS) $(TOP_BACKEND) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_before_eco.odb
	@touch $@

# Slew, setup and hold repaired on the extracted routed top, and the changed
# nets routed again around the wires that stay
TOP_ECO_RUN = $(TOP_ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/dbmd_cluster/eco.mk run RUN_SCRIPT=$(BACKEND)/top_eco.tcl
eco-top: $(STAMPS)/dbmd_cluster/eco.done
$(STAMPS)/dbmd_cluster/eco.done: $(STAMPS)/dbmd_cluster/eco.key $(STAMPS)/dbmd_cluster/route.done
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_eco_grt.odb
	$(TOP_ECO_RUN) ECO_PHASE=extract RUN_LOG_NAME_STEM=5_2_eco_extract
	$(TOP_ECO_RUN) ECO_PHASE=edit RUN_LOG_NAME_STEM=5_2_eco_edit
	$(TOP_ECO_RUN) ECO_PHASE=route NUM_CORES=$(TOP_ROUTE_CORES) RUN_LOG_NAME_STEM=5_2_eco_route
	$(TOP_ORFS) $(TOP_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

final-top: $(STAMPS)/dbmd_cluster/final.done
$(STAMPS)/dbmd_cluster/final.done: $(STAMPS)/dbmd_cluster/final.key $(STAMPS)/dbmd_cluster/eco.done
	$(TOP_ORFS) $(TOP_BACKEND) do-finish
	$(TOP_ORFS) $(TOP_BACKEND) do-gds
	$(TOP_ORFS) $(TOP_BACKEND) PICTURE_GROUPS='$(TOP_PICTURE_GROUPS)' run RUN_SCRIPT=$(BACKEND)/final_report.tcl RUN_LOG_NAME_STEM=final_report
	@touch $@

# CI: the lane through global placement, then the floorplan and scan check
ci-flow: $(STAMPS)/dbmd_lane/gplace.done
	$(LANE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

clean-lane:
	rm -rf $(STAMPS)/dbmd_lane $(BUILD)/*/asap7/dbmd_lane

clean-top:
	rm -rf $(STAMPS)/dbmd_cluster $(BUILD)/*/asap7/dbmd_cluster

clean: clean-lane clean-top
	rm -f $(FLOW_STATUS)

FORCE:

include ci.mk
include model/model.mk
include $(wildcard $(PROJECT_ROOT)/sim/sim.mk $(PROJECT_ROOT)/checks/*.mk)

# Placed setup timing in each sign-off mode, one session a mode
MODES = func bist capture shift

modes-lane: $(STAMPS)/dbmd_lane/place.done
	for mode in $(MODES); do \
	  $(LANE_ORFS) run MODE_SDC=$(PROJECT_ROOT)/constraints/dbmd_lane/$$mode.sdc \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/mode_timing.tcl RUN_LOG_NAME_STEM=mode_$$mode || exit 1; \
	done

modes-top: $(STAMPS)/dbmd_cluster/place.done
	for mode in $(MODES); do \
	  $(TOP_ORFS) run MODE_SDC=$(PROJECT_ROOT)/constraints/dbmd_cluster/$$mode.sdc \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/mode_timing.tcl RUN_LOG_NAME_STEM=mode_$$mode || exit 1; \
	done

# Short excerpts of the placed reports for runs/, with the pictures
runs-excerpts:
	for level in dbmd_lane dbmd_cluster; do \
	  dir=$(BUILD)/reports/asap7/$$level/base/placed; \
	  { echo "Excerpt of the placed reports, written by make runs-excerpts"; echo; \
	    cat $$dir/timing.txt $$dir/area.txt; echo; \
	    echo "Worst paths (setup, slow corner, func, flow constraints):"; \
	    awk '/^Startpoint/{s=$$2} /^Endpoint/{e=$$2} /slack \(/{print "  " $$1 "  " s " -> " e}' $$dir/worst_paths.txt | sort -n | head -8; \
	    echo; echo "Per mode (sign-off constraints):"; cat $$dir/timing_*.txt; } > runs/$${level}_placed.txt; \
	  cp $$dir/placed.png runs/$${level}_placed.png; \
	done

# Setup and hold by mode and corner at both levels, and each workload's IR,
# from the last sign-off runs, for runs/timing_modes.rst
MODE_TABLE_LEVELS ?= dbmd_lane dbmd_cluster
.PHONY: mode-table
mode-table:
	@mkdir -p build/reports
	python3 checks/reports/mode_table.py --signoff build/signoff $(addprefix --level ,$(MODE_TABLE_LEVELS)) \
	  --label '$(RUN_LABEL)' --output build/reports/timing_modes.rst

# Bump feed points of the top for the sign-off IR check, from its floorplan.
# The result is committed as signoff/dbmd_cluster_bumps.toml.
bumps: $(STAMPS)/dbmd_cluster/floorplan.done
	$(TOP_ORFS) run BUMPS_DB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_TOML=$(PROJECT_ROOT)/signoff/dbmd_cluster_bumps.toml \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/dbmd_cluster/bumps.tcl RUN_LOG_NAME_STEM=bumps

# Sign-off: the lane to GDS and its views, then the lane's runs beside the
# top's flow, then the top's whole run beside its shift run and the netlist and
# timing checks, and last the physical checks, which read both workloads' power.
# Every step runs, even after one fails, and the last line counts the verdicts.
# Two branches at a time keep the peak near 30 GB.
SIGNOFF_CORES ?= 8
OWN_CHECKS    := sim-checks timing-checks physical-checks
SIGNOFF_STEPS := signoff-lane signoff-lane-shift signoff-top signoff-top-shift $(OWN_CHECKS) handoff
SHIFT_WORKLOAD = -D workload=-shift -D workload_mode=shift --only power,ir

.PHONY: signoff signoff-lane signoff-lane-shift signoff-top signoff-top-shift bumps
signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/*.verdict
	@step() { for name in "$$@"; do \
	    if $(MAKE) --no-print-directory $$name > build/signoff/$$name.log 2>&1; then echo passed; else echo FAILED; fi \
	      > build/signoff/$$name.verdict; \
	  done; }; \
	step views-lane; \
	step signoff-lane signoff-lane-shift & step final-top & wait; \
	step signoff-top & step signoff-top-shift sim-checks timing-checks & wait; \
	step physical-checks handoff
	@passed=0; failed=0; \
	for step in views-lane final-top $(SIGNOFF_STEPS); do \
	  verdict=$$(cat build/signoff/$$step.verdict 2>/dev/null || echo FAILED); \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "== $$step: $$verdict"; grep -E '^SIGNOFF|^(PASS|FAIL) ' build/signoff/$$step.log | cut -c1-300; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-lane: final-lane
	signoff run signoff/dbmd_lane.toml -j $(SIGNOFF_CORES)

signoff-top: final-top
	signoff run signoff/dbmd_cluster.toml -j $(SIGNOFF_CORES)

# The second IR workload, continuous random scan shift data: its power and
# drop, in build/signoff/NAME-shift, which the IR check of each workload reads
signoff-lane-shift: final-lane
	signoff run signoff/dbmd_lane.toml $(SHIFT_WORKLOAD) -j $(SIGNOFF_CORES)

signoff-top-shift: final-top
	signoff run signoff/dbmd_cluster.toml $(SHIFT_WORKLOAD) -j $(SIGNOFF_CORES)

include $(PROJECT_ROOT)/flow/handoff.mk
