# Layout of the top with laypnr, a stage a session, each reading the database of the stage
# before. flow/rgr_top holds the stages' scripts; the partition is a macro from its views.

LAYOUT_THREADS ?= 6
TOP_LAYPNR := laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
TOP := $(BUILD)/rgr_top
TOP_FLOW := flow/rgr_top
TOP_PART_VIEWS := $(BUILD)/rgr_part/views

# A stage is redone when the content of its scripts or inputs changes. The partition's views
# and GDS are taken as they stand, so that no top target lays out the partition again.
$(BUILD)/stamps/top_netlist.sha: $(TOP)/synth/rgr_top.v FORCE
	$(STAMP) $@ $<

$(BUILD)/stamps/top_part_lef.sha: FORCE
	$(STAMP) $@ $(TOP_PART_VIEWS)/rgr_part.lef

$(BUILD)/stamps/top_part_lib.sha: FORCE
	$(STAMP) $@ $(TOP_PART_VIEWS)/rgr_part_slow.lib

$(BUILD)/stamps/top_part_libs.sha: FORCE
	$(STAMP) $@ $(foreach corner,slow fast,$(TOP_PART_VIEWS)/rgr_part_$(corner).lib)

$(BUILD)/stamps/top_part_gds.sha: FORCE
	$(STAMP) $@ $(BUILD)/rgr_part/final/rgr_part.gds

$(BUILD)/stamps/top_%.odb.sha: $(TOP)/%/rgr_top.odb FORCE
	$(STAMP) $@ $<

$(BUILD)/stamps/top_flow_%.sha: FORCE
	$(STAMP) $@ $(TOP_FLOW)/config.tcl flow/common/layout.tcl $(TOP_FLOW)/$*.tcl $(TOP_FLOW_EXTRA_$*)

TOP_FLOW_EXTRA_scan := flow/common/scan_swap.tcl
TOP_FLOW_EXTRA_pdn := $(TOP_FLOW)/bands.tcl
TOP_FLOW_EXTRA_abstract := $(TOP_FLOW)/bands.tcl
TOP_FLOW_EXTRA_place := $(TOP_FLOW)/scan_stitch.tcl flow/common/scan_chain.tcl tools/top_hooks.tcl
TOP_FLOW_EXTRA_cts := tools/top_hooks.tcl
TOP_FLOW_EXTRA_route := tools/top_hooks.tcl
TOP_FLOW_EXTRA_eco := tools/top_hooks.tcl
TOP_FLOW_EXTRA_hold := tools/top_hooks.tcl

# Steps that need laypnr's own commands stand in tools/top_hooks.tcl.
define top_stage
	mkdir -p $(@D)
	TOP_HOOKS=tools/top_hooks.tcl $(2) $(TOP_LAYPNR) $(TOP_FLOW)/$(1).tcl > $(@D)/$(1).log 2>&1 \
	  || (tail -5 $(@D)/$(1).log; exit 1)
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

$(TOP)/cts/rgr_top.odb: $(BUILD)/stamps/top_place.odb.sha $(BUILD)/stamps/top_sdc.sha \
                        $(BUILD)/stamps/top_part_libs.sha $(BUILD)/stamps/top_flow_cts.sha
	$(call top_stage,cts)

$(TOP)/route/rgr_top.odb: $(BUILD)/stamps/top_cts.odb.sha $(BUILD)/stamps/top_flow_route.sha
	$(call top_stage,route)

# The last repairs on the routed database give the final one. With TOP_ECO_SPEF_DIR set (the
# sign-off's parasitics of the routed database) the repairs take those, else the stage extracts
# its own.
TOP_ECO_SPEF_DIR ?=

