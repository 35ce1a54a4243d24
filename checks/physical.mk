# Physical targets that signoff does not measure: SLVT share, hold buffers,
# utilization, static IR for each workload, the lane's pin cut-outs and metal
# gaps at short edges

PHYSICAL_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PHYSICAL_CHECKS := $(PHYSICAL_ROOT)/checks/physical
PHYSICAL_OUT    ?= $(PHYSICAL_ROOT)/build/checks/physical
FLOW_HOME       ?= /opt/orfs/flow

PHYSICAL_LANE_ODB ?= $(PHYSICAL_ROOT)/build/flow/results/asap7/dbmd_lane/base/6_final.odb
PHYSICAL_TOP_ODB  ?= $(PHYSICAL_ROOT)/build/flow/results/asap7/dbmd_cluster/base/6_final.odb

# Limits, the specification's
SLVT_MAX_PCT               ?= 35
HOLD_LANE_MAX_PCT          ?= 10
HOLD_TOP_MAX_PCT           ?= 8
LANE_UTILIZATION_PCT       ?= 50
LANE_UTILIZATION_TOLERANCE ?= 5
IR_SCALE                   ?= 1.25
IR_LANE_LIMIT_PCT          ?= 1.0
IR_TOP_LIMIT_PCT           ?= 2.0

# Instance powers and activity come from signoff's output folders, one run for
# each workload: the main configuration runs the decode workload, its shift
# variant the random shift data. The supply is that of signoff's power corner
# (typical).
LANE_SIGNOFF_decode ?= $(PHYSICAL_ROOT)/build/signoff/dbmd_lane
LANE_SIGNOFF_shift  ?= $(PHYSICAL_ROOT)/build/signoff/dbmd_lane-shift
TOP_SIGNOFF_decode  ?= $(PHYSICAL_ROOT)/build/signoff/dbmd_cluster
TOP_SIGNOFF_shift   ?= $(PHYSICAL_ROOT)/build/signoff/dbmd_cluster-shift
IR_SUPPLY_V         ?= 0.7
IR_BUMPS            ?= $(PHYSICAL_ROOT)/signoff/dbmd_cluster_bumps.toml
IR_WORKLOADS        ?= decode shift

PHYSICAL_OPENROAD = timeout 1800 openroad -threads 2 -no_init -no_splash -exit

.PHONY: slvt-share hold-buffer-share utilization ir-workloads physical-checks ir-pictures pin-cutouts metal-gaps

# $(call physical_run,script,level,database,settings): one check on one level;
# a miss is counted and the next level still runs
physical_run = env CHECK_LEVEL=$(2) CHECK_DB=$(3) CHECK_OUT=$(PHYSICAL_OUT) $(4) \
	$(PHYSICAL_OPENROAD) $(PHYSICAL_CHECKS)/$(1).tcl || failed=$$((failed + 1));

slvt-share:
	@failed=0; \
	$(call physical_run,slvt_share,dbmd_lane,$(PHYSICAL_LANE_ODB),SLVT_MAX_PCT=$(SLVT_MAX_PCT)) \
	$(call physical_run,slvt_share,dbmd_cluster,$(PHYSICAL_TOP_ODB),SLVT_MAX_PCT=$(SLVT_MAX_PCT)) \
	test $$failed -eq 0

hold-buffer-share:
	@failed=0; \
	$(call physical_run,hold_buffer_share,dbmd_lane,$(PHYSICAL_LANE_ODB),HOLD_MAX_PCT=$(HOLD_LANE_MAX_PCT)) \
	$(call physical_run,hold_buffer_share,dbmd_cluster,$(PHYSICAL_TOP_ODB),HOLD_MAX_PCT=$(HOLD_TOP_MAX_PCT)) \
	test $$failed -eq 0

utilization:
	@failed=0; \
	$(call physical_run,utilization,dbmd_lane,$(PHYSICAL_LANE_ODB),LANE_UTILIZATION_PCT=$(LANE_UTILIZATION_PCT) \
	  LANE_UTILIZATION_TOLERANCE=$(LANE_UTILIZATION_TOLERANCE)) \
	$(call physical_run,utilization,dbmd_cluster,$(PHYSICAL_TOP_ODB),) \
	test $$failed -eq 0

