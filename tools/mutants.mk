# Survivors of the sign-off's mutant check, each a patch of rtl/ in tests/cases/mutants, named by
# level and survivor number. A killed mutant must fail its run in poppy while the same run passes
# on the original RTL. An equivalent one is proved against the original RTL by eqcheck. Survivors
# that are neither are listed as misses, which fail the target, and their proofs can still be
# tried one by one.

MUTANTS := $(BUILD)/mutants
MUTANT_CASES := tests/cases/mutants

# KILLED, WITH THEIR RUNS
# part-8 and part-109 fail the lane data clock gate check bound into every lane (tb/rgr_bench_checks.sv,
# part of BENCH_TB; the sign-off's bench leaves it out, since it must not reach inside the design).
MUTANT_KILLS := top-19 part-8 part-109
MUTANT_RUN_top-19 ?= latency
MUTANT_RUN_part-8 ?= workload
MUTANT_RUN_part-109 ?= workload

# PROVED EQUIVALENT
MUTANT_PROOFS := part-10 part-28 part-111

# PROVED EQUIVALENT UNDER THE BENCH'S REGISTER FILE RULES
# eqcheck found no relation between the registers of top-17 (INCONCLUSIVE: the mutant's words
# differ from the original's between the falling and the rising edge). SymbiYosys proves the
# miter in tests/cases/mutants by k-induction with Yices instead, and each of the two assumptions
# left out must make it fail.
MUTANT_SBY_PROOFS := top-17
MUTANT_SBY_MITER_top-17 := $(MUTANT_CASES)/rgr_sram_1r1w_fall_miter.sv
MUTANT_SBY_MODULE_top-17 := rgr_sram_1r1w
MUTANT_SBY_FILE_top-17 := rtl/rgr_sram_1r1w.sv
MUTANT_SBY_BAD_top-17 := RGR_MITER_NO_READ_RULE RGR_MITER_NO_PIN_RULE

# NEITHER
MUTANT_MISSES :=

MUTANT_POPPY = poppy sim --top rgr_top_tb --timescale 1ns/1ps --threads 1 --no-assert --seed $(BENCH_SEED)
# The tree is listed by the shell, since make would list it before the recipe copies it.
mutant_rtl = $(1)/rgr_pkg.sv $$(ls $(1)/*.sv | grep -v '/rgr_pkg.sv$$' | LC_ALL=C sort) \
             $(sort $(wildcard tb/models/*.sv))

# mutant_tree(NAME): a copy of rtl/ with the patch applied, or a failure
mutant_tree = rm -rf $(MUTANTS)/$(1) && mkdir -p $(MUTANTS)/$(1) && cp -r rtl $(MUTANTS)/$(1)/rtl && \
        { test -f $(MUTANT_CASES)/$(1).patch || { echo "FAIL $(1): no patch in $(MUTANT_CASES)"; exit 1; }; } && \
        { patch -p1 --batch --forward --no-backup-if-mismatch -d $(MUTANTS)/$(1) \
            < $(MUTANT_CASES)/$(1).patch > $(MUTANTS)/$(1)/patch.log 2>&1 \
          || { echo "FAIL $(1): patch does not apply"; cat $(MUTANTS)/$(1)/patch.log; exit 1; }; }

# last_verdict(LOG): the last BENCH line of a run, or nothing
last_verdict = $$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1 | cut -c1-10)

.PHONY: check-mutants check-mutant-kills check-mutant-proofs check-mutant-sby-proofs check-bench-breaks
check-mutants: check-bench-breaks check-mutant-kills check-mutant-proofs check-mutant-sby-proofs
	@for name in $(MUTANT_MISSES); do echo "MISS $$name: neither killed nor proved"; done
	@test -z "$(strip $(MUTANT_MISSES))"

# KILLING RUNS
check-mutant-kills: $(foreach name,$(MUTANT_KILLS),$(MUTANTS)/$(name).killed)

$(MUTANTS)/%.killed: FORCE
	@$(call mutant_tree,$*)
	@run=$(MUTANT_RUN_$*); \
	test -n "$$run" || { echo "FAIL $*: no run named"; exit 1; }; \
	$(MUTANT_POPPY) $(call mutant_rtl,$(MUTANTS)/$*/rtl) $(BENCH_TB) +test=$$run +seed=$(BENCH_SEED) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(MUTANTS)/$*/mutant.log 2>&1 || true; \
	$(MUTANT_POPPY) $(call mutant_rtl,rtl) $(BENCH_TB) +test=$$run +seed=$(BENCH_SEED) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(MUTANTS)/$*/original.log 2>&1 || true; \
	mutant=$(call last_verdict,$(MUTANTS)/$*/mutant.log); \
	original=$(call last_verdict,$(MUTANTS)/$*/original.log); \
	printf '%-10s %-16s mutant: %-12s original: %s\n' "$*" "test=$$run" "$${mutant:-no verdict}" \
	  "$${original:-no verdict}"; \
	grep -m1 '^BENCH FAIL' $(MUTANTS)/$*/mutant.log || true; \
	test "$$mutant" = "BENCH FAIL" -a "$$original" = "BENCH PASS"
	@touch $@

