#!/usr/bin/env python3
"""Print each sign-off run's verdict and its checks' results from its report.json, and each
equivalence run's verdict (--eq REPORT); fail unless all ran and passed."""
import json
import sys

failed = 0
args = sys.argv[1:]
signoff_reports = []
eq_reports = []
while args:
    arg = args.pop(0)
    if arg == "--eq":
        if not args:
            print("--eq needs a report")
            sys.exit(2)
        eq_reports.append(args.pop(0))
    else:
        signoff_reports.append(arg)
if not signoff_reports and not eq_reports:
    print("no report named")
    sys.exit(2)

for path in signoff_reports:
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"{path}: no report ({error})")
        failed += 1
        continue
    statuses = [check["status"] for check in report["checks"].values()]
    judged = [status for status in statuses if status != "n/a"]
    passed = judged.count("pass")
    bad = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
    print(f"{report['name']}: {report['verdict']}, {passed} of {len(judged)} checks judged passed"
          + (f", failed: {', '.join(bad)}" if bad else ""))
    if bad or report["verdict"] not in ("PASS", "PARTIAL", "OPEN") or not judged:
        failed += 1

for path in eq_reports:
    try:
        report = json.load(open(path))
        verdict = report["verdict"]
        exit_code = report["exit_code"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{path}: no equivalence verdict ({error})")
        failed += 1
        continue
    print(f"equivalence {path}: {verdict}")
    if verdict != "EQUIVALENT" or exit_code != 0:
        failed += 1
sys.exit(1 if failed else 0)