$(BUILD)/stamps/top_eco_spef.sha: FORCE
	$(STAMP) $@ $(if $(TOP_ECO_SPEF_DIR),$(wildcard $(TOP_ECO_SPEF_DIR)/*.spef),/dev/null)

$(TOP)/eco/rgr_top.odb: $(BUILD)/stamps/top_route.odb.sha $(BUILD)/stamps/top_eco_spef.sha \
                        $(BUILD)/stamps/top_flow_eco.sha
	$(call top_stage,eco,ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR))

# Hold padding with the fast corner alone, as the sign-off times it, gives the final database.
$(TOP)/final/rgr_top.odb: $(BUILD)/stamps/top_eco.odb.sha $(BUILD)/stamps/top_flow_hold.sha
	$(call top_stage,hold)

# GDS
# KLayout streams the final DEF with the kit's cell layouts and the partition's GDS. The banks and
# the partition's register files have no layout and stay black boxes.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_GDS_INPUTS = $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                 $(BUILD)/rgr_part/final/rgr_part.gds

$(TOP)/final/rgr_top.gds: $(BUILD)/stamps/top_final.odb.sha $(BUILD)/stamps/top_part_gds.sha \
                          $(BUILD)/stamps/stream.sha
	klayout -zz -rd def_file=$(TOP)/final/rgr_top.def -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS_INPUTS)" \
	  -rd lyt=$(TOP_KIT)/KLayout/asap7.lyt -rd black_boxes="fakeram_256x128 fakeregfile_128x64" -rd out=$@ \
	  -r flow/common/stream.py > $(TOP)/final/stream.log 2>&1 || (tail -5 $(TOP)/final/stream.log; exit 1)

# VIEWS
# The chip's abstract and timing views of the top come from the release database (TOP_RELEASE),
# the timing views one corner a session with the partition's view of the same corner.
$(BUILD)/stamps/top_part_all_libs.sha: FORCE
	$(STAMP) $@ $(foreach corner,slow typical fast,$(TOP_PART_VIEWS)/rgr_part_$(corner).lib)

# The stamp hashes the database's path with its content, so that the views follow a change of
# TOP_RELEASE to an older database too.
$(BUILD)/stamps/top_release_odb.sha: $(TOP_RELEASE)/rgr_top.odb FORCE
	$(STAMP) $@ $<

$(TOP)/views/rgr_top.lef: $(BUILD)/stamps/top_release_odb.sha $(BUILD)/stamps/top_flow_abstract.sha
	mkdir -p $(@D)
	VIEW_STAGE=$(TOP_RELEASE_STAGE) $(TOP_LAYPNR) $(TOP_FLOW)/abstract.tcl > $(@D)/abstract.log 2>&1 \
	  || (tail -5 $(@D)/abstract.log; exit 1)

$(TOP)/views/rgr_top_%.lib: $(BUILD)/stamps/top_release_odb.sha $(BUILD)/stamps/top_sdc.sha \
                            $(BUILD)/stamps/top_part_all_libs.sha $(BUILD)/stamps/top_flow_timing_view.sha
	mkdir -p $(@D)
	VIEW_STAGE=$(TOP_RELEASE_STAGE) VIEW_CORNER=$* $(TOP_LAYPNR) $(TOP_FLOW)/timing_view.tcl \
	  > $(@D)/timing_view_$*.log 2>&1 || (tail -5 $(@D)/timing_view_$*.log; exit 1)

TOP_VIEWS := $(TOP)/views/rgr_top.lef $(TOP)/views/rgr_top_slow.lib \
             $(TOP)/views/rgr_top_typical.lib $(TOP)/views/rgr_top_fast.lib

.PHONY: top-views
top-views: $(TOP_VIEWS)

# PICTURES
TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
           asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
           asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(TOP_PART_VIEWS)/rgr_part.lef

$(TOP)/%/rgr_top.png: $(TOP)/%/rgr_top.odb flow/common/picture.tcl
	LEFS="$(TOP_LEFS)" DEF=$(TOP)/$*/rgr_top.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(TOP)/$*/picture.log 2>&1

# The floorplan as the README shows it, from the power grid stage
$(TOP)/pdn/overview.png: $(TOP)/pdn/rgr_top.odb flow/common/overview.tcl
	LEFS="$(TOP_LEFS)" DEF=$(TOP)/pdn/rgr_top.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/overview.tcl > $(TOP)/pdn/overview.log 2>&1

# EARLY SIGN-OFF
# Constraints, exceptions and taps on the placed top.
.PHONY: top-early
top-early: $(TOP)/place/rgr_top.odb $(SIGNOFF_MACRO_LIBS)
	signoff run signoff/rgr_top.toml --early $(TOP)/place/rgr_top.def --out $(BUILD)/signoff/top-early

# SIGN-OFF
# The whole run waits for any other on the lock, since a top run takes most of the machine.
TOP_SIGNOFF_JOBS ?= 6

.PHONY: top-signoff
top-signoff: $(TOP)/final/rgr_top.gds $(SIGNOFF_MACRO_LIBS)
	$(SIGNOFF_LOCK) signoff run signoff/rgr_top.toml -j $(TOP_SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/rgr_top

.PHONY: top-floorplan top-pdn top-scan top-place top-cts top-route top-eco top-final top-gds top-pictures
top-floorplan: $(TOP)/floorplan/rgr_top.odb
top-pdn: $(TOP)/pdn/rgr_top.odb
top-scan: $(TOP)/scan/rgr_top.odb
top-place: $(TOP)/place/rgr_top.odb
top-cts: $(TOP)/cts/rgr_top.odb
top-route: $(TOP)/route/rgr_top.odb
top-eco: $(TOP)/eco/rgr_top.odb
top-final: $(TOP)/final/rgr_top.odb
top-gds: $(TOP)/final/rgr_top.gds
top-pictures: $(TOP)/pdn/overview.png $(TOP)/floorplan/rgr_top.png $(TOP)/pdn/rgr_top.png $(TOP)/place/rgr_top.png \
              $(TOP)/final/rgr_top.png
