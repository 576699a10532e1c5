#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../../.."
cases=tests/cases/ir_maps
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Each case stops at its inputs, so the databases need only exist.
touch "$scratch/tile.odb" "$scratch/top.odb"
printf 'instance\tcell\ttotal_w\n_20058_\tINVx1_ASAP7_75t_R\t1.2314e-08\n' > "$scratch/short_header.tsv"
passed=0
failed=0

# Runs ir_maps.py, which must stop with exit 2 and the given message.
expect_error() {
  local name=$1 message=$2
  shift 2
  local output status
  output=$(python3 scripts/ir_maps.py --tile-db "$scratch/tile.odb" --top-db "$scratch/top.odb" \
    --out "$scratch/out" "$@" 2>&1)
  status=$?
  if [ $status -eq 2 ] && grep -qF -- "$message" <<< "$output"; then
    echo "PASS  $name: $(tail -n 1 <<< "$output")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, expected 2 and \"$message\""
    tail -n 5 <<< "$output"
    failed=$((failed + 1))
  fi
}

expect_error "unparsed line" "bad_power.tsv:4: unparsed line" \
  --tile-power $cases/bad_power.tsv --top-power $cases/good_power.tsv
expect_error "missing report" "missing input: $scratch/none.tsv" \
  --tile-power $cases/good_power.tsv --top-power "$scratch/none.tsv"
expect_error "wrong header" "short_header.tsv:1: header is not" \
  --tile-power $cases/good_power.tsv --top-power "$scratch/short_header.tsv"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
