# PATCHED BENCH
# eco-src applies eco/bench.patch with the RTL patch, and every target below runs the copy in
# $(ECO_SRC). A target fails unless the last BENCH line of each of its runs is the expected one.
ECO_BENCH := $(BUILD)/eco/bench
ECO_BENCH_TB = $(addprefix $(ECO_SRC)/,$(BENCH_TB))
ECO_BENCH_RTL = $(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,$(sort $(wildcard tb/models/*.sv)))
ECO_ALL_RUNS := $(shell python3 -c "import json; \
                  print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

# The ECO's top netlist and release 1.0.1's, each with the partition's final netlist
ECO_TOP_NETLIST ?= $(BUILD)/rgr_top/reset_eco/rgr_top.v
RELEASE_TOP_NETLIST ?= $(BUILD)/rgr_top/final/rgr_top.v
ECO_PART_NETLIST ?= $(BUILD)/rgr_part/final/rgr_part.v
ECO_GATE_FILES = $(CHECKS)/cells.v $(MACRO_MODELS) $(ECO_SRC)/rtl/rgr_pkg.sv $(ECO_PART_NETLIST)

# NEW CASES
# Runs that hold them, and each case as RUN.CASE with the check that must fire on the frozen
# design. rrst_n is untouched by the ECO, so its case passes there as well.
ECO_CASE_RUNS := reset_clk reset_reg reset_both credits power
ECO_CASES := reset_clk.ports reset_clk.register reset_reg.ports reset_both.ports credits.window_get \
             credits.window_overflow power.power_down_write
ECO_FROZEN_reset_clk.ports := transfer at edge 3 of rst_n, with the clk side in reset
ECO_FROZEN_reset_clk.register := reg_ack rose at rclk edge 3 of rst_n, with the clk side in reset
ECO_FROZEN_reset_reg.ports := pass
ECO_FROZEN_reset_both.ports := transfer at edge 3 of rst_n, with the clk side in reset
ECO_FROZEN_credits.window_get := started with 2 credits for 3 flits
ECO_FROZEN_credits.window_overflow := credit_overflow set by 63 credits given while ret_up was 1
ECO_FROZEN_power.power_down_write := reg_ack rose at rclk edge 3 of rst_n, with the clk side in reset

case_run = $(firstword $(subst ., ,$(1)))
case_name = $(word 2,$(subst ., ,$(1)))

# expect_verdict(LOG,EXPECTED,SECONDS): EXPECTED is pass, or the text of the BENCH FAIL line
expect_verdict = verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
        printf '%-60s %5s s  %s\n' "$(1)" "$(3)" "$${verdict:-no verdict}"; \
        if [ "$(2)" = pass ]; then test "$$verdict" = "BENCH PASS"; \
        else case "$$verdict" in "BENCH FAIL "*"$(2)"*) ;; \
          *) echo "  expected BENCH FAIL with: $(2)"; false ;; esac; fi

# need_netlist(FILE): fail unless the netlist is there
need_netlist = test -f $(1) || { echo "FAIL no netlist $(1)"; exit 1; }

.PHONY: eco-bench eco-bench-frozen-rtl eco-bench-netlist eco-bench-netlist-frozen eco-bench-verilator
.NOTPARALLEL: eco-bench eco-bench-frozen-rtl eco-bench-netlist eco-bench-netlist-frozen

# PATCHED RTL, EVERY RUN
eco-bench: $(foreach run,$(ECO_ALL_RUNS),$(ECO_BENCH)/rtl/$(run).pass)

$(ECO_BENCH)/rtl/%.pass: $(ECO_SRC)/.applied FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(POPPY_BENCH) $(ECO_BENCH_RTL) $(ECO_BENCH_TB) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(@:.pass=.log) 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); \
	$(call expect_verdict,$(@:.pass=.log),pass,$$seconds)
	@touch $@

# FROZEN RTL, EACH NEW CASE ALONE
eco-bench-frozen-rtl: $(foreach case,$(ECO_CASES),$(ECO_BENCH)/frozen-rtl/$(case).pass)

$(ECO_BENCH)/frozen-rtl/%.pass: $(ECO_SRC)/.applied FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(POPPY_BENCH) $(BENCH_RTL) $(ECO_BENCH_TB) +test=$(call case_run,$*) +case=$(call case_name,$*) \
	  +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(@:.pass=.log) 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); \
	$(call expect_verdict,$(@:.pass=.log),$(ECO_FROZEN_$*),$$seconds)
	@touch $@

# NETLISTS
# Only the new cases: the ECO's netlist runs each run's cases together and must pass, release
# 1.0.1's runs each case alone and must fail as the frozen RTL does.
eco-bench-netlist: $(foreach run,$(ECO_CASE_RUNS),$(ECO_BENCH)/netlist/$(run).pass)

$(ECO_BENCH)/netlist/%.pass: $(ECO_SRC)/.applied $(CHECKS)/cells.v FORCE
	@$(call need_netlist,$(ECO_TOP_NETLIST))
	@$(call need_netlist,$(ECO_PART_NETLIST))
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(POPPY_BENCH) -nospecify $(ECO_GATE_FILES) $(ECO_TOP_NETLIST) $(ECO_BENCH_TB) +test=$* +case=new \
	  +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(@:.pass=.log) 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); \
	$(call expect_verdict,$(@:.pass=.log),pass,$$seconds)
	@touch $@

eco-bench-netlist-frozen: $(foreach case,$(ECO_CASES),$(ECO_BENCH)/netlist-frozen/$(case).pass)

$(ECO_BENCH)/netlist-frozen/%.pass: $(ECO_SRC)/.applied $(CHECKS)/cells.v FORCE
	@$(call need_netlist,$(RELEASE_TOP_NETLIST))
	@$(call need_netlist,$(ECO_PART_NETLIST))
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(POPPY_BENCH) -nospecify $(ECO_GATE_FILES) $(RELEASE_TOP_NETLIST) $(ECO_BENCH_TB) +test=$(call case_run,$*) \
	  +case=$(call case_name,$*) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(@:.pass=.log) 2>&1 || true; \
	seconds=$$(( $$(date +%s) - start )); \
	$(call expect_verdict,$(@:.pass=.log),$(ECO_FROZEN_$*),$$seconds)
	@touch $@

# VERILATOR
# The sign-off's build of the patched bench on the patched RTL, every run.
ECO_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                --build-jobs $(BENCH_THREADS) --top-module rgr_top_tb

$(ECO_BENCH)/verilator/Vrgr_top_tb: $(ECO_SRC)/.applied
	@mkdir -p $(@D)
	$(ECO_VERILATOR) -Mdir $(@D) $(ECO_BENCH_RTL) $(addprefix $(ECO_SRC)/,tb/rgr_ref_model.sv tb/rgr_top_tb.sv) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

eco-bench-verilator: $(ECO_BENCH)/verilator/Vrgr_top_tb
	@status=0; \
	for run in $(ECO_ALL_RUNS); do \
	  start=$$(date +%s); \
	  $< +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH)/verilator/$$run.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  ( $(call expect_verdict,$(ECO_BENCH)/verilator/$$run.log,pass,$$seconds) ) || status=1; \
	done; \
	exit $$status
