#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "hub_equiv: FAIL $*"
  exit 1
}

trap 'fail "unexpected error at line $LINENO"' ERR

usage() {
  echo "usage: $0 [-r new_rtl_dir] [-o work_dir] [revision]" >&2
  fail "bad arguments"
}

repo=$(realpath "$(dirname "${BASH_SOURCE[0]}")/..")
new_rtl=$repo/rtl
work=
while getopts r:o: option; do
  case $option in
    r) new_rtl=$(realpath -m "$OPTARG") ;;
    o) work=$(realpath -m "$OPTARG") ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[[ $# -le 1 ]] || usage
revision=${1:-cb6155d}
cd "$repo"

command -v yosys > /dev/null || fail "yosys not found"
git rev-parse -q --verify "$revision^{commit}" > /dev/null || fail "no revision $revision"
[[ -f $new_rtl/spine/hub.sv ]] || fail "no spine/hub.sv under $new_rtl"
temporary=
if [[ -z $work ]]; then
  work=$(mktemp -d /tmp/hub_equiv.XXXXXX)
  temporary=1
fi
mkdir -p "$work"
rm -rf "$work/old"
mkdir "$work/old"
git archive "$revision" rtl | tar -x -C "$work/old" || fail "could not extract rtl/ at $revision"
old_rtl=$work/old/rtl

# SOURCES
# Both sides read the old revision's latch model of the clock gate.
clock_gate=$old_rtl/common/clock_gate.sv

rtl_files() {
  echo "$1/common/tam_pkg.sv"
  for file in "$1"/common/*.sv "$1"/tile/*.sv "$1"/spine/*.sv; do
    case ${file##*/} in
      tam_pkg.sv | clock_gate.sv) ;;
      *) echo "$file" ;;
    esac
  done
}

# REGISTER NAMES
# The old schedule packs each state register over the 24 entries. These are split to
# bits and every bit is renamed after its register in the new entry, as are the fields.
{
  echo "cd hub"
  echo "splitnets w:u_schedule.state_q w:u_schedule.pass_count w:u_schedule.ending w:u_schedule.written"
  for entry in $(seq 0 23); do
    for field in tower_hot_q die_set_q mode_q weight_q share_q pattern_count_q; do
      echo "rename u_schedule.g_entry[$entry].$field u_schedule.g_entry[$entry].u_entry.$field"
    done
    for register in state_q:3 pass_count:4 ending:1 written:1; do
      name=${register%:*}
      width=${register#*:}
      for bit in $(seq 0 $((width - 1))); do
        new_name=u_schedule.g_entry[$entry].u_entry.$name
        [[ $width -eq 1 ]] || new_name+="[$bit]"
        echo "rename u_schedule.$name[$((entry * width + bit))] $new_name"
      done
    done
  done
  echo "cd .."
} > "$work/rename_old.ys"

printf '%s\n' "cd hub" \
  "splitnets w:u_schedule.g_entry*.u_entry.state_q w:u_schedule.g_entry*.u_entry.pass_count" \
  "cd .." > "$work/rename_new.ys"

# ELABORATION
# Each side is flattened in its own run, because both define the same modules. formalff
# turns each gated clock into an enable on clk, and the check after it matters because
# the SAT model ignores clock pins.
elaborate() {
  local side=$1 rtl=$2
  yosys -q -l "$work/elaborate_$side.log" -p "
    read_slang -D SYNTHESIS --top hub $clock_gate $(rtl_files "$rtl" | tr '\n' ' ')
    hierarchy -check -top hub
    proc
    flatten
    opt_clean
    formalff -declockgate
    opt_clean
    select -assert-none t:\$*latch*
    select -assert-none t:\$*dff* %x:+[CLK] w:* %i w:clk %d
    dffunmap
    script $work/rename_$side.ys
    rename hub hub_$side
    write_rtlil $work/hub_$side.il
  " > /dev/null 2>&1
}

elaborate old "$old_rtl" &
old_job=$!
elaborate new "$new_rtl" || fail "elaboration of $new_rtl, see $work/elaborate_new.log"
wait $old_job || fail "elaboration of $revision, see $work/elaborate_old.log"

# PROOF
# equiv_make joins the sides at every signal of the same name, registers included, and
# equiv_simple proves each join from the other joins one clock back. This is an induction
# over the matched registers, so it holds from any pair of equal states, reset included.
# Unknown values are read as 0 on both sides.
rm -f "$work/equiv_status.txt"
status=0
yosys -q -l "$work/equiv.log" -p "
  read_rtlil $work/hub_old.il
  read_rtlil $work/hub_new.il
  equiv_make hub_old hub_new equiv
  hierarchy -top equiv
  equiv_struct -fwd
  equiv_simple
  tee -o $work/equiv_status.txt equiv_status
  equiv_status -assert
" > /dev/null 2>&1 || status=$?

if [[ $status -ne 0 ]]; then
  [[ -s $work/equiv_status.txt ]] || fail "proof did not run, see $work/equiv.log"
  unproven=$(grep -o '[0-9]* are unproven' "$work/equiv_status.txt" | cut -d' ' -f1)
  first=$(grep -m1 -o 'Unproven \$equiv .*' "$work/equiv_status.txt" || true)
  fail "$unproven signal bits unproven ($first), see $work/equiv_status.txt"
fi

[[ -z $temporary ]] || rm -rf "$work"
echo "hub_equiv: PASS"
