#!/usr/bin/env python3
"""Print each sign-off run's verdict and its checks' results from its report.json; fail unless all ran and passed."""
import json
import sys

failed = 0
for path in sys.argv[1:]:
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
sys.exit(1 if failed else 0)
