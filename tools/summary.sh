#!/usr/bin/env bash
# Count the recorded verdicts
set -euo pipefail

results=${1:-build/results.txt}
if [ ! -s "$results" ]; then
  echo "summary: no results in $results"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=$(grep -c '^PASS ' "$results" || true)
failed=$(grep -c '^FAIL ' "$results" || true)
echo "==== results"
sed 's/^/  /' "$results"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
