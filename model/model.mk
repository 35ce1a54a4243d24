# Murphi models of the ordering protocol, run outside CI

MODEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := $(basename $(notdir $(wildcard $(MODEL_SRC)/*.m)))
MODEL_RUNS := $(MODEL_NAMES:%=model-%)

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

# The verifier exits non-zero on any error or deadlock, and timeout gives 124
# when a run passes the five-minute limit.
$(MODEL_RUNS): model-%: $(MODEL_SRC)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --colour off --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 \
	  || { tail -n 60 $(MODEL_DIR)/$*.log; echo "model $* failed, see $(MODEL_DIR)/$*.log"; exit 1; }
	@grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -n 1
