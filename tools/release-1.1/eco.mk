# Release 1.1's functional ECO at the top. The frozen RTL and bench stay as they are: eco/ holds
# the changes as patches, applied here to a copy, and the ECO's synthesis runs gatesyn on that
# copy only to give the sign-off its reference netlist. The layout change is a stage of its own on
# the final database (flow/rgr_top/reset_eco.tcl).

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv) \
              $(wildcard tb/checks/*.sv)) tests/cases/crc32_vectors.svh design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(BUILD)/stamps/eco_src.sha: FORCE
	$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES)

# PATCHED COPY
$(ECO_SRC)/.applied: $(BUILD)/stamps/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

# SYNTHESIS OF THE PATCHED RTL
$(BUILD)/stamps/eco_rtl.sha: $(ECO_SRC)/.applied FORCE
	$(STAMP) $@ $(ECO_RTL_FILES)

$(ECO)/synth/rgr_top.v: $(BUILD)/stamps/eco_rtl.sha $(BUILD)/stamps/synth_script.sha \
                        $(BUILD)/stamps/top_sdc.sha $(BUILD)/stamps/part_slow_view.sha
	mkdir -p $(@D)
	PART_VIEW=$(PART_SLOW_VIEW) $(GATESYN) tools/synth.tcl rgr_top $(@D) $(SYNTH_THREADS) $(ECO_RTL_FILES) \
	  > $(@D)/synth.log 2>&1

.PHONY: eco-synth
eco-synth: $(ECO)/synth/rgr_top.v

# DESIGN FOR THE SIGN-OFF
# The ECO's configuration reads the patched RTL, bench and model from the copy.
$(ECO)/design.json: $(ECO_SRC)/.applied
	python3 -c "import json, sys; \
	  design = json.load(open('design.json')); \
	  prefix = lambda path: '$(ECO_SRC)/' + path; \
	  design['files'] = [prefix(path) for path in design['files']]; \
	  design['bench']['files'] = [prefix(path) for path in design['bench']['files']]; \
	  design['model'] = prefix(design['model']); \
	  json.dump(design, open('$@', 'w'), indent=2)"

.PHONY: eco-design
eco-design: $(ECO)/design.json

# LAYOUT
# The ECO stage edits release 1.0.1's final database, which the release's stages build unchanged.
ECO_TOP := $(BUILD)/rgr_top
TOP_FLOW_EXTRA_reset_eco := tools/top_hooks.tcl

$(ECO_TOP)/reset_eco/rgr_top.odb: $(BUILD)/stamps/top_final.odb.sha $(BUILD)/stamps/top_sdc.sha \
                              $(BUILD)/stamps/top_part_libs.sha $(BUILD)/stamps/top_flow_reset_eco.sha
	$(call top_stage,reset_eco)

$(BUILD)/stamps/top_reset_eco.odb.sha: $(ECO_TOP)/reset_eco/rgr_top.odb FORCE
	$(STAMP) $@ $<

$(ECO_TOP)/reset_eco/rgr_top.gds: $(BUILD)/stamps/top_reset_eco.odb.sha $(BUILD)/stamps/top_part_gds.sha \
                              $(BUILD)/stamps/stream.sha
	klayout -zz -rd def_file=$(ECO_TOP)/reset_eco/rgr_top.def -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS_INPUTS)" \
	  -rd lyt=$(TOP_KIT)/KLayout/asap7.lyt -rd black_boxes="fakeram_256x128 fakeregfile_128x64" -rd out=$@ \
	  -r flow/common/stream.py > $(ECO_TOP)/reset_eco/stream.log 2>&1 || (tail -5 $(ECO_TOP)/reset_eco/stream.log; exit 1)

.PHONY: top-reset-eco top-reset-eco-gds
top-reset-eco: $(ECO_TOP)/reset_eco/rgr_top.odb
top-reset-eco-gds: $(ECO_TOP)/reset_eco/rgr_top.gds

# PICTURE
# The ECO's cells and wires over the partitions and banks, drawn by KLayout from the DEF.
$(ECO_TOP)/reset_eco/rgr_top_eco.png: $(BUILD)/stamps/top_reset_eco.odb.sha scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_TOP)/reset_eco/rgr_top.def $@ \
	  --lef $(BUILD)/rgr_part/views/rgr_part.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: top-reset-eco-picture
top-reset-eco-picture: $(ECO_TOP)/reset_eco/rgr_top_eco.png
