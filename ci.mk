# Landing checks, run by .ci/run through 'make ci'

CI_OUT    := build/ci
LANE_TOML := signoff/dbmd_lane.toml
TOP_TOML  := signoff/dbmd_cluster.toml
CI_CHECKS ?= lock,design,bench,mutants

.PHONY: ci ci-lock ci-function-lane ci-function-top ci-early-lane ci-early-top

# Each step records its verdict, and the last line counts them, so one failed
# step does not hide the others.
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in ci-lock ci-function-lane ci-function-top ci-flow ci-early-lane ci-early-top; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lock:
	signoff lock

ci-function-lane:
	signoff run $(LANE_TOML) --only $(CI_CHECKS) -j $(NUM_CORES) --out $(CI_OUT)/lane

ci-function-top:
	signoff run $(TOP_TOML) --only $(CI_CHECKS) -j $(NUM_CORES) --out $(CI_OUT)/cluster

# The lane's constraints and taps on the database that ci-flow placed
ci-early-lane: ci-flow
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
