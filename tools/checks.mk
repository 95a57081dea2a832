# Checks outside sign-off (scripts/checks), run with openroad's Python, laypnr as the
# timer, poppy as the simulator and plain Python. Each target fails on a miss or a missing input.

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEF := $(KIT)/lef
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PART_CELL_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeregfile_128x64.lef
TOP_CELL_LEFS := $(PART_CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef
PART_LEF := $(BUILD)/rgr_part/views/rgr_part.lef
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv

ODB_PYTHON := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) -python
# laypnr keeps the hierarchy that read_spef -path needs only with link_design -hier.
TIMER := laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS)
TIMER_LINK_FLAGS := -hier
SIMULATOR := poppy sim -nospecify --threads $(CHECK_THREADS)

# TOP RELEASE
# The top's release database, a stage folder of build/rgr_top. The checks, the top's views and the
# hand-off take the top from here.
TOP_RELEASE ?= $(BUILD)/rgr_top/final
TOP_RELEASE_STAGE = $(notdir $(TOP_RELEASE))

# The latest database of a level, else the placed one. The top's release database comes before
# the others. A failed stage can leave its DEF behind while make deletes its database, so the
# release's DEF is taken only beside its database. The checks never rebuild a layout: run them
# after the layout targets. The netlist to judge is the checked database's own, else synthesis's.
latest_def = $(firstword $(wildcard $(foreach stage,final route cts place,$(BUILD)/$(1)/$(stage)/$(1).def)))
release_def = $(if $(wildcard $(TOP_RELEASE)/rgr_top.odb),$(wildcard $(TOP_RELEASE)/rgr_top.def))
PART_CHECK_DEF ?= $(or $(call latest_def,rgr_part),$(BUILD)/rgr_part/place/rgr_part.def)
TOP_CHECK_DEF ?= $(or $(release_def),$(call latest_def,rgr_top),$(BUILD)/rgr_top/place/rgr_top.def)
PART_CHECK_NETLIST ?= $(if $(call latest_def,rgr_part),$(CHECKS)/part/db.v,$(BUILD)/rgr_part/synth/rgr_part.v)
TOP_CHECK_NETLIST ?= $(if $(wildcard $(TOP_CHECK_DEF)),$(CHECKS)/top/db.v,$(BUILD)/rgr_top/synth/rgr_top.v)
# The stitch step's list of chain members, written at placement
PART_STITCH ?= $(wildcard $(BUILD)/rgr_part/place/scan_chains.txt)
TOP_STITCH ?= $(wildcard $(BUILD)/rgr_top/place/scan_chains.txt)

# need(WHAT,FILE): fail unless FILE is given and exists
need = test -n "$(2)" -a -f "$(2)" || { echo "FAIL $(1): $(if $(2),$(2) is missing,no input)"; exit 1; }
# shown(COMMAND,LOG): run COMMAND into LOG, show the checks' own lines, keep its status
shown = { status=0; $(1) > $(2) 2>&1 || status=$$?; \
        grep -E '^(ok|MISS|FAIL|PASS|SHIFT|POWER|ERROR|FATAL|     )' $(2) | head -60 || true; \
        test $$status -eq 0; }

.PHONY: check-floorplan-part check-floorplan-top check-clamps check-slvt check-scan check-scan-part \
        check-scan-top check-power-sim check-flat-timing check-selftest check-bumps check-lanes checks checks-ci

checks: check-floorplan-part check-floorplan-top check-clamps check-slvt check-scan check-power-sim \
        check-flat-timing check-bumps check-lanes

# The share that CI runs on the layouts it builds: floorplans, bump list, lane count, and
# the scan chains shifted through the final netlists
checks-ci: check-selftest check-floorplan-part check-floorplan-top check-scan check-bumps check-lanes