# BROKEN COPIES FOR THE BOUND CHECKS
# Each patch in tests/cases/bench breaks a rule that a check bound into the design judges. Its run
# must fail with that check's message, while the same run passes on the original RTL.
BENCH_BREAK_CASES := tests/cases/bench
BENCH_BREAKS := regfile-collision regfile-falling-pin
BENCH_BREAK_RUN := workload
BENCH_BREAK_MESSAGE_regfile-collision := read in the cycle in which it is written
BENCH_BREAK_MESSAGE_regfile-falling-pin := a pin moved between the falling and the rising edge

check-bench-breaks: $(foreach name,$(BENCH_BREAKS),$(MUTANTS)/break-$(name).caught)

$(MUTANTS)/break-%.caught: FORCE
	@rm -rf $(MUTANTS)/break-$* && mkdir -p $(MUTANTS)/break-$* && cp -r rtl $(MUTANTS)/break-$*/rtl
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(MUTANTS)/break-$* \
	  < $(BENCH_BREAK_CASES)/$*.patch > $(MUTANTS)/break-$*/patch.log 2>&1 \
	  || { echo "FAIL break-$*: patch does not apply"; cat $(MUTANTS)/break-$*/patch.log; exit 1; }
	@test -n "$(BENCH_BREAK_MESSAGE_$*)" || { echo "FAIL break-$*: no message named"; exit 1; }
	@$(MUTANT_POPPY) $(call mutant_rtl,$(MUTANTS)/break-$*/rtl) $(BENCH_TB) +test=$(BENCH_BREAK_RUN) \
	  +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(MUTANTS)/break-$*/broken.log 2>&1 || true; \
	$(MUTANT_POPPY) $(call mutant_rtl,rtl) $(BENCH_TB) +test=$(BENCH_BREAK_RUN) +seed=$(BENCH_SEED) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(MUTANTS)/break-$*/original.log 2>&1 || true; \
	broken=$(call last_verdict,$(MUTANTS)/break-$*/broken.log); \
	original=$(call last_verdict,$(MUTANTS)/break-$*/original.log); \
	printf '%-26s broken: %-12s original: %s\n' "break-$*" "$${broken:-no verdict}" "$${original:-no verdict}"; \
	grep -m1 '^BENCH FAIL' $(MUTANTS)/break-$*/broken.log || true; \
	test "$$broken" = "BENCH FAIL" -a "$$original" = "BENCH PASS" && \
	grep -q '^BENCH FAIL .*$(BENCH_BREAK_MESSAGE_$*)' $(MUTANTS)/break-$*/broken.log
	@touch $@

# PROOFS
# The original module is read as the reference and the mutant is synthesized. A macro model among
# the files is read as logic, and a harness from tests/cases/mutants sets what the rest of the
# partition gives the module and reads from it.
MUTANT_CELL_LIBS := $(filter-out %fakeregfile_128x64.lib,$(EQ_LIBS))
MUTANT_MODEL := tb/models/fakeregfile_128x64.sv
MUTANT_RESET_JOB := "mode: reset" "reset: {rst_n: 0}" "reset_cycles: 2" "golden_x: free"

