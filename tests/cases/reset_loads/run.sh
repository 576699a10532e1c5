#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../../.."
cases=tests/cases/reset_loads
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# Each bad netlist is the good one with one fault: the reset pin also on a D pin, the first
# stage a scan flop, and a third flop on the reset.
cp "$cases/good.v" "$scratch/good.v"
sed 's/    .D(d),/    .D(rst_buffered),/' "$cases/good.v" > "$scratch/bad_data.v"
sed '0,/DFFASRHQNx1_ASAP7_75t_L \\u_reset_sync.stage1/s//SDFHx1_ASAP7_75t_L \\u_reset_sync.stage1/' \
  "$cases/good.v" > "$scratch/bad_scan.v"
sed 's/^endmodule$/  DFFASRHQNx1_ASAP7_75t_L \\u_hub.other$_DFF_PN0_  (.CLK(clk_core), .D(d), .QN(q2), .RESETN(rst_buffered), .SETN(one));\nendmodule/' \
  "$cases/good.v" > "$scratch/bad_third.v"

# The good netlist must pass, and each bad one must fail with its own line.
expect() {
  local file=$1 status_wanted=$2 line=$3 output status
  output=$(python3 scripts/reset_loads.py "$scratch/$file" 2>&1)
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
