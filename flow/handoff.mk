# Hand-off views of the lane and the top, from their routed databases

RUN_LABEL       ?= unlabelled
HANDOFF         := $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK    := $(BUILD)/handoff
HANDOFF_SCRIPTS := $(PROJECT_ROOT)/flow/handoff

# The lane views that the routed top was built on
TOP_LANE_VIEWS ?= $(LANE_RESULTS)

HANDOFF_INPUTS = $(addprefix $(LANE_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef dbmd_lane.lef) \
	$(foreach view,slow typical fast,$(LANE_RESULTS)/dbmd_lane_$(view).lib $(TOP_LANE_VIEWS)/dbmd_lane_$(view).lib) \
	$(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef) $(TOP_SDC) \
	$(foreach level,dbmd_lane dbmd_cluster,$(foreach mode,$(MODES),$(PROJECT_ROOT)/constraints/$(level)/$(mode).sdc))

# No flow stage is started from here. Every database must exist already, and a
# missing one stops the hand-off before anything is written. The manifest is
# written last, so a failed hand-off leaves none.
.PHONY: handoff
handoff:
	@rm -f $(HANDOFF)/MANIFEST
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "FAIL handoff: $$file is missing"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0
	rm -rf $(HANDOFF)/dbmd_lane $(HANDOFF)/dbmd_cluster $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/dbmd_lane $(HANDOFF)/dbmd_cluster $(HANDOFF_WORK)

# Layout, netlist and parasitics of both levels, and the lane's own views
	for level in dbmd_lane dbmd_cluster; do \
	  for kind in gds v spef; do \
	    cp $(BUILD)/results/asap7/$$level/base/6_final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; \
	  done; \
	done
	cp $(LANE_RESULTS)/dbmd_lane.lef $(LANE_RESULTS)/dbmd_lane_slow.lib $(LANE_RESULTS)/dbmd_lane_typical.lib \
	  $(LANE_RESULTS)/dbmd_lane_fast.lib $(HANDOFF)/dbmd_lane/

# Top views, one corner a session, each on the lane view of its corner
	$(TOP_ORFS) CORNER=WC VIEW_NAME=slow ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/dbmd_lane_slow.lib HANDOFF_DIR=$(HANDOFF)/dbmd_cluster \
	  run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=handoff_view_slow
	$(TOP_ORFS) CORNER=TC VIEW_NAME=typical ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/dbmd_lane_typical.lib HANDOFF_DIR=$(HANDOFF)/dbmd_cluster \
	  run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=handoff_view_typical
	$(TOP_ORFS) CORNER=BC VIEW_NAME=fast ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/dbmd_lane_fast.lib HANDOFF_DIR=$(HANDOFF)/dbmd_cluster \
	  run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=handoff_view_fast

# Flat constraints of each mode, at the slow corner
	for mode in $(MODES); do \
	  $(LANE_ORFS) MODE_SDC=$(PROJECT_ROOT)/constraints/dbmd_lane/$$mode.sdc HANDOFF_SDC=$(HANDOFF)/dbmd_lane/dbmd_lane_$$mode.sdc \
	    run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/constraints.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	  $(TOP_ORFS) ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/dbmd_lane_slow.lib \
	    MODE_SDC=$(PROJECT_ROOT)/constraints/dbmd_cluster/$$mode.sdc HANDOFF_SDC=$(HANDOFF)/dbmd_cluster/dbmd_cluster_$$mode.sdc \
	    run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/constraints.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	done

# Libraries behind each view, then the manifest
	for view in slow:WC typical:TC fast:BC; do \
	  name=$${view%:*}; corner=$${view#*:}; \
	  $(LANE_ORFS) CORNER=$$corner LIBRARY_LIST=$(HANDOFF_WORK)/dbmd_lane_$$name.txt \
	    run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/libraries.tcl RUN_LOG_NAME_STEM=handoff_libraries_$$name || exit 1; \
	  $(TOP_ORFS) CORNER=$$corner ADDITIONAL_LIBS=$(TOP_LANE_VIEWS)/dbmd_lane_$$name.lib LIBRARY_LIST=$(HANDOFF_WORK)/dbmd_cluster_$$name.txt \
	    run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/libraries.tcl RUN_LOG_NAME_STEM=handoff_libraries_$$name || exit 1; \
	done
	python3 $(HANDOFF_SCRIPTS)/manifest.py --root $(PROJECT_ROOT) --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
	  --label '$(RUN_LABEL)' --platform $(FLOW_HOME)/platforms/asap7 --lane-results $(LANE_RESULTS) \
	  --top-results $(TOP_RESULTS) --top-lane-views $(TOP_LANE_VIEWS) --modes '$(MODES)'
