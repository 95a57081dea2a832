# Dakar-RGR build: RTL, bench, both levels through layout, sign-off and hand-off views.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
THREADS ?= 8

# The flow's kit files, and a Python that has KLayout's module
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PART_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rgr_part.json'))['files']))")

# A stamp changes only when the content of its inputs does.
STAMP := scripts/stamp.sh
FORCE:
.PHONY: FORCE

$(BUILD)/stamps/rtl.sha: FORCE
	$(STAMP) $@ $(RTL_FILES)

$(BUILD)/stamps/part_rtl.sha: FORCE
	$(STAMP) $@ $(PART_RTL_FILES)

# MACRO VIEWS FOR SIGN-OFF
# The kit's memory views carry internal power of their own, to which the sign-off adds the
# specification's figure for each macro. The copies given to the sign-off leave the power groups
# out, so that a bank counts 4.0 mW and a register file 1.5 mW, as the specification states.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIGNOFF_MACRO_LIBS := $(BUILD)/kit/fakeram_256x128.lib $(BUILD)/kit/fakeregfile_128x64.lib

$(BUILD)/kit/%.lib: $(KIT_LIB_DIR)/%.lib scripts/liberty_power_free.py
	mkdir -p $(@D)
	python3 scripts/liberty_power_free.py $< $@

include $(sort $(wildcard tools/*.mk))
-include model/model.mk

.PHONY: all
all: views top-views

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on the partition and on the top,
# then the project's own checks. The checks run even when the top's sign-off fails, so that one
# run gives every verdict; the target then fails. One whole sign-off runs at a time on a machine.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_LOCK := flock $(BUILD)/.signoff.lock

.PHONY: signoff signoff-part signoff-top
signoff:
	status=0; $(MAKE) signoff-top || status=1; $(MAKE) checks || status=1; exit $$status

signoff-part: part-final part-gds part-views $(SIGNOFF_MACRO_LIBS)
	$(SIGNOFF_LOCK) signoff run signoff/rgr_part.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top: signoff-part top-final top-gds $(SIGNOFF_MACRO_LIBS)
	$(SIGNOFF_LOCK) signoff run signoff/rgr_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
