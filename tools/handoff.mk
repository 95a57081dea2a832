# Hand-off to the tile owner with laypnr as the timer and reader, and KLayout for the GDS: one
# folder from the partition's final database and the top's release database (TOP_RELEASE), each
# view read back once in a fresh session.

HANDOFF := $(BUILD)/handoff
READBACK := $(HANDOFF)/readback
HANDOFF_CORNERS := slow typical fast
HANDOFF_TIMER := laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS)
KIT_CORNER_slow := SS
KIT_CORNER_typical := TT
KIT_CORNER_fast := FF
UPF_rgr_top = $(HANDOFF)/rgr_top/rgr_top.upf
ABSTRACT_rgr_top = $(HANDOFF)/rgr_top/rgr_top.lef
PART_VIEW_DIR := $(BUILD)/rgr_part/views
TOP_VIEW_DIR := $(BUILD)/rgr_top/views

.PHONY: handoff handoff-files handoff-readback handoff-selftest

# The top's database and GDS are named by file, so that the release's own stage builds them.
handoff:
	$(MAKE) part-final part-gds part-views $(TOP_RELEASE)/rgr_top.odb $(TOP_RELEASE)/rgr_top.gds top-views
	$(MAKE) handoff-files
	$(MAKE) handoff-readback

# FILES
# The kit's extraction rules hold one corner, so each corner's parasitics are the same extraction.
handoff-files:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rgr_part $(HANDOFF)/rgr_top $(HANDOFF)/logs
	cp $(BUILD)/rgr_part/final/rgr_part.gds $(PART_VIEW_DIR)/rgr_part.lef $(BUILD)/rgr_part/final/rgr_part.v \
	  upf/rgr_part.upf $(HANDOFF)/rgr_part/
	cp $(TOP_RELEASE)/rgr_top.gds $(TOP_VIEW_DIR)/rgr_top.lef $(TOP_RELEASE)/rgr_top.v \
	  upf/rgr_top.upf $(HANDOFF)/rgr_top/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(PART_VIEW_DIR)/rgr_part_$$corner.lib $(PART_VIEW_DIR)/rgr_part_$$corner.spef $(HANDOFF)/rgr_part/; \
	  cp $(TOP_VIEW_DIR)/rgr_top_$$corner.lib $(HANDOFF)/rgr_top/; \
	  cp $(TOP_RELEASE)/rgr_top.spef $(HANDOFF)/rgr_top/rgr_top_$$corner.spef; \
	done
	$(MAKE) $(foreach mode,func shift,$(HANDOFF)/rgr_part/rgr_part.$(mode).sdc) \
	  $(foreach mode,func off shift,$(HANDOFF)/rgr_top/rgr_top.$(mode).sdc)
	cd $(HANDOFF) && sha256sum rgr_part/* rgr_top/* > MANIFEST.sha256

# Each mode's constraints as the timer resolves them, on the built tree
$(HANDOFF)/rgr_part/rgr_part.%.sdc: constraints/rgr_part.%.sdc
	LEFS="$(TECH_LEF) $(PART_CELL_LEFS)" LIBS="$(FLAT_LIBS_slow)" NETLIST=$(HANDOFF)/rgr_part/rgr_part.v \
	  TOP=rgr_part SDC=$< OUT=$@ $(HANDOFF_TIMER) scripts/handoff/write_sdc.tcl > $(HANDOFF)/logs/$(@F).log 2>&1 \
	  || { tail -5 $(HANDOFF)/logs/$(@F).log; exit 1; }

$(HANDOFF)/rgr_top/rgr_top.%.sdc: constraints/rgr_top.%.sdc constraints/rgr_top.common.sdc
	LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(HANDOFF)/rgr_part/rgr_part.lef" \
	  LIBS="$(FLAT_LIBS_slow) $(HANDOFF)/rgr_part/rgr_part_slow.lib" NETLIST=$(HANDOFF)/rgr_top/rgr_top.v \
	  TOP=rgr_top SDC=$< OUT=$@ $(HANDOFF_TIMER) scripts/handoff/write_sdc.tcl > $(HANDOFF)/logs/$(@F).log 2>&1 \
	  || { tail -5 $(HANDOFF)/logs/$(@F).log; exit 1; }

# READ BACK
# The abstract by the router's reader and each timing model by the timer, pins compared; the top's
# M7 bands in its abstract; the partition timed alone; the top timed with the partition's models
# beside flat timing of both netlists with their parasitics; the GDS in KLayout; the power intent
# on each netlist, with the top's isolation signals traced to the clamps.
lef_size = $(shell awk '/^ *SIZE/{print $$2, $$4; exit}' $(1))
corner_of = $(word 1,$(subst _, ,$(1)))
mode_of = $(word 2,$(subst _, ,$(1)))

handoff-readback:
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	$(MAKE) $(foreach level,rgr_part rgr_top,$(foreach corner,$(HANDOFF_CORNERS),$(READBACK)/view_$(level)_$(corner).txt)) \
	  $(foreach mode,func shift,$(foreach corner,slow fast,$(READBACK)/part_$(corner)_$(mode).txt)) \
	  $(foreach view,top flat,$(foreach mode,func off shift,$(foreach corner,slow fast,$(READBACK)/$(view)_$(corner)_$(mode).txt))) \
	  $(READBACK)/bands_rgr_top.txt $(READBACK)/upf_rgr_part.txt $(READBACK)/upf_rgr_top.txt
	$(PYTHON_EXE) scripts/handoff/gds_readback.py $(HANDOFF)/rgr_part/rgr_part.gds --top rgr_part \
	  --width $(word 1,$(call lef_size,$(HANDOFF)/rgr_part/rgr_part.lef)) \
	  --height $(word 2,$(call lef_size,$(HANDOFF)/rgr_part/rgr_part.lef)) \
	  --child fakeregfile_128x64=9 > $(READBACK)/gds_rgr_part.txt
	$(PYTHON_EXE) scripts/handoff/gds_readback.py $(HANDOFF)/rgr_top/rgr_top.gds --top rgr_top \
	  --width $(word 1,$(call lef_size,$(HANDOFF)/rgr_top/rgr_top.lef)) \
	  --height $(word 2,$(call lef_size,$(HANDOFF)/rgr_top/rgr_top.lef)) \
	  --child rgr_part=4 --child fakeram_256x128=32 --filled rgr_part > $(READBACK)/gds_rgr_top.txt
	(cd $(READBACK) && grep -H . *.txt) > $(HANDOFF)/readback.txt
	@cat $(HANDOFF)/readback.txt

# Abstract and timing model
$(READBACK)/view_rgr_part_%.txt:
	LEFS="$(TECH_LEF) $(HANDOFF)/rgr_part/rgr_part.lef" LIB=$(HANDOFF)/rgr_part/rgr_part_$*.lib CELL=rgr_part \
	  RESULT=$@ $(HANDOFF_TIMER) scripts/handoff/read_view.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); exit 1; }

$(READBACK)/view_rgr_top_%.txt:
	LEFS="$(TECH_LEF) $(HANDOFF)/rgr_top/rgr_top.lef" LIB=$(HANDOFF)/rgr_top/rgr_top_$*.lib CELL=rgr_top \
	  RESULT=$@ $(HANDOFF_TIMER) scripts/handoff/read_view.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); exit 1; }

# M7 of the top's abstract against the grid's band list
$(READBACK)/bands_rgr_top.txt:
	LEFS="$(TECH_LEF) $(ABSTRACT_rgr_top)" CELL=rgr_top BANDS=flow/rgr_top/bands.tcl RESULT=$@ \
	  $(HANDOFF_TIMER) scripts/handoff/read_bands.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); exit 1; }

# Power intent on each level's netlist. The top's clamps are the gates of rgr_clamp, and its
# isolation is traced under the functional mode's case analysis.
$(READBACK)/upf_rgr_part.txt:
	LEFS="$(TECH_LEF) $(PART_CELL_LEFS)" LIBS="$(FLAT_LIBS_slow)" NETLIST=$(HANDOFF)/rgr_part/rgr_part.v TOP=rgr_part \
	  UPF=$(HANDOFF)/rgr_part/rgr_part.upf RESULT=$@ $(HANDOFF_TIMER) scripts/handoff/read_upf.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -3 $(@:.txt=.log); exit 1; }

$(READBACK)/upf_rgr_top.txt:
	LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(HANDOFF)/rgr_part/rgr_part.lef" \
	  LIBS="$(FLAT_LIBS_slow) $(HANDOFF)/rgr_part/rgr_part_slow.lib" NETLIST=$(HANDOFF)/rgr_top/rgr_top.v TOP=rgr_top \
	  SDC=$(HANDOFF)/rgr_top/rgr_top.func.sdc CLAMPS='*u_clamp_*.g_bit*.u_and' \
	  UPF=$(UPF_rgr_top) RESULT=$@ $(HANDOFF_TIMER) scripts/handoff/read_upf.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -3 $(@:.txt=.log); exit 1; }

# The partition alone
$(READBACK)/part_%.txt:
	LEFS="$(TECH_LEF) $(PART_CELL_LEFS)" LIBS="$(FLAT_LIBS_$(call corner_of,$*))" \
	  NETLIST=$(HANDOFF)/rgr_part/rgr_part.v TOP=rgr_part SDC=$(HANDOFF)/rgr_part/rgr_part.$(call mode_of,$*).sdc \
	  SPEF=$(HANDOFF)/rgr_part/rgr_part_$(call corner_of,$*).spef RESULT=$@ \
	  $(HANDOFF_TIMER) scripts/handoff/level_timing.tcl > $(@:.txt=.log) 2>&1 || { tail -3 $(@:.txt=.log); exit 1; }

# The top with the partition's models, and both netlists flat
handoff_top_timing = VIEW=$(1) MODE=$(call mode_of,$(2)) SDC=$(HANDOFF)/rgr_top/rgr_top.$(call mode_of,$(2)).sdc \
	  LIBS="$(FLAT_LIBS_$(call corner_of,$(2)))" \
	  LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(if $(filter top,$(1)),$(HANDOFF)/rgr_part/rgr_part.lef)" \
	  LINK_FLAGS=$(TIMER_LINK_FLAGS) TOP_NETLIST=$(HANDOFF)/rgr_top/rgr_top.v \
	  TOP_SPEF=$(HANDOFF)/rgr_top/rgr_top_$(call corner_of,$(2)).spef PART_NETLIST=$(HANDOFF)/rgr_part/rgr_part.v \
	  PART_SPEF=$(HANDOFF)/rgr_part/rgr_part_$(call corner_of,$(2)).spef \
	  PART_LIB=$(HANDOFF)/rgr_part/rgr_part_$(call corner_of,$(2)).lib PARTS="u_part0 u_part1 u_part2 u_part3" \
	  PROPAGATED=1 RESULT=$(3) $(HANDOFF_TIMER) scripts/checks/flat_timing.tcl > $(3:.txt=.log) 2>&1 \
	  || { tail -3 $(3:.txt=.log); exit 1; }

$(READBACK)/top_%.txt:
	$(call handoff_top_timing,top,$*,$@)

$(READBACK)/flat_%.txt:
	$(call handoff_top_timing,flat,$*,$@)

# SELF-TEST
# The readers must fail on a model whose pins differ from the abstract, a GDS missing a block, an
# abstract that closes all of M7, a power intent naming an instance that is not there, and one
# whose isolation signal drives no clamp.
handoff-selftest:
	mkdir -p $(READBACK)/selftest
	sed 's/pin("drain")/pin("drain_renamed")/' $(HANDOFF)/rgr_part/rgr_part_slow.lib > $(READBACK)/selftest/bad.lib
	! LEFS="$(TECH_LEF) $(HANDOFF)/rgr_part/rgr_part.lef" LIB=$(READBACK)/selftest/bad.lib CELL=rgr_part \
	  RESULT=$(READBACK)/selftest/view.txt $(HANDOFF_TIMER) scripts/handoff/read_view.tcl > $(READBACK)/selftest/view.log 2>&1
	grep -q 'READBACK FAIL.*drain' $(READBACK)/selftest/view.log
	! $(PYTHON_EXE) scripts/handoff/gds_readback.py $(HANDOFF)/rgr_part/rgr_part.gds --top rgr_part --width 1 --height 1 \
	  --child rgr_part=4 --filled rgr_part > $(READBACK)/selftest/gds.log
	grep -q 'READBACK FAIL' $(READBACK)/selftest/gds.log
	! $(MAKE) --no-print-directory $(READBACK)/selftest/upf_rgr_top.txt READBACK=$(READBACK)/selftest \
	  UPF_rgr_top=tests/cases/handoff/bad_top.upf > $(READBACK)/selftest/upf.log 2>&1
	grep -q 'UPF FAIL.*not in the design: element u_part9 of PD_PART' $(READBACK)/selftest/upf.log
	! $(MAKE) --no-print-directory $(READBACK)/selftest/bands_rgr_top.txt READBACK=$(READBACK)/selftest \
	  ABSTRACT_rgr_top=tests/cases/handoff/closed_m7.lef > $(READBACK)/selftest/bands.log 2>&1
	grep -q 'READBACK FAIL: rgr_top M7: 0.000 of .* 0 of 27 reserved bands free' $(READBACK)/selftest/bands.log
	! $(MAKE) --no-print-directory $(READBACK)/selftest/upf_rgr_top.txt READBACK=$(READBACK)/selftest \
	  UPF_rgr_top=tests/cases/handoff/iso_en_top.upf > $(READBACK)/selftest/isolation.log 2>&1
	grep -q 'UPF FAIL.*isolation misses, the first: signal iso_en of ISO_PART is not in the netlist' \
	  $(READBACK)/selftest/isolation.log
	@echo "handoff self-test: every reader failed on its bad input"
