# Landing checks, run by .ci/run through 'make ci'

CI_OUT    := build/ci
LANE_TOML := signoff/dbmd_lane.toml
TOP_TOML  := signoff/dbmd_cluster.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-lock ci-function-lane ci-function-top ci-early-lane ci-early-top

# The steps run side by side, each with its own log, and the last line counts
# their verdicts, so one failed step does not hide the others.
CI_STEPS := ci-lock ci-function-lane ci-function-top ci-flow-checks ci-early-top lef-cutout-test exception-scope reset-to-ready metal-gaps-test

# The top's early netlist, which three steps read, is made once before they start,
# so that no two of them write it at once; a step still fails if it is missing.
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory $(STAMPS)/dbmd_cluster/synth_early.done > $(CI_OUT)/synth_early.log 2>&1 || echo "early netlist of the top not made (build/ci/synth_early.log)"
	@for step in $(CI_STEPS); do \
	  ( if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then echo passed; else echo FAILED; fi \
	    > $(CI_OUT)/$$step.verdict ) & \
	done; wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step: $$(cat $(CI_OUT)/$$step.verdict)"; \
	  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^ +(fail|error|note)|^SIGNOFF|^(PASS|FAIL) [a-z]' $(CI_OUT)/$$step.log | cut -c1-400; \
	  if [ "$$(cat $(CI_OUT)/$$step.verdict)" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); tail -n 40 $(CI_OUT)/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The lane through global placement, its floorplan and scan check, then the
# early constraint check on that database
ci-flow-checks: ci-flow
	$(MAKE) --no-print-directory ci-early-lane

ci-lock:
	signoff lock

CI_SIGNOFF_CORES ?= 5

ci-function-lane:
	signoff run $(LANE_TOML) --only $(CI_CHECKS) -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/lane

# The top also plants its [[fault]] entries, each of which its bench must catch
ci-function-top:
	signoff run $(TOP_TOML) --only $(CI_CHECKS),faults -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/cluster

# The lane's constraints and taps on the database that ci-flow placed
ci-early-lane:
	signoff run $(LANE_TOML) --early $(LANE_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out $(CI_OUT)/lane_early

# The top is not placed in CI: its constraints are judged on its synthesized
# netlist, with the lane as a black box.
ci-early-top: $(STAMPS)/dbmd_cluster/synth_early.done
	signoff run $(TOP_TOML) -D lane_views=none --early $(TOP_EARLY_NETLIST) -j $(NUM_CORES) --out $(CI_OUT)/cluster_early

TOP_EARLY_DIR     := $(BUILD)/early/dbmd_cluster
TOP_EARLY_NETLIST := $(TOP_EARLY_DIR)/synth.v
TOP_EARLY_SOURCES := $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f.startswith('rtl/')))")

$(STAMPS)/dbmd_cluster/synth_early.done: $(TOP_SOURCES) $(PROJECT_ROOT)/flow/dbmd_cluster/synth_early.tcl
	@mkdir -p $(TOP_EARLY_DIR) $(@D)
	WORK=$(TOP_EARLY_DIR) OUT=$(TOP_EARLY_NETLIST) SOURCES='$(TOP_EARLY_SOURCES)' \
	  yosys -q -c flow/dbmd_cluster/synth_early.tcl -l $(TOP_EARLY_DIR)/synth.log
	@touch $@

