# Dakar-RGR build: RTL, bench, both levels through layout, sign-off and hand-off views.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
THREADS ?= 8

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

include $(sort $(wildcard tools/*.mk))
-include model/model.mk

.PHONY: all
all: views
