# Layout of the partition with laypnr, a stage a session, each reading the
# database of the stage before. flow/rgr_part holds the stages' scripts.

LAYOUT_THREADS ?= 6
LAYPNR := laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
PART := $(BUILD)/rgr_part
PART_FLOW := flow/rgr_part

# A stage is redone when the content of its scripts or inputs changes.
$(BUILD)/stamps/part_netlist.sha: $(PART)/synth/rgr_part.v FORCE
	$(STAMP) $@ $<

$(BUILD)/stamps/part_%.odb.sha: $(PART)/%/rgr_part.odb FORCE
	$(STAMP) $@ $<

$(BUILD)/stamps/part_flow_%.sha: FORCE
	$(STAMP) $@ $(PART_FLOW)/config.tcl flow/common/layout.tcl $(PART_FLOW)/$*.tcl $(PART_FLOW_COMMON_$*)

PART_FLOW_COMMON_scan := flow/common/scan_swap.tcl
PART_FLOW_COMMON_place := flow/common/scan_stitch.tcl flow/common/scan_chain.tcl

define part_stage
	mkdir -p $(@D)
	PART_BUILD=$(PART) $(LAYPNR) $(PART_FLOW)/$(1).tcl > $(@D)/$(1).log 2>&1 || (tail -5 $(@D)/$(1).log; exit 1)
endef

$(PART)/floorplan/rgr_part.odb: $(BUILD)/stamps/part_netlist.sha $(BUILD)/stamps/part_sdc.sha \
                                $(BUILD)/stamps/part_flow_floorplan.sha
	$(call part_stage,floorplan)

$(PART)/pdn/rgr_part.odb: $(BUILD)/stamps/part_floorplan.odb.sha $(BUILD)/stamps/part_flow_pdn.sha
	$(call part_stage,pdn)

$(PART)/scan/rgr_part.odb: $(BUILD)/stamps/part_pdn.odb.sha $(BUILD)/stamps/part_flow_scan.sha
	$(call part_stage,scan)

$(PART)/place/rgr_part.odb: $(BUILD)/stamps/part_scan.odb.sha $(BUILD)/stamps/part_sdc.sha \
                            $(BUILD)/stamps/part_flow_place.sha
	$(call part_stage,place)

$(PART)/cts/rgr_part.odb: $(BUILD)/stamps/part_place.odb.sha $(BUILD)/stamps/part_sdc.sha \
                          $(BUILD)/stamps/part_flow_cts.sha
	$(call part_stage,cts)

$(PART)/route/rgr_part.odb: $(BUILD)/stamps/part_cts.odb.sha $(BUILD)/stamps/part_sdc.sha \
                            $(BUILD)/stamps/part_flow_route.sha
	$(call part_stage,route)

# ECO
# The last repairs on the routed database, which give the final one. With
# ECO_SPEF_DIR naming a sign-off run's parasitics (slow.spef and fast.spef of
# the routed database), the repairs take those; else the stage extracts its own.
ECO_SPEF_DIR ?=
ECO_SPEF_FILES := $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/slow.spef $(ECO_SPEF_DIR)/fast.spef)

$(BUILD)/stamps/part_eco_spef.sha: FORCE
	$(STAMP) $@ $(ECO_SPEF_FILES)

$(PART)/final/rgr_part.odb: $(BUILD)/stamps/part_route.odb.sha $(BUILD)/stamps/part_sdc.sha \
                            $(BUILD)/stamps/part_eco_spef.sha $(BUILD)/stamps/part_flow_eco.sha
	mkdir -p $(@D)
	PART_BUILD=$(PART) ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(LAYPNR) $(PART_FLOW)/eco.tcl > $(@D)/eco.log 2>&1 \
	  || (tail -5 $(@D)/eco.log; exit 1)

# GDS
# KLayout streams the final DEF with the kit's cell layouts. The register
# files have no layout and stay black boxes.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
PART_GDS_INPUTS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/stamps/stream.sha: FORCE
	$(STAMP) $@ flow/common/stream.py

$(PART)/final/rgr_part.gds: $(BUILD)/stamps/part_final.odb.sha $(BUILD)/stamps/stream.sha
	klayout -zz -rd def_file=$(PART)/final/rgr_part.def -rd lefs="$(PART_LEFS)" -rd gds="$(PART_GDS_INPUTS)" \
	  -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt -rd black_boxes=fakeregfile_128x64 -rd out=$@ \
	  -r flow/common/stream.py > $(PART)/final/stream.log 2>&1 || (tail -5 $(PART)/final/stream.log; exit 1)

# VIEWS
# The abstract and the timing views come from the final database, the timing
# views one corner a session.
PART_VIEW_STAGE ?= final

$(PART)/views/rgr_part.lef: $(BUILD)/stamps/part_$(PART_VIEW_STAGE).odb.sha $(BUILD)/stamps/part_flow_abstract.sha
	mkdir -p $(@D)
	PART_BUILD=$(PART) VIEW_STAGE=$(PART_VIEW_STAGE) $(LAYPNR) $(PART_FLOW)/abstract.tcl > $(@D)/abstract.log 2>&1 \
	  || (tail -5 $(@D)/abstract.log; exit 1)

$(PART)/views/rgr_part_%.lib: $(BUILD)/stamps/part_$(PART_VIEW_STAGE).odb.sha $(BUILD)/stamps/part_sdc.sha \
                              $(BUILD)/stamps/part_flow_timing_view.sha
	mkdir -p $(@D)
	PART_BUILD=$(PART) VIEW_CORNER=$* VIEW_STAGE=$(PART_VIEW_STAGE) $(LAYPNR) $(PART_FLOW)/timing_view.tcl \
	  > $(@D)/timing_view_$*.log 2>&1 || (tail -5 $(@D)/timing_view_$*.log; exit 1)

PART_VIEWS := $(PART)/views/rgr_part.lef $(PART)/views/rgr_part_slow.lib \
              $(PART)/views/rgr_part_typical.lib $(PART)/views/rgr_part_fast.lib

# PICTURES
PART_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
            asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
            asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

$(PART)/%/rgr_part.png: $(PART)/%/rgr_part.odb flow/common/picture.tcl
	LEFS="$(PART_LEFS)" DEF=$(PART)/$*/rgr_part.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(PART)/$*/picture.log 2>&1

# EARLY SIGN-OFF
# Constraints, exceptions and taps on the placed partition.
.PHONY: part-early
part-early: $(PART)/place/rgr_part.odb $(SIGNOFF_MACRO_LIBS)
	signoff run signoff/rgr_part.toml --early $(PART)/place/rgr_part.def --out $(BUILD)/signoff/part-early \
	  -j $(LAYOUT_THREADS)

.PHONY: part-floorplan part-pdn part-scan part-place part-cts part-route part-final part-gds part-views part-pictures views
part-floorplan: $(PART)/floorplan/rgr_part.odb
part-pdn: $(PART)/pdn/rgr_part.odb
part-scan: $(PART)/scan/rgr_part.odb
part-place: $(PART)/place/rgr_part.odb
part-cts: $(PART)/cts/rgr_part.odb
part-route: $(PART)/route/rgr_part.odb
part-final: $(PART)/final/rgr_part.odb
part-gds: $(PART)/final/rgr_part.gds
part-views: $(PART_VIEWS)
part-pictures: $(PART)/floorplan/rgr_part.png $(PART)/place/rgr_part.png $(PART)/final/rgr_part.png
views: part-views
