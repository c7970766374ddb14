#!/bin/bash
# The command must fail, and report FAIL for every named check
log=$1
expected=$2
shift 3
"$@" > "$log" 2>&1
status=$?
missing=""
for check in $expected; do
  grep -q "^FAIL $check:" "$log" || missing="$missing $check"
done
grep -E "^FAIL " "$log"
if [ $status -eq 0 ] || [ -n "$missing" ]; then
  echo "expected failures missing:${missing:- none, but the command passed} (log $log)"
  exit 1
fi
echo "failed as expected: $expected"