# LANE COUNT
# The partition elaborates at two and four lanes, and stops at three on its unsupported-count module.
LANES_ICG_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
check-lanes:
	mkdir -p $(CHECKS)/lanes
	@for lanes in 2 3 4; do \
	  log=$(CHECKS)/lanes/lanes$$lanes.log; \
	  status=0; \
	  yosys -p "read_liberty -lib $(LANES_ICG_LIB); read_slang -D RGR_LANES=$$lanes --top rgr_part \
	    $(PART_RTL_FILES) tb/models/fakeregfile_128x64.sv" > $$log 2>&1 || status=$$?; \
	  if [ $$lanes = 3 ]; then \
	    if [ $$status -ne 0 ] && grep -q "unknown module 'rgr_part_lanes_must_be_2_or_4'" $$log; then \
	      echo "ok   LANES=3 stops at elaboration"; \
	    else echo "MISS LANES=3 elaborated or failed otherwise, see $$log"; exit 1; fi; \
	  elif [ $$status -eq 0 ]; then echo "ok   LANES=$$lanes elaborates"; \
	  else echo "MISS LANES=$$lanes does not elaborate, see $$log"; exit 1; fi; \
	done
	@echo "PASS lanes"

# BUMPS
# The top's sign-off settings, which both releases' configurations include, must list the feed
# points that the power grid stage wrote. The reset ECO leaves the grid as it is.
TOP_SIGNOFF_SETTINGS := signoff/rgr_top.settings.toml

check-bumps: $(BUILD)/rgr_top/pdn/rgr_top.odb
	python3 scripts/bump_sources.py $(BUILD)/rgr_top/pdn/bumps.txt $(TOP_SIGNOFF_SETTINGS) --check

.PHONY: bump-sources
bump-sources: $(BUILD)/rgr_top/pdn/rgr_top.odb
	python3 scripts/bump_sources.py $(BUILD)/rgr_top/pdn/bumps.txt $(TOP_SIGNOFF_SETTINGS)

# DATABASE NETLISTS
$(CHECKS)/part/db.v: $(PART_CHECK_DEF)
	@$(call need,rgr_part database,$(PART_CHECK_DEF))
	mkdir -p $(@D)
	DEF=$< LEFS="$(TECH_LEF) $(PART_CELL_LEFS)" NETLIST=$@ $(TIMER) scripts/checks/db_netlist.tcl > $(@D)/db.log 2>&1

# The DEF's path is kept beside the netlist, so that a TOP_RELEASE set back to an older database
# writes the netlist again.
$(CHECKS)/top/db_def.txt: FORCE
	mkdir -p $(@D)
	echo $(TOP_CHECK_DEF) | cmp -s - $@ || echo $(TOP_CHECK_DEF) > $@

$(CHECKS)/top/db.v: $(TOP_CHECK_DEF) $(CHECKS)/top/db_def.txt
	@$(call need,rgr_top database,$(TOP_CHECK_DEF))
	@$(call need,partition abstract,$(PART_LEF))
	mkdir -p $(@D)
	DEF=$< LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(PART_LEF)" NETLIST=$@ $(TIMER) scripts/checks/db_netlist.tcl > $(@D)/db.log 2>&1

# Chain table of the partition, which the top's chains pass through
$(CHECKS)/part/chains.json: $(PART_CHECK_NETLIST) scripts/checks/chains.py
	@$(call need,rgr_part netlist,$(PART_CHECK_NETLIST))
	mkdir -p $(@D)
	python3 scripts/checks/chains.py --netlist $< --top rgr_part $(addprefix --lef ,$(PART_CELL_LEFS)) \
	  --json $@ --plusargs $(CHECKS)/part/chains.args > $(CHECKS)/part/chains.log || true
	@test -f $@ || { echo "FAIL no chain table of rgr_part"; exit 1; }

