#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../../.."
cases=tests/cases/reset_loads
passed=0
failed=0

# The good netlist must pass, and each bad one must fail with its own line.
expect() {
  local file=$1 status_wanted=$2 line=$3 output status
  output=$(python3 scripts/reset_loads.py "$cases/$file" 2>&1)
  status=$?
  if [ $status -eq "$status_wanted" ] && grep -q -- "$line" <<< "$output"; then
    echo "PASS  $file: $(head -n 1 <<< "$output")"
    passed=$((passed + 1))
  else
    echo "FAIL  $file: exit $status"
    echo "$output"
    failed=$((failed + 1))
  fi
}

expect good.v 0 "PASS  reset loads"
expect bad_data.v 1 "pin D"
expect bad_scan.v 1 "is a scan flop"
expect bad_third.v 1 "u_hub.other"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
