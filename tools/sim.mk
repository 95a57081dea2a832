# Testbench runs of rgr_top_tb: poppy in four states for the project's own targets, Verilator
# as the sign-off runs it. A target fails unless every run's last BENCH line is BENCH PASS.

SIM := $(BUILD)/tb
BENCH_RUNS := workload latency local credits power reset_clk reset_reg reset_both regs offsets conflict random
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 0.8333
BENCH_THREADS ?= 4
BENCH_RTL = rtl/rgr_pkg.sv $(filter-out rtl/rgr_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard tb/models/*.sv))
BENCH_TB := tb/rgr_ref_model.sv tb/rgr_top_tb.sv tb/rgr_bench_checks.sv
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_TB) tests/cases/crc32_vectors.svh

# The RTL's concurrent assertions fire on the unknown state before the first reset edge, so they
# stay out of the bench runs (BENCH_ASSERT= keeps them).
BENCH_ASSERT ?= --no-assert
POPPY_BENCH = poppy sim --top rgr_top_tb --timescale 1ns/1ps --threads $(BENCH_THREADS) $(BENCH_ASSERT) \
              --seed $(BENCH_SEED)

# bench_verdict(LOG): pass only on a last BENCH line of BENCH PASS. Each run leaves its log, and a
# .pass file beside it when it passed.
bench_verdict = verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
        printf '%-44s %s\n' "$(1)" "$${verdict:-no verdict}"; \
        grep -E '^FIGURE' $(1) || true; \
        test "$$verdict" = "BENCH PASS"

.PHONY: bench bench-lanes2 bench-random-start bench-xcheck bench-verilator

# FOUR STATES, EVERY RUN
bench: $(foreach run,$(BENCH_RUNS),$(SIM)/rtl/$(run).pass)

$(SIM)/rtl/%.pass: $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@$(POPPY_BENCH) $(BENCH_RTL) $(BENCH_TB) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(@:.pass=.log) 2>&1 || true
	@$(call bench_verdict,$(@:.pass=.log))
	@touch $@

# TWO LANES
# The two-lane build runs every run, among them the local slot holding one bank of a lane that
# reads two groups (conflict).
bench-lanes2: $(foreach run,$(BENCH_RUNS),$(SIM)/lanes2/$(run).pass)

$(SIM)/lanes2/%.pass: $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@$(POPPY_BENCH) +define+RGR_LANES=2 $(BENCH_RTL) $(BENCH_TB) +test=$* +seed=$(BENCH_SEED) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(@:.pass=.log) 2>&1 || true
	@$(call bench_verdict,$(@:.pass=.log))
	@touch $@

# RANDOM START
# Every flop and memory of the design starts from random values, and the bench judges nothing
# before its first reset.
BENCH_START_SEEDS ?= 1 2 3
bench-random-start: $(foreach seed,$(BENCH_START_SEEDS),$(SIM)/start/reset_both-$(seed).pass)

$(SIM)/start/reset_both-%.pass: $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@$(POPPY_BENCH) --two-state=random:$* --two-state-module rgr_top $(BENCH_RTL) $(BENCH_TB) \
	  +test=reset_both +seed=$* +period_ns=$(BENCH_PERIOD_NS) > $(@:.pass=.log) 2>&1 || true
	@$(call bench_verdict,$(@:.pass=.log))
	@touch $@

# X CHECK
# Four states from time 0. The bench fails on any X or Z at a control output once the first reset
# has acted; the power run takes the partitions off and on twice more.
bench-xcheck: $(SIM)/xcheck/power.pass

$(SIM)/xcheck/power.pass: $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@$(POPPY_BENCH) $(BENCH_RTL) $(BENCH_TB) +test=power +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(@:.pass=.log) 2>&1 || true
	@$(call bench_verdict,$(@:.pass=.log))
	@touch $@

# VERILATOR
# The sign-off's build: two states, --binary --timing, every run with +period_ns last.
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --build-jobs $(THREADS) --top-module rgr_top_tb
VERILATOR_DEFINES ?=

$(SIM)/verilator/Vrgr_top_tb: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) $(VERILATOR_DEFINES) -Mdir $(@D) $(BENCH_RTL) $(BENCH_TB) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

bench-verilator: $(SIM)/verilator/Vrgr_top_tb
	@status=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  $< +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(SIM)/verilator/$$run.log 2>&1; \
	  ( $(call bench_verdict,$(SIM)/verilator/$$run.log) ) || status=1; \
	done; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$status
