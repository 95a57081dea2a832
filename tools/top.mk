# Layout of the top with laypnr, a stage a session, each reading the database of the stage
# before. flow/rgr_top holds the stages' scripts; the partition is a macro from its views.

LAYOUT_THREADS ?= 6
TOP_LAYPNR := laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
TOP := $(BUILD)/rgr_top
TOP_FLOW := flow/rgr_top
TOP_PART_VIEWS := $(BUILD)/rgr_part/views

# A stage is redone when the content of its scripts or inputs changes.
$(BUILD)/stamps/top_netlist.sha: $(TOP)/synth/rgr_top.v FORCE
	$(STAMP) $@ $<

$(BUILD)/stamps/top_part_lef.sha: $(TOP_PART_VIEWS)/rgr_part.lef FORCE
	$(STAMP) $@ $<

$(BUILD)/stamps/top_part_lib.sha: $(TOP_PART_VIEWS)/rgr_part_slow.lib FORCE
	$(STAMP) $@ $<

$(BUILD)/stamps/top_%.odb.sha: $(TOP)/%/rgr_top.odb FORCE
	$(STAMP) $@ $<

$(BUILD)/stamps/top_flow_%.sha: FORCE
	$(STAMP) $@ $(TOP_FLOW)/config.tcl $(TOP_FLOW)/$*.tcl $(TOP_FLOW_EXTRA_$*)

TOP_FLOW_EXTRA_scan := flow/common/scan_swap.tcl
TOP_FLOW_EXTRA_place := $(TOP_FLOW)/scan_stitch.tcl

define top_stage
	mkdir -p $(@D)
	$(TOP_LAYPNR) $(TOP_FLOW)/$(1).tcl > $(@D)/$(1).log 2>&1 || (tail -5 $(@D)/$(1).log; exit 1)
endef

$(TOP)/floorplan/rgr_top.odb: $(BUILD)/stamps/top_netlist.sha $(BUILD)/stamps/top_sdc.sha \
                              $(BUILD)/stamps/top_part_lef.sha $(BUILD)/stamps/top_flow_floorplan.sha
	$(call top_stage,floorplan)

$(TOP)/pdn/rgr_top.odb: $(BUILD)/stamps/top_floorplan.odb.sha $(BUILD)/stamps/top_flow_pdn.sha
	$(call top_stage,pdn)

$(TOP)/scan/rgr_top.odb: $(BUILD)/stamps/top_pdn.odb.sha $(BUILD)/stamps/top_flow_scan.sha
	$(call top_stage,scan)

$(TOP)/place/rgr_top.odb: $(BUILD)/stamps/top_scan.odb.sha $(BUILD)/stamps/top_sdc.sha \
                          $(BUILD)/stamps/top_part_lib.sha $(BUILD)/stamps/top_flow_place.sha
	$(call top_stage,place)

# PICTURES
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
           asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
           asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(TOP_PART_VIEWS)/rgr_part.lef

$(TOP)/%/rgr_top.png: $(TOP)/%/rgr_top.odb flow/common/picture.tcl
	LEFS="$(TOP_LEFS)" DEF=$(TOP)/$*/rgr_top.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(TOP)/$*/picture.log 2>&1

# EARLY SIGN-OFF
# Constraints, exceptions and taps on the placed top.
.PHONY: top-early
top-early: $(TOP)/place/rgr_top.odb
	signoff run signoff/rgr_top.toml --early $(TOP)/place/rgr_top.def --out $(BUILD)/signoff/top-early

.PHONY: top-floorplan top-pdn top-scan top-place top-pictures
top-floorplan: $(TOP)/floorplan/rgr_top.odb
top-pdn: $(TOP)/pdn/rgr_top.odb
top-scan: $(TOP)/scan/rgr_top.odb
top-place: $(TOP)/place/rgr_top.odb
top-pictures: $(TOP)/floorplan/rgr_top.png $(TOP)/pdn/rgr_top.png $(TOP)/place/rgr_top.png
