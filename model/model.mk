# MURPHI MODELS
# make model checks both models; make model-faults checks that each planted fault fails.

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(or $(BUILD),build)/model
MODEL_NAMES := rgr_messages rgr_pipeline
MODEL_FAULTS := $(sort $(wildcard tests/faults/model_*.patch))
MODEL_THREADS := 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck
MODEL_CC ?= cc
MODEL_REASON := sed -n -e '/error trace for/{n;n;s/^[[:space:]]*//;p;q;}' -e '/violated/{s/^[[:space:]]*//;p;q;}'

# Verifier from a model: rumur writes C, which is compiled without -march=native.
define model_verifier
	command -v $(RUMUR) > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $(2).c $(1)
	$(MODEL_CC) -O2 -mcx16 -o $(2) $(2).c -lpthread
endef

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(call model_verifier,$<,$@)

.PHONY: model model-faults
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAIL, not finished in $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model: $$name FAIL, $$($(MODEL_REASON) $$log), see $$log"; failed=1; \
	  else \
	    echo "model: $$name pass, $$(grep -A2 'State Space Explored' $$log | tail -1 | awk '{print $$1}') states in $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

# Each patch is applied to a copy of the models and must make its model fail.
model-faults:
	@failed=0; \
	for patch in $(MODEL_FAULTS); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(MODEL_BUILD)/faults/$$name; \
	  model=$$(sed -n 's|^+++ b/model/\(.*\)\.m.*|\1|p' $$patch); \
	  rm -rf $$dir; mkdir -p $$dir/model; \
	  cp $(MODEL_DIR)/*.m $$dir/model/; \
	  patch --quiet -d $$dir -p1 < $$patch; \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/model.mk MODEL_DIR=$$dir/model MODEL_BUILD=$$dir $$dir/$$model > $$dir/build.log 2>&1 \
	    || { echo "model-faults: $$name FAIL, no verifier, see $$dir/build.log"; failed=1; continue; }; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$dir/$$model > $$dir/run.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'error(s) found' $$dir/run.log; then \
	    echo "model-faults: $$name caught: $$($(MODEL_REASON) $$dir/run.log)"; \
	  else \
	    echo "model-faults: $$name FAIL, the fault was not found"; failed=1; \
	  fi; \
	done; \
	exit $$failed
