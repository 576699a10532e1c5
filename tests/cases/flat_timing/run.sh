#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Placeholders stand in for every input but the one left out. The inputs are checked
# before any is read, so their content does not matter.
for file in tam_top.v tam_top.spef tam_tile.v tam_tile.spef tam_top.sdc; do
  : > "$scratch/$file"
done

failures=0

# Runs flat_timing.tcl with one input replaced, and expects it to stop on that input.
expect_missing() {
  local name=$1 variable=$2
  local absent=$scratch/absent/$name
  local log=$scratch/$name.log
  env CORNER=ss MODE=func SDC="$scratch/tam_top.sdc" \
    TOP_NETLIST="$scratch/tam_top.v" TOP_SPEF="$scratch/tam_top.spef" \
    TILE_NETLIST="$scratch/tam_tile.v" TILE_SPEF="$scratch/tam_tile.spef" \
    OUT_DIR="$scratch/out_$name" "$variable=$absent" \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "$name: exit 0, a failure was expected"
    failures=$((failures + 1))
  elif ! grep -q "missing $absent\$" "$log"; then
    echo "$name: exit $status, but the error does not name $absent alone:"
    tail -n 5 "$log"
    failures=$((failures + 1))
  elif [ -e "$scratch/out_$name/func/ss/summary.txt" ]; then
    echo "$name: a summary row was written"
    failures=$((failures + 1))
  else
    echo "$name: fails as expected (exit $status)"
  fi
}

expect_missing tile_spef TILE_SPEF
expect_missing top_spef TOP_SPEF
expect_missing tile_netlist TILE_NETLIST
expect_missing top_netlist TOP_NETLIST
expect_missing sdc SDC

[ $failures -eq 0 ]