# Register file read every cycle: its model's read data is x after a cycle without a read
MUTANT_TOP_part-10 := rgr_sram_1r1w
MUTANT_FILES_part-10 := rtl/rgr_sram_1r1w.sv
MUTANT_HARNESS_part-10 := $(MUTANT_MODEL)
MUTANT_JOB_part-10 := "mode: replace" "golden_x: dont_care"

# Credit counters fed only picks that their counts cover, with 1 to 32 flits
MUTANT_TOP_part-28 := rgr_credit_covered
MUTANT_FILES_part-28 := rtl/rgr_pkg.sv rtl/rgr_credit.sv
MUTANT_HARNESS_part-28 := $(MUTANT_CASES)/rgr_credit_covered.sv
MUTANT_JOB_part-28 := $(MUTANT_RESET_JOB)

# Pick unit whose source is read only beside pick_valid, as the descriptor queue reads it
MUTANT_TOP_part-111 := rgr_pick_seen
MUTANT_FILES_part-111 := rtl/rgr_pkg.sv rtl/rgr_icg.sv rtl/rgr_pick.sv
MUTANT_HARNESS_part-111 := $(MUTANT_CASES)/rgr_pick_seen.sv
MUTANT_JOB_part-111 := $(MUTANT_RESET_JOB) "constants: {scan_mode: 0}"

# Lane that gets one answer to each read and is read only beside line_valid
MUTANT_TOP_part-8 := rgr_lane_seen
MUTANT_FILES_part-8 := rtl/rgr_pkg.sv rtl/rgr_icg.sv rtl/rgr_lane.sv
MUTANT_HARNESS_part-8 := $(MUTANT_CASES)/rgr_lane_seen.sv
MUTANT_JOB_part-8 := "mode: reset" "reset: {rst_n: 0}" "reset_cycles: 3" "golden_x: free" \
                     "constants: {scan_mode: 0}"
MUTANT_TOP_part-109 := $(MUTANT_TOP_part-8)
MUTANT_FILES_part-109 := $(MUTANT_FILES_part-8)
MUTANT_HARNESS_part-109 := $(MUTANT_HARNESS_part-8)
MUTANT_JOB_part-109 := $(MUTANT_JOB_part-8)

# Register file written at the falling edge, with pins that move only at the rising one
MUTANT_TOP_top-17 := rgr_sram_1r1w_timed
MUTANT_FILES_top-17 := rtl/rgr_sram_1r1w.sv
MUTANT_HARNESS_top-17 := $(MUTANT_MODEL) $(MUTANT_CASES)/rgr_sram_1r1w_timed.sv
MUTANT_JOB_top-17 := "mode: replace" "golden_x: dont_care"

check-mutant-proofs: $(foreach name,$(MUTANT_PROOFS),$(MUTANTS)/$(name).proved)

# eqcheck refuses a path through a symbolic link and inputs in its own folder. Only exit 0 passes.
$(MUTANTS)/%.proved: FORCE
	@$(call mutant_tree,$*)
	@test -n "$(MUTANT_TOP_$*)" || { echo "FAIL $*: no module named for the proof"; exit 1; }
	@eq=$(abspath $(realpath $(BUILD)))/mutants/$*/eq; \
	mkdir -p $$eq/in; \
	gatesyn ref --top $(MUTANT_TOP_$*) $(addprefix --lib ,$(MUTANT_CELL_LIBS)) --findings $$eq/in/golden.found \
	  -o $$eq/in/golden.v $(MUTANT_FILES_$*) $(MUTANT_HARNESS_$*) > $$eq/golden.log 2>&1 \
	  || { echo "FAIL $*: reference not written"; tail -3 $$eq/golden.log; exit 1; }; \
	gatesyn --top $(MUTANT_TOP_$*) $(addprefix --lib ,$(MUTANT_CELL_LIBS)) --same-polarity --threads 4 \
	  --mem-max-bits 8192 --stages $$eq/in/stages -o $$eq/in/mutant.v \
	  $(addprefix $(MUTANTS)/$*/,$(MUTANT_FILES_$*)) $(MUTANT_HARNESS_$*) > $$eq/mutant.log 2>&1 \
	  || { echo "FAIL $*: mutant not synthesized"; tail -3 $$eq/mutant.log; exit 1; }; \
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: '$(MUTANT_TOP_$*)'"; \
	  echo "verilog_design2_top: '$(MUTANT_TOP_$*)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(MUTANT_CELL_LIBS)))]"; \
	  for line in $(MUTANT_JOB_$*); do echo "$$line"; done; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: 4"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; } > $$eq/job.yaml; \
	status=0; (cd $$eq && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	printf '%-10s %-20s %s\n' "$*" "$(MUTANT_TOP_$*)" \
	  "$$(grep -m1 -o 'Verdict: [A-Z-]* (exit [0-9])' $$eq/eqcheck.log || echo 'no verdict')"; \
	test $$status -eq 0
	@touch $@