# FLOORPLAN AND SCAN TARGETS
# The floorplan and the chains are both judged before either fails the target.
check-floorplan-part: $(CHECKS)/part/db.v
	@failed=0; \
	$(call shown,$(ODB_PYTHON) scripts/checks/floorplan.py --level part --def $(PART_CHECK_DEF) \
	  $(addprefix --lef ,$(TECH_LEF) $(PART_CELL_LEFS)) \
	  $(addprefix --settings ,$(wildcard flow/rgr_part/*.tcl flow/common/*.tcl)),$(CHECKS)/part/floorplan.log) \
	  || failed=1; \
	python3 scripts/checks/chains.py --netlist $< --top rgr_part $(addprefix --lef ,$(PART_CELL_LEFS)) \
	  $(addprefix --stitch ,$(PART_STITCH)) || failed=1; \
	exit $$failed

check-floorplan-top: $(CHECKS)/top/db.v $(CHECKS)/part/chains.json
	@failed=0; \
	$(call shown,$(ODB_PYTHON) scripts/checks/floorplan.py --level top --def $(TOP_CHECK_DEF) \
	  $(addprefix --lef ,$(TECH_LEF) $(TOP_CELL_LEFS) $(PART_LEF)) \
	  $(addprefix --settings ,$(wildcard flow/rgr_top/*.tcl flow/common/*.tcl)),$(CHECKS)/top/floorplan.log) \
	  || failed=1; \
	python3 scripts/checks/chains.py --netlist $< --top rgr_top $(addprefix --lef ,$(TOP_CELL_LEFS)) \
	  --box rgr_part --box-ports rtl/rgr_part.sv --box-chains $(CHECKS)/part/chains.json \
	  $(addprefix --stitch ,$(TOP_STITCH)) || failed=1; \
	exit $$failed

# CLAMPS AND SLVT SHARE
check-clamps: $(TOP_CHECK_NETLIST)
	@$(call need,rgr_top netlist,$(TOP_CHECK_NETLIST))
	python3 scripts/checks/clamps.py --netlist $(TOP_CHECK_NETLIST) --part-ports rtl/rgr_part.sv \
	  $(addprefix --lef ,$(TOP_CELL_LEFS))

check-slvt: $(PART_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@$(call need,rgr_part netlist,$(PART_CHECK_NETLIST))
	@$(call need,rgr_top netlist,$(TOP_CHECK_NETLIST))
	python3 scripts/checks/slvt.py --level rgr_part=$(PART_CHECK_NETLIST) --level rgr_top=$(TOP_CHECK_NETLIST)

# SCAN SHIFT
$(CHECKS)/cells.v: scripts/checks/cell_models.py
	mkdir -p $(@D)
	python3 scripts/checks/cell_models.py --kit $(KIT)/verilog/stdcell $@

check-scan: check-scan-part check-scan-top

check-scan-part: $(PART_CHECK_NETLIST) $(CHECKS)/cells.v
	@$(call need,rgr_part netlist,$(PART_CHECK_NETLIST))
	mkdir -p $(CHECKS)/part
	python3 scripts/checks/chains.py --netlist $(PART_CHECK_NETLIST) --top rgr_part \
	  $(addprefix --lef ,$(PART_CELL_LEFS)) --plusargs $(CHECKS)/part/shift.args
	@$(call shown,$(SIMULATOR) --top rgr_scan_tb $(CHECKS)/cells.v $(MACRO_MODELS) rtl/rgr_pkg.sv \
	  $(PART_CHECK_NETLIST) tb/checks/rgr_scan_tb.sv $$(cat $(CHECKS)/part/shift.args),$(CHECKS)/part/shift.log)
	@grep -q '^SHIFT PASS' $(CHECKS)/part/shift.log

check-scan-top: $(TOP_CHECK_NETLIST) $(CHECKS)/part/chains.json $(CHECKS)/cells.v
	@$(call need,rgr_top netlist,$(TOP_CHECK_NETLIST))
	mkdir -p $(CHECKS)/top
	python3 scripts/checks/chains.py --netlist $(TOP_CHECK_NETLIST) --top rgr_top \
	  $(addprefix --lef ,$(TOP_CELL_LEFS)) --box rgr_part --box-ports rtl/rgr_part.sv \
	  --box-chains $(CHECKS)/part/chains.json --plusargs $(CHECKS)/top/shift.args
	@$(call shown,$(SIMULATOR) --top rgr_scan_tb +define+RGR_SCAN_TOP $(CHECKS)/cells.v $(MACRO_MODELS) \
	  rtl/rgr_pkg.sv $(PART_CHECK_NETLIST) $(TOP_CHECK_NETLIST) tb/checks/rgr_scan_tb.sv \
	  $$(cat $(CHECKS)/top/shift.args),$(CHECKS)/top/shift.log)
	@grep -q '^SHIFT PASS' $(CHECKS)/top/shift.log

# POWER-OFF SIMULATION
# POWER_SIM_VIEW is rtl or netlist. The RTL's own assertions are left out, since some fire on
# the unknown state before the first reset, which this bench does not judge.
POWER_SIM_VIEW ?= netlist
POWER_DIR := $(CHECKS)/power
POWER_BENCH := tb/checks/rgr_bank_probe.sv tb/checks/rgr_power_tb.sv
POWER_FILES_rtl = $(RTL_FILES) tb/models/AND2x2_ASAP7_75t_R.sv tb/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS)
POWER_FILES_netlist = $(CHECKS)/cells.v $(MACRO_MODELS) rtl/rgr_pkg.sv $(PART_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
POWER_RAIL := $(POWER_DIR)/$(POWER_SIM_VIEW)/rgr_rail.svh

# RAIL LISTS
# What the bench makes unknown in a partition while its rail is off. Input pins are never
# listed, because the simulator merges a port with the net outside it.
# Netlist: every wire and output of the partition, every cell whose model has a timing-check
# notifier (flops and clock gates), and every word and the read port of each register file.
# An instance of a cell without a model stops the rule.
$(POWER_DIR)/netlist/rgr_rail.svh: $(CHECKS)/cells.v $(PART_CHECK_NETLIST)
	@$(call need,rgr_part netlist,$(PART_CHECK_NETLIST))
	mkdir -p $(@D)
	awk 'FNR == NR { if ($$1 == "module") { cell = $$2; sub(/[;(].*/, "", cell); known[cell] = 1 } else if (/notifier/) state[cell] = 1; next } \
	  $$1 == "wire" || $$1 == "output" { sub(/;$$/, "", $$NF); print "`RAIL_NET(" $$NF ")"; nets++; next } \
	  NF < 3 || $$3 !~ /^\(/ || $$1 == "module" { next } \
	  $$1 in state { print "`RAIL_FLOP(" $$2 " )"; flops++; next } \
	  $$1 == "fakeregfile_128x64" { for (row = 0; row < 128; row++) print "`RAIL_NET(" $$2 " .mem[" row "])"; \
	    print "`RAIL_NET(" $$2 " .rdata_out)"; memories++; next } \
	  !($$1 in known) { print "FAIL rail list: no model of " $$1 " " $$2 > "/dev/stderr"; failed = 1 } \
	  END { printf "rail list: %d nets, %d flops and clock gates, %d register files\n", nets, flops, memories \
	    > "/dev/stderr"; exit failed || !nets || !flops || !memories }' \
	  $(CHECKS)/cells.v $(PART_CHECK_NETLIST) > $@.tmp
	mv $@.tmp $@

# RTL: every signal in a dump of u_part0 whose dump code is not shared with an input pin of
# rgr_part, but for parameters and the bench's own module. Memories and other arrays are
# listed word by word.
$(POWER_DIR)/rtl/rgr_rail.svh: $(POWER_FILES_rtl) $(POWER_BENCH)
	mkdir -p $(@D)
	$(SIMULATOR) --no-assert --top rgr_power_tb +define+RGR_RAIL_DUMP $(POWER_FILES_rtl) $(POWER_BENCH) \
	  +rail_dump=$(@D)/part.vcd +vcd_arrays > $(@D)/dump.log 2>&1
	awk 'FNR == NR { sub(/\/\/.*/, ""); if ($$1 == "input") { sub(/,$$/, "", $$NF); input[$$NF] = 1 }; next } \
	  $$1 == "$$scope" { scope[++depth] = $$3; if ($$3 == "u_part0" && !base) base = depth; next } \
	  $$1 == "$$upscope" { depth--; next } \
	  $$1 == "$$var" && base && $$2 != "parameter" { path = ""; for (i = base + 1; i <= depth; i++) path = path scope[i] "."; \
	    if (path ~ /^u_rail_loss\./) next; code[++n] = $$4; name[n] = path $$5; \
	    if (depth == base && ($$5 in input)) { pin[$$4] = 1; pins++ }; next } \
	  $$1 == "$$enddefinitions" { exit } \
	  END { for (i = 1; i <= n; i++) if (!(code[i] in pin)) { print "`RAIL_NET(" name[i] ")"; nets++ } \
	    printf "rail list: %d signals, %d input pins left out\n", nets, pins > "/dev/stderr"; exit !nets || !pins }' \
	  rtl/rgr_part.sv $(@D)/part.vcd > $@.tmp
	mv $@.tmp $@

check-power-sim: $(if $(filter netlist,$(POWER_SIM_VIEW)),$(CHECKS)/cells.v $(PART_CHECK_NETLIST) $(TOP_CHECK_NETLIST)) \
                 $(POWER_RAIL)
	mkdir -p $(POWER_DIR)
	@$(call shown,$(SIMULATOR) --no-assert --top rgr_power_tb +define+RGR_RAIL +incdir+$(dir $(POWER_RAIL)) \
	  $(POWER_FILES_$(POWER_SIM_VIEW)) $(POWER_BENCH),$(POWER_DIR)/$(POWER_SIM_VIEW).log)
	@grep -q '^POWER PASS' $(POWER_DIR)/$(POWER_SIM_VIEW).log

# FLAT TIMING
# Each level's extracted parasitics where its checked database is the final one or the top's
# release one, else estimates from the checked database.
FLAT_CORNERS := slow fast
FLAT_MODES := func off shift
# In off mode the partitions' rail is down, so their own paths do not run, and only the top with
# the partitions' views is judged. The flat run is still made and shown. The off mode's clamp
# constants reach the partitions' credit inputs through the top's credit gates, and laypnr then
# times several inputs of the credit counters' OR gates as one signal switching together
# (set_joint_inputs), about 12 ps a gate (tools/README.rst, Flat timing).
FLAT_MODEL_MODES := off
FLAT := $(CHECKS)/flat
PART_SPEF ?= $(wildcard $(BUILD)/rgr_part/final/rgr_part.spef)
TOP_SPEF ?= $(wildcard $(filter $(TOP_RELEASE)/% $(BUILD)/rgr_top/final/%,$(dir $(TOP_CHECK_DEF))rgr_top.spef))
PROPAGATED := $(if $(filter-out place,$(notdir $(patsubst %/,%,$(dir $(TOP_CHECK_DEF))))),1,0)
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib,$(KIT)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib
FLAT_LIBS_slow := $(call corner_libs,SS)
FLAT_LIBS_fast := $(call corner_libs,FF)

$(FLAT)/part.spef: $(CHECKS)/part/db.v
	mkdir -p $(@D)
	$(if $(PART_SPEF),cp $(PART_SPEF) $@,DEF=$(PART_CHECK_DEF) LEFS="$(TECH_LEF) $(PART_CELL_LEFS)" \
	  LIBS="$(FLAT_LIBS_slow)" SPEF=$@ $(TIMER) scripts/checks/estimate_spef.tcl > $(FLAT)/part_spef.log 2>&1)

$(FLAT)/top.spef: $(CHECKS)/top/db.v
	mkdir -p $(@D)
	$(if $(TOP_SPEF),cp $(TOP_SPEF) $@,DEF=$(TOP_CHECK_DEF) LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(PART_LEF)" \
	  LIBS="$(FLAT_LIBS_slow)" SPEF=$@ $(TIMER) scripts/checks/estimate_spef.tcl > $(FLAT)/top_spef.log 2>&1)

# flat_run(CORNER,MODE,VIEW)
define flat_run
	@VIEW=$(3) MODE=$(2) SDC=constraints/rgr_top.$(2).sdc LIBS="$(FLAT_LIBS_$(1))" \
	  LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(if $(filter top,$(3)),$(PART_LEF))" LINK_FLAGS=$(TIMER_LINK_FLAGS) \
	  TOP_NETLIST=$(CHECKS)/top/db.v TOP_SPEF=$(FLAT)/top.spef PART_NETLIST=$(CHECKS)/part/db.v \
	  PART_SPEF=$(FLAT)/part.spef \
	  PART_LIB=$(BUILD)/rgr_part/views/rgr_part_$(1).lib PARTS="u_part0 u_part1 u_part2 u_part3" \
	  PROPAGATED=$(PROPAGATED) RESULT=$(FLAT)/$(1)_$(2)_$(3).txt \
	  $(TIMER) scripts/checks/flat_timing.tcl > $(FLAT)/$(1)_$(2)_$(3).log 2>&1 || rm -f $(FLAT)/$(1)_$(2)_$(3).txt

endef

check-flat-timing:
	rm -rf $(FLAT)
	$(MAKE) --no-print-directory $(FLAT)/part.spef $(FLAT)/top.spef
	python3 scripts/checks/spef_lines.py $(FLAT)/part.spef $(FLAT)/top.spef
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_run,$(corner),$(mode),flat)\
	  $(if $(wildcard $(BUILD)/rgr_part/views/rgr_part_$(corner).lib),$(call flat_run,$(corner),$(mode),top))))
	python3 scripts/checks/flat_summary.py --results $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --judge-top $(FLAT_MODEL_MODES)