# Static IR: instance powers from signoff, the drop from psm, then the verdict
# and map. The top takes each lane's power from the lane's own run.
# $(call ir_run,level,database,workload,signoff folder,limit,map bin in um,lane's signoff folder)
ir_run = { python3 $(PHYSICAL_CHECKS)/ir_power.py --level $(1) --signoff $(4) $(if $(7),--lane $(7)) \
	    --out $(PHYSICAL_OUT)/ir_power_$(1)_$(3).tsv && \
	  env CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_OUT=$(PHYSICAL_OUT) IR_WORKLOAD=$(3) FLOW_HOME=$(FLOW_HOME) \
	    IR_POWER_FILE=$(PHYSICAL_OUT)/ir_power_$(1)_$(3).tsv IR_SUPPLY_V=$(IR_SUPPLY_V) \
	    IR_BUMPS=$(IR_BUMPS) $(PHYSICAL_OPENROAD) $(PHYSICAL_CHECKS)/ir_drop.tcl > $(PHYSICAL_OUT)/ir_$(1)_$(3).log 2>&1 && \
	  python3 $(PHYSICAL_CHECKS)/ir_report.py --level $(1) --workload $(3) --folder $(PHYSICAL_OUT) \
	    --power $(PHYSICAL_OUT)/ir_power_$(1)_$(3).tsv --supply $(IR_SUPPLY_V) --scale $(IR_SCALE) \
	    --limit $(5) --bin $(6) --map $(PHYSICAL_OUT)/ir_$(1)_$(3).png; } \
	|| { failed=$$((failed + 1)); grep -h '^FAIL\|ERROR' $(PHYSICAL_OUT)/ir_$(1)_$(3).log 2>/dev/null; \
	     echo "FAIL ir_$(1)_$(3): see $(PHYSICAL_OUT)"; };

ir-workloads:
	@mkdir -p $(PHYSICAL_OUT); failed=0; \
	for workload in $(IR_WORKLOADS); do \
	  case $$workload in \
	    decode) lane_signoff=$(LANE_SIGNOFF_decode); top_signoff=$(TOP_SIGNOFF_decode);; \
	    shift) lane_signoff=$(LANE_SIGNOFF_shift); top_signoff=$(TOP_SIGNOFF_shift);; \
	    *) echo "FAIL ir: no signoff folder for workload $$workload"; exit 1;; \
	  esac; \
	  $(call ir_run,dbmd_lane,$(PHYSICAL_LANE_ODB),$$workload,$$lane_signoff,$(IR_LANE_LIMIT_PCT),0.5,) \
	  $(call ir_run,dbmd_cluster,$(PHYSICAL_TOP_ODB),$$workload,$$top_signoff,$(IR_TOP_LIMIT_PCT),2,$$lane_signoff) \
	done; \
	test $$failed -eq 0

# The lane's pin cut-outs hold no shape of another net in its routed layout
PHYSICAL_LANE_LEF ?= $(PHYSICAL_ROOT)/build/flow/results/asap7/dbmd_lane/base/dbmd_lane.lef
pin-cutouts:
	timeout 1200 openroad -python -exit -no_init -threads 1 $(PHYSICAL_CHECKS)/pin_cutouts.py \
	  $(PHYSICAL_LANE_ODB) $(PHYSICAL_LANE_LEF)

physical-checks:
	@failed=0; \
	for target in slvt-share hold-buffer-share utilization ir-workloads pin-cutouts metal-gaps; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=$$((failed + 1)); \
	done; \
	echo "physical checks: $$failed of 6 targets failed"; \
	test $$failed -eq 0

# The maps committed to runs/, from the last ir-workloads run on final data
ir-pictures:
	for level in dbmd_lane dbmd_cluster; do \
	  for workload in $(IR_WORKLOADS); do \
	    cp $(PHYSICAL_OUT)/ir_$${level}_$$workload.png $(PHYSICAL_ROOT)/runs/ || exit 1; \
	  done; \
	done

# Gaps under 18 nm on M1 to M3 over the whole die, at edges of every length
PHYSICAL_LANE_GDS  ?= $(PHYSICAL_ROOT)/build/flow/results/asap7/dbmd_lane/base/6_final.gds
PHYSICAL_TOP_GDS   ?= $(PHYSICAL_ROOT)/build/flow/results/asap7/dbmd_cluster/base/6_final.gds
METAL_GAPS_THREADS ?= 4

# $(call metal_gaps_run,top cell,GDS,folder)
metal_gaps_run = if timeout 3600 klayout -b -r $(PHYSICAL_CHECKS)/metal_gaps.drc -rd input=$(2) -rd top_cell=$(1) \
	    -rd report=$(3)/metal_gaps_$(1).lyrdb -rd threads=$(METAL_GAPS_THREADS) > $(3)/metal_gaps_$(1).log 2>&1; then \
	  python3 -B $(PHYSICAL_CHECKS)/metal_gaps.py $(3)/metal_gaps_$(1).lyrdb --level $(1) > $(3)/metal_gaps_$(1).txt; \
	  status=$$?; cat $(3)/metal_gaps_$(1).txt; \
	else echo "FAIL metal-gaps $(1): the deck stopped (see $(3)/metal_gaps_$(1).log)"; status=1; fi; \
	test $$status -eq 0 || failed=$$((failed + 1));

metal-gaps:
	@mkdir -p $(PHYSICAL_OUT); rm -f $(PHYSICAL_OUT)/metal_gaps_*; failed=0; \
	$(call metal_gaps_run,dbmd_lane,$(PHYSICAL_LANE_GDS),$(PHYSICAL_OUT)) \
	$(call metal_gaps_run,dbmd_cluster,$(PHYSICAL_TOP_GDS),$(PHYSICAL_OUT)) \
	test $$failed -eq 0
