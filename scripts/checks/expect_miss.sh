#!/usr/bin/env bash
set -uo pipefail

# NAME LOG PATTERN... -- COMMAND...: the command must fail and its log hold every pattern.
name=$1
log=$2
shift 2
patterns=()
while [[ $# -gt 0 && $1 != -- ]]; do
  patterns+=("$1")
  shift
done
shift

"$@" > "$log" 2>&1
status=$?
if [[ $status -eq 0 ]]; then
  echo "FAIL selftest $name: the check passed its bad input (see $log)"
  exit 1
fi
for pattern in "${patterns[@]}"; do
  if ! grep -qE -- "$pattern" "$log"; then
    echo "FAIL selftest $name: exit $status without '$pattern' (see $log)"
    exit 1
  fi
done
echo "ok   selftest $name: exit $status with ${#patterns[@]} expected misses"
