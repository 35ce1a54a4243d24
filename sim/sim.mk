# Netlist simulations: scan chain map and flush, memory BIST, four-state reset, scan capture

SIM_SOURCE   := $(PROJECT_ROOT)/sim
SIM_WORK     ?= $(PROJECT_ROOT)/build/sim
LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
MACRO_MODELS ?= $(wildcard $(PROJECT_ROOT)/models/*.v)
SCAN_MAP     ?= $(PROJECT_ROOT)/runs/scan_chain_map.csv
SIM_SEED     ?= 1

KIT_CELLS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
NETLISTS    = $(LANE_NETLIST) $(TOP_NETLIST)
VERDICT     = sh $(SIM_SOURCE)/verdict.sh
NETLIST_BIN = $(SIM_WORK)/netlist/obj/Vnetlist_tb

VERILATOR = timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
ICARUS    = timeout 600 iverilog -g2012

# Cell models for the netlists in use, and their check in the simulator that
# uses them. Icarus takes the kit's own four-state models. Verilator takes
# models written from the Liberty functions, because with the kit's table
# models its build of the whole cluster had not finished after 25 minutes.
define cell_models
	@mkdir -p $(2)
	@python3 -B $(SIM_SOURCE)/cells.py --style $(1) $(addprefix --netlist ,$(NETLISTS)) --kit $(KIT_CELLS) \
	  --liberty $(KIT_LIBERTY) --macros $(PROJECT_ROOT)/models --out $(2)/cells.v --check $(2)/cell_check.sv \
	  >$(2)/cells.log || { cat $(2)/cells.log; exit 1; }
endef

.PHONY: sim-checks scan-map scan-flush bist-netlist four-state scan-capture sim-inputs

sim-checks:
	@status=0; \
	for check in scan-map scan-flush bist-netlist four-state scan-capture; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

scan-map:
	@mkdir -p $(SIM_WORK)
	@python3 -B $(SIM_SOURCE)/scan_map.py --lane $(LANE_NETLIST) --top $(TOP_NETLIST) --cells $(KIT_CELLS) \
	  --macros $(PROJECT_ROOT)/models --csv $(SCAN_MAP) --flush-table $(SIM_WORK)/scan_chains.hex

# The netlist testbench is built again whenever the list of its inputs
# changes, such as a netlist or a macro model given on the command line
$(SIM_WORK)/netlist/inputs: sim-inputs
	@mkdir -p $(@D)
	@echo '$(abspath $(NETLISTS) $(MACRO_MODELS))' | cmp -s - $@ || echo '$(abspath $(NETLISTS) $(MACRO_MODELS))' >$@

$(NETLIST_BIN): $(SIM_WORK)/netlist/inputs $(NETLISTS) $(MACRO_MODELS) $(SIM_SOURCE)/netlist_tb.sv \
		$(SIM_SOURCE)/netlist.vlt $(SIM_SOURCE)/cells.py
	$(call cell_models,liberty,$(SIM_WORK)/netlist)
	@cd $(SIM_WORK)/netlist && rm -rf cells_obj obj && \
	  $(VERILATOR) --top-module cell_check cell_check.sv cells.v -Mdir cells_obj >cells_build.log 2>&1 && \
	  cells_obj/Vcell_check >cells_sim.log 2>&1; \
	  $(VERDICT) cells cells_sim.log >/dev/null || { echo "FAIL netlist-build cell models, see $(SIM_WORK)/netlist/cells_sim.log"; exit 1; }
	@cd $(SIM_WORK)/netlist && $(VERILATOR) --hierarchical --top-module netlist_tb $(SIM_SOURCE)/netlist.vlt \
	  $(SIM_SOURCE)/netlist_tb.sv cells.v $(MACRO_MODELS) $(NETLISTS) -Mdir obj >build.log 2>&1 || \
	  { echo "FAIL netlist-build Verilator, see $(SIM_WORK)/netlist/build.log"; exit 1; }

scan-flush: scan-map $(NETLIST_BIN)
	@cd $(SIM_WORK)/netlist && timeout 600 $(NETLIST_BIN) +flush +table=$(SIM_WORK)/scan_chains.hex \
	  +seed=$(SIM_SEED) >flush.log 2>&1; $(VERDICT) scan-flush flush.log

bist-netlist: $(NETLIST_BIN)
	@cd $(SIM_WORK)/netlist && timeout 600 $(NETLIST_BIN) +bist >bist.log 2>&1; $(VERDICT) bist-netlist bist.log

four-state:
	$(call cell_models,kit,$(SIM_WORK)/four_state)
	@cd $(SIM_WORK)/four_state && $(ICARUS) -o cell_check.vvp cell_check.sv cells.v >cells_build.log 2>&1 && \
	  vvp -n cell_check.vvp >cells_sim.log 2>&1; \
	  $(VERDICT) cells cells_sim.log >/dev/null || { echo "FAIL four-state cell models, see $(SIM_WORK)/four_state/cells_sim.log"; exit 1; }
	@cd $(SIM_WORK)/four_state && $(ICARUS) -o four_state.vvp $(SIM_SOURCE)/four_state_tb.sv cells.v \
	  $(MACRO_MODELS) $(NETLISTS) >build.log 2>&1 || { echo "FAIL four-state Icarus build, see $(SIM_WORK)/four_state/build.log"; exit 1; }
	@cd $(SIM_WORK)/four_state && timeout 900 vvp -n four_state.vvp >sim.log 2>&1; $(VERDICT) four-state sim.log

# Scan load, capture and unload on the netlists, judged against the RTL from
# the same loaded state
CAPTURE_WORK        = $(SIM_WORK)/capture
CAPTURE_PLAN        = $(CAPTURE_WORK)/plan
CAPTURE_RUN         = $(CAPTURE_WORK)/run
CAPTURE_RTL_ALL     = $(sort $(LANE_SOURCES) $(TOP_SOURCES))
CAPTURE_RTL         = $(filter %_pkg.sv,$(CAPTURE_RTL_ALL)) $(filter-out %_pkg.sv,$(CAPTURE_RTL_ALL))
CAPTURE             = python3 -B $(SIM_SOURCE)/capture.py
CAPTURE_VERILATOR   = $(VERILATOR) --x-initial unique
CAPTURE_NETLIST_BIN = $(CAPTURE_WORK)/netlist/obj/Vcapture_tb
CAPTURE_RTL_BIN     = $(CAPTURE_WORK)/rtl/obj/Vcapture_tb

$(CAPTURE_WORK)/inputs: sim-inputs
	@for file in $(NETLISTS); do test -f $$file || { echo "FAIL scan-capture no netlist $$file"; exit 1; }; done
	@mkdir -p $(@D)
	@echo '$(abspath $(NETLISTS) $(MACRO_MODELS))' | cmp -s - $@ || echo '$(abspath $(NETLISTS) $(MACRO_MODELS))' >$@

# Models of the few kit cells that the RTL instantiates
$(CAPTURE_WORK)/rtl/cells.v: $(CAPTURE_RTL) $(SIM_SOURCE)/cells.py
	@mkdir -p $(@D)
	@{ echo "module capture_rtl_cells;"; \
	  grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' $(CAPTURE_RTL) | sort -u | awk '{ printf "  %s u_%d ();\n", $$1, NR }'; \
	  echo "endmodule"; } >$(@D)/rtl_cells.v
	@python3 -B $(SIM_SOURCE)/cells.py --style liberty --netlist $(@D)/rtl_cells.v --kit $(KIT_CELLS) \
	  --liberty $(KIT_LIBERTY) --macros $(PROJECT_ROOT)/models --out $@ >$(@D)/cells.log || \
	  { cat $(@D)/cells.log; rm -f $@; exit 1; }

$(CAPTURE_WORK)/rtl/tree.json: $(CAPTURE_RTL) $(MACRO_MODELS) $(CAPTURE_WORK)/rtl/cells.v
	@cd $(@D) && rm -rf tree_obj && timeout 600 verilator --json-only -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dbmd_cluster $(CAPTURE_RTL) $(MACRO_MODELS) cells.v -Mdir tree_obj >tree.log 2>&1 && \
	  cp tree_obj/Vdbmd_cluster.tree.json $@ || { echo "FAIL scan-capture RTL tree, see $(@D)/tree.log"; exit 1; }

# The include files are only rewritten when they change, so that a netlist
# with the same names does not start the RTL build again
$(CAPTURE_PLAN)/plan.json: $(CAPTURE_WORK)/inputs $(NETLISTS) $(CAPTURE_WORK)/rtl/tree.json \
		$(SIM_SOURCE)/capture.py $(SIM_SOURCE)/scan_map.py $(SIM_SOURCE)/netlist.py
	@mkdir -p $(@D)
	@timeout 600 $(CAPTURE) plan --lane $(LANE_NETLIST) --top $(TOP_NETLIST) --cells $(KIT_CELLS) \
	  --macros $(PROJECT_ROOT)/models --rtl-tree $(CAPTURE_WORK)/rtl/tree.json --rtl $(CAPTURE_RTL) \
	  --out $(@D) >$(@D)/plan.log || { grep -E '^FAIL' $(@D)/plan.log || tail -5 $(@D)/plan.log; rm -f $@; exit 1; }
	@head -1 $(@D)/plan.log

$(CAPTURE_PLAN)/capture_probes.svh $(CAPTURE_PLAN)/capture_registers.svh $(CAPTURE_PLAN)/register_masks.hex: \
	$(CAPTURE_PLAN)/plan.json ;

# The C++ build runs one job at a time. Verilator's make file for the lane's
# hierarchical block has two targets on one recipe, and with two jobs both
# once ran the lane's Verilation at the same time and broke the build.
$(CAPTURE_NETLIST_BIN): $(CAPTURE_WORK)/inputs $(NETLISTS) $(MACRO_MODELS) $(SIM_SOURCE)/capture_tb.sv \
		$(SIM_SOURCE)/netlist.vlt $(SIM_SOURCE)/cells.py $(CAPTURE_PLAN)/capture_probes.svh
	$(call cell_models,liberty,$(CAPTURE_WORK)/netlist)
	@cd $(CAPTURE_WORK)/netlist && rm -rf cells_obj obj && \
	  $(VERILATOR) --top-module cell_check cell_check.sv cells.v -Mdir cells_obj >cells_build.log 2>&1 && \
	  cells_obj/Vcell_check >cells_sim.log 2>&1; \
	  $(VERDICT) cells cells_sim.log >/dev/null || { echo "FAIL scan-capture cell models, see $(CAPTURE_WORK)/netlist/cells_sim.log"; exit 1; }
	@cd $(CAPTURE_WORK)/netlist && $(CAPTURE_VERILATOR) --build-jobs 1 --hierarchical --top-module capture_tb -I$(CAPTURE_PLAN) \
	  $(SIM_SOURCE)/netlist.vlt $(SIM_SOURCE)/capture_tb.sv cells.v $(MACRO_MODELS) $(NETLISTS) -Mdir obj >build.log 2>&1 || \
	  { rm -f $@; echo "FAIL scan-capture netlist build, see $(CAPTURE_WORK)/netlist/build.log"; exit 1; }

$(CAPTURE_RTL_BIN): $(CAPTURE_RTL) $(MACRO_MODELS) $(SIM_SOURCE)/capture_tb.sv $(CAPTURE_WORK)/rtl/cells.v \
		$(CAPTURE_PLAN)/capture_registers.svh
	@cd $(CAPTURE_WORK)/rtl && rm -rf obj && $(CAPTURE_VERILATOR) +define+CAPTURE_RTL --top-module capture_tb \
	  -I$(CAPTURE_PLAN) $(SIM_SOURCE)/capture_tb.sv $(CAPTURE_RTL) $(MACRO_MODELS) cells.v -Mdir obj >build.log 2>&1 || \
	  { rm -f $@; echo "FAIL scan-capture RTL build, see $(CAPTURE_WORK)/rtl/build.log"; exit 1; }

# Both simulations start from zero, and read the same seeded load, hold and
# input files
CAPTURE_FILES = +chains=chains.hex +load=load.hex +hold=hold.hex +inputs=inputs.hex +verilator+rand+reset+0

scan-capture: $(CAPTURE_NETLIST_BIN) $(CAPTURE_RTL_BIN) $(CAPTURE_PLAN)/plan.json $(CAPTURE_PLAN)/register_masks.hex
	@mkdir -p $(CAPTURE_RUN)
	@cd $(CAPTURE_RUN) && rm -f *.log *.hex *.txt pattern.json && \
	  $(CAPTURE) pattern --plan $(CAPTURE_PLAN)/plan.json --seed $(SIM_SEED) --out . >pattern.log || \
	  { cat pattern.log; exit 1; }
	@cd $(CAPTURE_RUN) && \
	  { timeout 900 $(CAPTURE_NETLIST_BIN) $(CAPTURE_FILES) +unload=unload.txt +pulses=pulses.txt >netlist.log 2>&1 || \
	    echo "FAIL scan-capture netlist simulation ended with status $$?, see $(CAPTURE_RUN)/netlist.log" >>stopped.log; }; \
	  { timeout 900 $(CAPTURE_RTL_BIN) $(CAPTURE_FILES) +values=register_values.hex +masks=$(CAPTURE_PLAN)/register_masks.hex \
	    +loaded=loaded.hex +captured=captured.hex +pulses=rtl_pulses.txt >rtl.log 2>&1 || \
	    echo "FAIL scan-capture RTL simulation ended with status $$?, see $(CAPTURE_RUN)/rtl.log" >>stopped.log; }; \
	  timeout 600 $(CAPTURE) compare --plan $(CAPTURE_PLAN)/plan.json --pattern pattern.json --seed $(SIM_SEED) \
	    --unload unload.txt --pulses pulses.txt --rtl-pulses rtl_pulses.txt --loaded loaded.hex --captured captured.hex \
	    >compare.log 2>&1; \
	  status=0; \
	  if [ -f stopped.log ]; then cat stopped.log; status=1; fi; \
	  grep -h '^FAIL' netlist.log rtl.log && status=1; \
	  $(VERDICT) scan-capture-pulses compare.log || status=1; \
	  $(VERDICT) scan-capture compare.log || status=1; \
	  exit $$status
