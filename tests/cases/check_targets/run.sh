#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# The final checks must fail, not pass or crash, when a database is missing.
output=$(python3 scripts/check_targets.py --final --tile-final "$scratch/none.odb" --top-db "$scratch/none.odb" 2>&1)
status=$?
if [ $status -eq 1 ] && grep -q "FAIL  tile database" <<< "$output" && grep -q "FAIL  top database" <<< "$output"; then
  echo "PASS  missing databases: $(grep -c '^FAIL' <<< "$output") items fail"
  passed=$((passed + 1))
else
  echo "FAIL  missing databases: exit $status"
  tail -n 5 <<< "$output"
  failed=$((failed + 1))
fi

# Both levels must fail the threshold voltage share when SLVT cells pass 35%.
if openroad -python -no_splash -exit tests/cases/check_targets/slvt_block.py "$scratch/slvt.odb" > "$scratch/slvt.log" 2>&1; then
  output=$(python3 scripts/check_targets.py --final --tile-final "$scratch/slvt.odb" --top-db "$scratch/slvt.odb" 2>&1)
  status=$?
  if [ $status -eq 1 ] && grep -q "FAIL  tile threshold voltages" <<< "$output" \
      && grep -q "FAIL  top threshold voltages" <<< "$output"; then
    echo "PASS  SLVT over 35%: $(grep 'FAIL  top threshold voltages' <<< "$output")"
    passed=$((passed + 1))
  else
    echo "FAIL  SLVT over 35%: exit $status"
    grep "threshold" <<< "$output"
    failed=$((failed + 1))
  fi
else
  echo "FAIL  SLVT over 35%: the test database could not be written"
  tail -n 5 "$scratch/slvt.log"
  failed=$((failed + 1))
fi

# The tile pitch must pass on a column snapped as the floorplan snaps it, and fail when one
# tile stands 0.3 um off that column's line.
for case in "0 PASS" "0.3 FAIL"; do
  read -r offset expected <<< "$case"
  if openroad -python -no_splash -exit tests/cases/check_targets/tile_pitch_block.py "$scratch/pitch.odb" "$offset" \
      > "$scratch/pitch.log" 2>&1; then
    output=$(python3 scripts/check_targets.py --final --tile-final "$scratch/pitch.odb" --top-db "$scratch/pitch.odb" 2>&1)
    if grep -q "^$expected  tile pitch at the top" <<< "$output"; then
      echo "PASS  tile $offset um off the pitch: $(grep 'tile pitch at the top' <<< "$output")"
      passed=$((passed + 1))
    else
      echo "FAIL  tile $offset um off the pitch: expected $expected"
      grep "tile pitch\|Error\|error" <<< "$output" | head -n 5
      failed=$((failed + 1))
    fi
  else
    echo "FAIL  tile $offset um off the pitch: the test database could not be written"
    tail -n 5 "$scratch/pitch.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
