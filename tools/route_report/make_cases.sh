#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
database=$root/build/rgr_part/route/rgr_part.odb
work=$root/build/checks/route_probe
cases=$root/tests/cases/route_report
test -f "$database" || { echo "no routed partition $database"; exit 1; }

# PROBE RUNS
for case in clean violation unrouted cut; do
  rm -rf "$work/$case"
  mkdir -p "$work/$case/reports"
  (cd "$work/$case" && CASE=$case DATABASE=$database \
    laypnr -exit -no_splash -threads 2 "$root/tools/route_report/probe.tcl" > full.log 2>&1)
done

# LOG EXCERPTS
# The cut log ends where a killed run's would: in the second pass, after the router names its
# report.
for case in clean violation unrouted; do
  sed -n '/^=== route$/,/^=== end /p' "$work/$case/full.log" | sed '1d;$d' > "$root/tools/route_report/$case.log"
done
awk '/^=== route$/ { on = 1; next } /^=== pass 2$/ { second = 1; next } on { print } second && /DRT-9982/ { exit }' \
  "$work/cut/full.log" > "$root/tools/route_report/cut.log"

# REPORTS
for case in clean violation unrouted; do
  mkdir -p "$cases/$case"
  cp "$work/$case/reports/drc.rpt" "$cases/$case/drc.rpt"
  echo "router violations $(sed -n 's/^=== end //p' "$work/$case/full.log")" > "$cases/$case/route.txt"
done
echo "nets routed again 1" >> "$cases/clean/route.txt"
mkdir -p "$cases/truncated"
head -2 "$cases/violation/drc.rpt" > "$cases/truncated/drc.rpt"
cp "$cases/violation/route.txt" "$cases/truncated/route.txt"