# Scope of the scan-enable multicycle exception in the top's capture and flow
# SDC, on the early netlist (checks/timing/exception_scope.tcl): the test
# controller's own registers at one period, the scan-enable loads at two
EXCEPTION_SCOPE_DIR  := $(BUILD)/checks/exception_scope
EXCEPTION_SCOPE_LIBS  = $(sort $(wildcard $(TOP_EARLY_DIR)/*.lib)) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib) \
	$(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram7_64x256 fakeregfile_128x64, \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: exception-scope
exception-scope: $(STAMPS)/dbmd_cluster/synth_early.done
	@mkdir -p $(EXCEPTION_SCOPE_DIR)
	@status=0; for sdc in capture flow; do \
	  NETLIST=$(TOP_EARLY_NETLIST) SDC=$(PROJECT_ROOT)/constraints/dbmd_cluster/$$sdc.sdc \
	    LIB_FILES='$(EXCEPTION_SCOPE_LIBS)' REPORT=$(EXCEPTION_SCOPE_DIR)/$$sdc.txt \
	    timeout 900 sta -no_init -no_splash -exit $(PROJECT_ROOT)/checks/timing/exception_scope.tcl \
	    > $(EXCEPTION_SCOPE_DIR)/$$sdc.log 2>&1 || status=1; \
	  if [ -s $(EXCEPTION_SCOPE_DIR)/$$sdc.txt ]; then grep -E '^(FAIL|exception-scope)' $(EXCEPTION_SCOPE_DIR)/$$sdc.txt; \
	  else echo "FAIL exception-scope: $$sdc.sdc wrote no report"; tail -n 5 $(EXCEPTION_SCOPE_DIR)/$$sdc.log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS exception-scope: capture and flow SDC"; else echo "FAIL exception-scope"; fi; \
	exit $$status

# No timed path from presetn to PREADY or PSLVERR with test_mode at 0 or at 1
# (checks/timing/reset_to_ready.tcl), which the flow's SDC relies on when it
# cuts that path with test_mode free; presetn must still reach the APB
# registers through the synchronizer's bypass with test_mode at 1
RESET_TO_READY_DIR := $(BUILD)/checks/reset_to_ready
RESET_TO_READY_NETLIST ?= $(TOP_EARLY_NETLIST)
.PHONY: reset-to-ready
reset-to-ready: $(STAMPS)/dbmd_cluster/synth_early.done
	@mkdir -p $(RESET_TO_READY_DIR)
	@rm -f $(RESET_TO_READY_DIR)/report.txt
	@NETLIST=$(RESET_TO_READY_NETLIST) LIB_FILES='$(EXCEPTION_SCOPE_LIBS)' REPORT=$(RESET_TO_READY_DIR)/report.txt \
	  timeout 900 sta -no_init -no_splash -exit $(PROJECT_ROOT)/checks/timing/reset_to_ready.tcl \
	  > $(RESET_TO_READY_DIR)/run.log 2>&1; status=$$?; \
	if [ -s $(RESET_TO_READY_DIR)/report.txt ]; then grep -E '^(PASS|FAIL|reset-to-ready)' $(RESET_TO_READY_DIR)/report.txt; \
	else echo "FAIL reset-to-ready: no report"; tail -n 5 $(RESET_TO_READY_DIR)/run.log; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS reset-to-ready"; else echo "FAIL reset-to-ready"; fi; \
	exit $$status

# The lane's abstract is written with its signal pins cut out of the
# obstructions on their layers (flow/backend/lef_cutout.tcl); this tests the
# cut on a small block
.PHONY: lef-cutout-test
lef-cutout-test:
	PROJECT_ROOT=$(PROJECT_ROOT) LEF_TEST_DIR=$(BUILD)/lef_cutout_test \
	  openroad -exit -no_init -threads 1 $(PROJECT_ROOT)/flow/backend/lef_cutout_test.tcl

# The metal gap deck (checks/physical/metal_gaps.drc) on two small layouts: a
# line end 12 nm from a wire on each of M1 to M3 must fail on each layer, and
# the same at 18 nm must pass
METAL_GAPS_TEST_DIR := $(BUILD)/checks/metal_gaps_test
.PHONY: metal-gaps-test
metal-gaps-test:
	@rm -rf $(METAL_GAPS_TEST_DIR) && mkdir -p $(METAL_GAPS_TEST_DIR)
	python3 -B checks/physical/metal_gaps_fixture.py $(METAL_GAPS_TEST_DIR)
	@status=0; for layout in short_gap legal_gap; do \
	  timeout 300 klayout -b -r checks/physical/metal_gaps.drc -rd input=$(METAL_GAPS_TEST_DIR)/$$layout.gds -rd top_cell=gaps \
	    -rd report=$(METAL_GAPS_TEST_DIR)/$$layout.lyrdb -rd threads=1 > $(METAL_GAPS_TEST_DIR)/$$layout.log 2>&1 || status=1; \
	  python3 -B checks/physical/metal_gaps.py $(METAL_GAPS_TEST_DIR)/$$layout.lyrdb --level $$layout > $(METAL_GAPS_TEST_DIR)/$$layout.txt; \
	  echo "$$layout exit $$?" >> $(METAL_GAPS_TEST_DIR)/$$layout.txt; cat $(METAL_GAPS_TEST_DIR)/$$layout.txt; \
	done; \
	for rule in M1.S.1 M2.S.1 M3.S.1; do \
	  grep -q "^FAIL metal-gaps short_gap $$rule: 1 gap under 18 nm" $(METAL_GAPS_TEST_DIR)/short_gap.txt || { echo "FAIL metal-gaps-test: $$rule not flagged on short_gap"; status=1; }; \
	done; \
	grep -q '^short_gap exit 1$$' $(METAL_GAPS_TEST_DIR)/short_gap.txt || { echo "FAIL metal-gaps-test: short_gap not failed"; status=1; }; \
	grep -q '^PASS metal-gaps legal_gap$$' $(METAL_GAPS_TEST_DIR)/legal_gap.txt && grep -q '^legal_gap exit 0$$' $(METAL_GAPS_TEST_DIR)/legal_gap.txt \
	  || { echo "FAIL metal-gaps-test: legal_gap not passed"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "PASS metal-gaps-test"; else echo "FAIL metal-gaps-test"; fi; \
	exit $$status