# PROOFS BY SYMBIYOSYS
# The mutated module is renamed <module>_mutant beside the original and the register file's
# model, and the miter is proved; then each define named for the case must make it fail.
check-mutant-sby-proofs: $(foreach name,$(MUTANT_SBY_PROOFS),$(MUTANTS)/$(name).sby-proved)

# mutant_sby(NAME, DIR, DEFINE): an sby job in DIR for case NAME, with DEFINE set if given
mutant_sby = { echo "[options]"; echo "mode prove"; echo "multiclock on"; echo; \
        echo "[engines]"; echo "smtbmc yices"; echo; \
        echo "[script]"; \
        echo "read_slang $(if $(3),-D $(3)) --top $(basename $(notdir $(MUTANT_SBY_MITER_$(1)))) \
          $(notdir $(MUTANT_MODEL)) original.sv mutant.sv $(notdir $(MUTANT_SBY_MITER_$(1)))"; \
        echo "prep -top $(basename $(notdir $(MUTANT_SBY_MITER_$(1))))"; echo; \
        echo "[files]"; echo "$(abspath $(MUTANT_MODEL))"; echo "$(2)/original.sv"; \
        echo "$(2)/mutant.sv"; echo "$(abspath $(MUTANT_SBY_MITER_$(1)))"; } > $(2)/$(or $(3),proof).sby

$(MUTANTS)/%.sby-proved: FORCE
	@$(call mutant_tree,$*)
	@test -n "$(MUTANT_SBY_MITER_$*)" || { echo "FAIL $*: no miter named"; exit 1; }
	@dir=$(abspath $(MUTANTS))/$*/sby; rm -rf $$dir; mkdir -p $$dir; \
	cp $(MUTANT_SBY_FILE_$*) $$dir/original.sv; \
	sed 's/^module $(MUTANT_SBY_MODULE_$*) (/module $(MUTANT_SBY_MODULE_$*)_mutant (/' \
	  $(MUTANTS)/$*/$(MUTANT_SBY_FILE_$*) > $$dir/mutant.sv; \
	grep -q '^module $(MUTANT_SBY_MODULE_$*)_mutant (' $$dir/mutant.sv \
	  || { echo "FAIL $*: mutant module not renamed"; exit 1; }; \
	$(call mutant_sby,$*,$$dir,); \
	status=0; (cd $$dir && sby -f proof.sby > proof.log 2>&1) || status=$$?; \
	verdict=$$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $$dir/proof.log | tail -1); \
	printf '%-10s %-30s %s\n' "$*" "$(notdir $(MUTANT_SBY_MITER_$*))" "$${verdict:-no verdict}"; \
	test $$status -eq 0 -a "$$verdict" = "DONE (PASS, rc=0)" || exit 1; \
	for bad in $(MUTANT_SBY_BAD_$*); do \
	  $(call mutant_sby,$*,$$dir,$$bad); \
	  status=0; (cd $$dir && sby -f $$bad.sby > $$bad.log 2>&1) || status=$$?; \
	  verdict=$$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $$dir/$$bad.log | tail -1); \
	  printf '%-10s %-30s %s\n' "$*" "without: $$bad" "$${verdict:-no verdict}"; \
	  test "$$verdict" = "DONE (FAIL, rc=2)" || { echo "FAIL $*: the proof without $$bad did not fail"; exit 1; }; \
	done
	@touch $@
