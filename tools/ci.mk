# Continuous integration with signoff, the layout stages and eqcheck: the bench with its
# coverage and mutants at both levels, the flow at full size through detailed routing, early
# sign-off, the routed layouts against signoff/pending, the router's own end-of-route reports,
# the floorplan and scan targets, and equivalence of both levels' final netlists.

CI_OUT := $(BUILD)/signoff/ci
CI_THREADS ?= 4

.PHONY: ci ci-quick ci-full ci-bench ci-flow ci-early ci-layout ci-checks ci-equiv ci-part-lane ci-top-lane \
        ci-top-rest ci-early-part ci-early-top ci-layout-part ci-layout-top ci-route check-route \
        check-route-selftest

# The landing check: the bench with its coverage and mutants on both levels, the flow at full
# size through detailed routing on both levels, early sign-off on each placed database, the
# routed layouts against signoff/pending, the router's reports of every stage that routes, the
# floorplan and scan targets, and equivalence of both levels' final netlists with their RTL. The partition's layout comes first, since the
# top's synthesis reads its views. Then three lanes run side by side: the bench, the partition's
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

# The router's reports are judged before any check starts on the top. The top's layout checks
# take most of the time, so the rest of its lane runs beside them.
ci-top-lane:
	$(MAKE) top-final
	$(MAKE) ci-route
	$(MAKE) -j 2 ci-layout-top ci-top-rest

ci-top-rest:
	$(MAKE) ci-early-top
	$(MAKE) ci-checks
	$(MAKE) equiv-top

ci-full: ci

# The bench alone on both levels (about ten minutes).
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
# supplies and negative slack fail unless pending lists them. Router violations and unrouted
# nets are judged by ci-route, since the sign-off's routing check takes about two hours on the
# top. It stays in make signoff.
CI_LAYOUT_CHECKS := sdc,constrained,exceptions,placement,macros,grid,corners,parasitics,slack

ci-layout: ci-layout-part ci-layout-top

ci-layout-part: $(SIGNOFF_MACRO_LIBS)
	signoff run signoff/rgr_part.toml --only $(CI_LAYOUT_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)/part-layout

ci-layout-top: $(SIGNOFF_MACRO_LIBS)
	signoff run signoff/rgr_top.toml --only $(CI_LAYOUT_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)/top-layout

ci-checks: checks-ci

ci-equiv: equiv-part equiv-top

# ROUTER REPORTS
# The last detailed route of every stage that routes: LEVEL/STAGE:LOG. The top's eco stage
# routes only when the routed database could be extracted, and a stage without a route fails.
ROUTE_STAGES := rgr_part/route:route rgr_part/final:eco rgr_top/route:route rgr_top/eco:eco \
                rgr_top/final:hold
ROUTE_REPORTS := python3 tools/route_reports.py
route_stage = --stage $(1) $(BUILD)/$(1)/$(2).log $(BUILD)/$(1)/reports/drc.rpt $(BUILD)/$(1)/reports/route.txt

ci-route:
	$(MAKE) check-route-selftest
	$(MAKE) check-route

# The check never rebuilds a layout: run it after the layout targets.
check-route:
	$(ROUTE_REPORTS) $(foreach stage,$(ROUTE_STAGES),$(call route_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage)))))

# Each bad case must fail with its reason named, and the clean one must pass. The logs are
# excerpts of real routes and stand beside the check, the reports in tests/cases/route_report.
ROUTE_LOGS := tools/route_report
ROUTE_CASES := tests/cases/route_report
ROUTE_SELFTEST := $(BUILD)/checks/route_selftest
route_case = --stage $(1) $(ROUTE_LOGS)/$(2).log $(ROUTE_CASES)/$(3)/drc.rpt $(ROUTE_CASES)/$(4)/route.txt

check-route-selftest:
	rm -rf $(ROUTE_SELFTEST)
	mkdir -p $(ROUTE_SELFTEST)
	$(ROUTE_REPORTS) $(call route_case,clean,clean,clean,clean) > $(ROUTE_SELFTEST)/clean.log \
	  || { cat $(ROUTE_SELFTEST)/clean.log; exit 1; }
	@scripts/checks/expect_miss.sh route-violation $(ROUTE_SELFTEST)/violation.log \
	  'MISS violation: 1 router violation \(1 Short\)' 'markers that the router does not count' -- \
	  $(ROUTE_REPORTS) $(call route_case,violation,violation,violation,violation)
	@scripts/checks/expect_miss.sh route-unrouted $(ROUTE_SELFTEST)/unrouted.log \
	  'MISS unrouted: .*1 open \(unrouted or partly routed nets\)' -- \
	  $(ROUTE_REPORTS) $(call route_case,unrouted,unrouted,unrouted,unrouted)
	@scripts/checks/expect_miss.sh route-truncated $(ROUTE_SELFTEST)/truncated.log \
	  'FAIL truncated: .*drc.rpt: ends inside violation 1' -- \
	  $(ROUTE_REPORTS) $(call route_case,truncated,violation,truncated,truncated)
	@scripts/checks/expect_miss.sh route-cut-log $(ROUTE_SELFTEST)/cut.log \
	  'FAIL cut: .*cut.log:[0-9]+: a later detailed route has no end' -- \
	  $(ROUTE_REPORTS) $(call route_case,cut,cut,violation,violation)
	@scripts/checks/expect_miss.sh route-missing $(ROUTE_SELFTEST)/missing.log \
	  'FAIL missing: no report .*missing/drc.rpt' -- \
	  $(ROUTE_REPORTS) $(call route_case,missing,clean,missing,missing)
	@scripts/checks/expect_miss.sh route-unparsed $(ROUTE_SELFTEST)/unparsed.log \
	  "FAIL unparsed: .*unparsed/route.txt:2: cannot parse 'antenna violations 3'" -- \
	  $(ROUTE_REPORTS) $(call route_case,unparsed,clean,clean,unparsed)
	@echo "PASS check-route-selftest"
