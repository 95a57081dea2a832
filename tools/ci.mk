# Continuous integration with signoff, the layout stages and eqcheck: the bench with its
# coverage and mutants at both levels, the flow at full size through detailed routing,
# early sign-off, the routed layouts against signoff/pending, the floorplan and scan
# targets, and equivalence of both levels' final netlists.

CI_OUT := $(BUILD)/signoff/ci
CI_THREADS ?= 4

.PHONY: ci ci-quick ci-full ci-bench ci-flow ci-early ci-layout ci-checks ci-equiv ci-part-lane ci-top-lane \
        ci-top-rest ci-early-part ci-early-top ci-layout-part ci-layout-top

# The landing check: the bench with its coverage and mutants on both levels, the flow at full
# size through detailed routing on both levels, early sign-off on each placed database, the
# routed layouts against signoff/pending, the floorplan and scan targets, and equivalence of
# each level's final netlist with its RTL. The partition's layout comes first, since the top's
# synthesis reads its views. Then three lanes run side by side: the bench, the partition's
# checks, and the top's layout with its checks. Within a lane each step is its own make call,
# so that a later one never starts on a half-built layout. The last lines are the verdicts
# read from the runs' reports.
ci:
	$(MAKE) $(SIGNOFF_MACRO_LIBS) part-final part-views
	$(MAKE) -j 3 ci-bench ci-part-lane ci-top-lane
	@python3 scripts/run_summary.py $(foreach r,top-function part-function part-early top-early \
	  part-layout top-layout,$(CI_OUT)/$(r)/report.json) --eq $(BUILD)/eq/rgr_part/report.json \
	  --eq $(BUILD)/eq/rgr_top/report.json

ci-part-lane:
	$(MAKE) ci-early-part
	$(MAKE) ci-layout-part
	$(MAKE) equiv-part

# The top's layout checks take most of the time, so the rest of its lane runs beside them.
ci-top-lane:
	$(MAKE) top-final
	$(MAKE) -j 2 ci-layout-top ci-top-rest

ci-top-rest:
	$(MAKE) ci-early-top
	$(MAKE) ci-checks
	$(MAKE) equiv-top

ci-full: ci

# The bench alone on both levels (about ten minutes)
ci-quick: ci-bench
	@python3 scripts/run_summary.py $(CI_OUT)/top-function/report.json $(CI_OUT)/part-function/report.json

ci-bench: $(SIGNOFF_MACRO_LIBS)
	signoff run signoff/rgr_top.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/top-function
	signoff run signoff/rgr_part.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/part-function

ci-flow: part-final part-views top-final

ci-early: ci-early-part ci-early-top

ci-early-part: $(SIGNOFF_MACRO_LIBS)
	signoff run signoff/rgr_part.toml --early $(BUILD)/rgr_part/place/rgr_part.def -j $(CI_THREADS) \
	  --out $(CI_OUT)/part-early

ci-early-top: $(SIGNOFF_MACRO_LIBS)
	signoff run signoff/rgr_top.toml --early $(BUILD)/rgr_top/place/rgr_top.def -j $(CI_THREADS) \
	  --out $(CI_OUT)/top-early

# Unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
# supplies, unrouted nets, router violations and negative slack fail unless pending lists them.
CI_LAYOUT_CHECKS := sdc,constrained,exceptions,placement,macros,grid,routing,corners,parasitics,slack

ci-layout: ci-layout-part ci-layout-top

ci-layout-part: $(SIGNOFF_MACRO_LIBS)
	signoff run signoff/rgr_part.toml --only $(CI_LAYOUT_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)/part-layout

ci-layout-top: $(SIGNOFF_MACRO_LIBS)
	signoff run signoff/rgr_top.toml --only $(CI_LAYOUT_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)/top-layout

ci-checks: checks-ci

ci-equiv: equiv-part equiv-top