# SELF-TEST
# Every check runs on its bad input from tests/cases/checks and must fail with the misses named.
SELFTEST := $(CHECKS)/selftest
CASES := tests/cases/checks
EXPECT := scripts/checks/expect_miss.sh
TINY_LEFS = LEFS="$(TECH_LEF) $(TOP_CELL_LEFS)"

check-selftest: $(CHECKS)/cells.v
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	python3 $(CASES)/tiny_level.py part $(SELFTEST)/part.v
	python3 $(CASES)/tiny_level.py part $(SELFTEST)/part_loose.v --loose-flop
	python3 $(CASES)/tiny_level.py part $(SELFTEST)/part_dead.v --dead-shift
	python3 $(CASES)/tiny_level.py top $(SELFTEST)/top.v
	python3 $(CASES)/tiny_level.py top $(SELFTEST)/top_mixed.v --mixed-clocks
	python3 $(CASES)/tiny_level.py top $(SELFTEST)/top_free.v --free-request
	@$(EXPECT) clamps $(SELFTEST)/clamps.log 'MISS u_part0.v reaches port v' 'MISS u_part0.q\[1\] reaches' -- \
	  python3 scripts/checks/clamps.py --netlist $(CASES)/clamps_bad.v --part-ports $(CASES)/clamps_part.v \
	  $(addprefix --lef ,$(TOP_CELL_LEFS))
	@$(EXPECT) slvt $(SELFTEST)/slvt.log 'rgr_part: 2 SLVT of 4 cells, 50.0% MISS' -- \
	  python3 scripts/checks/slvt.py --level rgr_part=$(CASES)/slvt_bad.v
	@$(EXPECT) chains-loose $(SELFTEST)/chains_loose.log 'u_loose.q_reg .* is on no chain' -- \
	  python3 scripts/checks/chains.py --netlist $(SELFTEST)/part_loose.v --top rgr_part $(addprefix --lef ,$(TOP_CELL_LEFS))
	python3 scripts/checks/chains.py --netlist $(SELFTEST)/part.v --top rgr_part $(addprefix --lef ,$(TOP_CELL_LEFS)) \
	  --json $(SELFTEST)/part.json --plusargs $(SELFTEST)/part.args > $(SELFTEST)/chains_part.log
	@$(EXPECT) chains-clocks $(SELFTEST)/chains_clocks.log 'chain 40 mixes clocks clk rclk' -- \
	  python3 scripts/checks/chains.py --netlist $(SELFTEST)/top_mixed.v --top rgr_top \
	  $(addprefix --lef ,$(TOP_CELL_LEFS)) --box rgr_part --box-ports $(SELFTEST)/part.v --box-chains $(SELFTEST)/part.json
	python3 scripts/checks/chains.py --netlist $(SELFTEST)/top_free.v --top rgr_top $(addprefix --lef ,$(TOP_CELL_LEFS)) \
	  --box rgr_part --box-ports $(SELFTEST)/part.v --box-chains $(SELFTEST)/part.json \
	  --plusargs $(SELFTEST)/top.args > $(SELFTEST)/chains_top.log
	@$(EXPECT) shift-dead $(SELFTEST)/shift_dead.log 'SHIFT FAIL' -- \
	  $(SIMULATOR) --top rgr_scan_tb $(CHECKS)/cells.v $(MACRO_MODELS) rtl/rgr_pkg.sv $(SELFTEST)/part_dead.v \
	  tb/checks/rgr_scan_tb.sv $$(cat $(SELFTEST)/part.args)
	@$(EXPECT) shift-request $(SELFTEST)/shift_request.log 'pwr_off_req left 0' -- \
	  $(SIMULATOR) --top rgr_scan_tb +define+RGR_SCAN_TOP $(CHECKS)/cells.v $(MACRO_MODELS) rtl/rgr_pkg.sv \
	  $(SELFTEST)/part.v $(SELFTEST)/top_free.v tb/checks/rgr_scan_tb.sv $$(cat $(SELFTEST)/top.args)
	LEVEL=part NETLIST=$(SELFTEST)/part_loose.v DEF=$(SELFTEST)/part_bad.def LEF=$(SELFTEST)/part.lef \
	  FAULTS="utilization orientation pins layers channel" \
	  $(TIMER) $(CASES)/tiny_layout.tcl > $(SELFTEST)/layout_part.log 2>&1
	LEVEL=top NETLIST=$(SELFTEST)/top_mixed.v DEF=$(SELFTEST)/top_bad.def PART_LEF=$(SELFTEST)/part.lef \
	  FAULTS="orientation pins tracks channel" $(TIMER) $(CASES)/tiny_layout.tcl > $(SELFTEST)/layout_top.log 2>&1
	@$(EXPECT) floorplan-part $(SELFTEST)/floorplan_part.log 'MISS utilization' 'MISS channel of 16.00 um' \
	  'MISS pins on the north edge: req_ready' 'MISS lane 0' 'MISS facing pairs' 'MISS signal routing up to M6' -- \
	  $(ODB_PYTHON) scripts/checks/floorplan.py --level part --def $(SELFTEST)/part_bad.def \
	  $(addprefix --lef ,$(TECH_LEF) $(TOP_CELL_LEFS))
	@$(EXPECT) floorplan-top $(SELFTEST)/floorplan_top.log 'MISS channel of 18.00 um' 'MISS link pins in partition order' \
	  'MISS facing pairs' 'MISS M7 tracks' 'MISS no routed net' -- \
	  $(ODB_PYTHON) scripts/checks/floorplan.py --level top --def $(SELFTEST)/top_bad.def \
	  $(addprefix --lef ,$(TECH_LEF) $(TOP_CELL_LEFS) $(SELFTEST)/part.lef)
	DEF=$(SELFTEST)/part_bad.def LEFS="$(TECH_LEF) $(TOP_CELL_LEFS)" NETLIST=$(SELFTEST)/part_db.v \
	  $(TIMER) scripts/checks/db_netlist.tcl > $(SELFTEST)/db_part.log 2>&1
	DEF=$(SELFTEST)/top_bad.def LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(SELFTEST)/part.lef" NETLIST=$(SELFTEST)/top_db.v \
	  $(TIMER) scripts/checks/db_netlist.tcl > $(SELFTEST)/db_top.log 2>&1
	@$(EXPECT) chains-database $(SELFTEST)/chains_database.log 'u_loose.q_reg .* is on no chain' -- \
	  python3 scripts/checks/chains.py --netlist $(SELFTEST)/part_db.v --top rgr_part $(addprefix --lef ,$(TOP_CELL_LEFS))
	DEF=$(SELFTEST)/part_bad.def LEFS="$(TECH_LEF) $(TOP_CELL_LEFS)" LIBS="$(FLAT_LIBS_slow)" \
	  SPEF=$(SELFTEST)/part.spef $(TIMER) scripts/checks/estimate_spef.tcl > $(SELFTEST)/spef_part.log 2>&1
	DEF=$(SELFTEST)/top_bad.def LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(SELFTEST)/part.lef" LIBS="$(FLAT_LIBS_slow)" \
	  SPEF=$(SELFTEST)/top.spef $(TIMER) scripts/checks/estimate_spef.tcl > $(SELFTEST)/spef_top.log 2>&1
	VIEW=flat MODE=func SDC=$(CASES)/tiny.sdc LIBS="$(FLAT_LIBS_slow)" LEFS="$(TECH_LEF) $(TOP_CELL_LEFS)" \
	  LINK_FLAGS=$(TIMER_LINK_FLAGS) TOP_NETLIST=$(SELFTEST)/top_db.v TOP_SPEF=$(SELFTEST)/top.spef \
	  PART_NETLIST=$(SELFTEST)/part_db.v PART_SPEF=$(SELFTEST)/part.spef PARTS="u_part0 u_part1 u_part2 u_part3" \
	  PROPAGATED=0 RESULT=$(SELFTEST)/slow_func_flat.txt $(TIMER) scripts/checks/flat_timing.tcl \
	  > $(SELFTEST)/flat.log 2>&1
	@$(EXPECT) flat-timing $(SELFTEST)/flat_summary.log 'MISS func slow: flat setup slack' -- \
	  python3 scripts/checks/flat_summary.py --results $(SELFTEST) --modes func --corners slow
	mkdir -p $(SELFTEST)/model
	echo "flat off setup 5.0 0.0 hold 1.0 0.0" > $(SELFTEST)/model/slow_off_flat.txt
	echo "top off setup -2.0 -2.0 hold 1.0 0.0" > $(SELFTEST)/model/slow_off_top.txt
	@$(EXPECT) flat-timing-model $(SELFTEST)/flat_model.log 'MISS off slow: top setup slack -2.0' -- \
	  python3 scripts/checks/flat_summary.py --results $(SELFTEST)/model --modes off --corners slow --judge-top off
	sed '30a\ this line is no SPEF' $(SELFTEST)/part.spef > $(SELFTEST)/part_bad.spef
	@$(EXPECT) spef-lines $(SELFTEST)/spef_lines.log "part_bad.spef:31: cannot parse 'this line is no SPEF'" -- \
	  python3 scripts/checks/spef_lines.py $(SELFTEST)/part_bad.spef
	python3 $(CASES)/tie_pin.py rtl/rgr_top.sv $(SELFTEST)/rgr_top.sv u_clamp_ret_valid open "1'b1"
	@$(EXPECT) power-open-clamp $(SELFTEST)/power.log 'unknown block output while the partitions are off' \
	  'POWER FAIL' -- $(SIMULATOR) --no-assert --top rgr_power_tb \
	  $(subst rtl/rgr_top.sv,$(SELFTEST)/rgr_top.sv,$(POWER_FILES_rtl)) $(POWER_BENCH)
	python3 $(CASES)/bank_leak.py rtl/rgr_top.sv $(SELFTEST)/rgr_top_leak.sv
	@$(EXPECT) power-bank-leak $(SELFTEST)/power_leak.log 'unknown input while the partitions are off' \
	  'POWER FAIL' -- $(SIMULATOR) --no-assert --top rgr_power_tb \
	  $(subst rtl/rgr_top.sv,$(SELFTEST)/rgr_top_leak.sv,$(POWER_FILES_rtl)) $(POWER_BENCH)
	python3 $(CASES)/tie_pin.py rtl/rgr_top.sv $(SELFTEST)/rgr_top_float.sv u_clamp_req_ready open "1'bz"
	@$(EXPECT) power-float $(SELFTEST)/power_float.log 'unknown control output after reset: req_ready x' \
	  'POWER FAIL' -- $(SIMULATOR) --no-assert --top rgr_power_tb \
	  $(subst rtl/rgr_top.sv,$(SELFTEST)/rgr_top_float.sv,$(POWER_FILES_rtl)) $(POWER_BENCH)
	@echo "PASS check-selftest"
