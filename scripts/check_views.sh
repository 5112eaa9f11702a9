#!/bin/bash
# Compares the Liberty views at SS and FF with flat timing of the routed block,
# and holds the abstract to the keep-out.
# Usage: scripts/check_views.sh <views folder> <results folder with 6_final.odb and .spef>
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "VIEWS FAIL: $1"
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/check_views.sh <views folder> <results folder>"
views=$(realpath -ms "$1")
results=$(realpath -ms "$2")
work=$(realpath -ms "${VIEWS_WORK:-build/check_views}")

command -v openroad >/dev/null || fail "openroad not found"
command -v tclsh >/dev/null || fail "tclsh not found"
command -v timeout >/dev/null || fail "timeout not found"
for file in "$views/oilfish_sce.lef" "$views/oilfish_sce_func.sdc" "$views/oilfish_sce_ss.lib" \
    "$views/oilfish_sce_ff.lib" "$results/6_final.odb" "$results/6_final.spef"; do
  [ -f "$file" ] || fail "no $file"
done

# abstract against the keep-out
abstract=$(tclsh scripts/check_abstract.tcl "$views/oilfish_sce.lef")
abstract_status=$?
[ -n "$abstract" ] || fail "the abstract check printed nothing"

# one session a side and corner
run_side() {
  local side=$1 corner=$2
  SIDE=$side CORNER=$corner VIEWS=$views RESULTS=$results WORK=$work/$corner timeout 900 \
    openroad -threads 4 -no_init -no_splash -exit scripts/view_timing.tcl >"$work/$corner/$side.log" 2>&1
}

rm -rf "$work"
status=0
rows=()
for corner in ss ff; do
  mkdir -p "$work/$corner"
  if ! run_side flat $corner || ! grep -q '^flat figures: ' "$work/$corner/flat.log"; then
    grep -E '^(Error|\[ERROR)' "$work/$corner/flat.log"
    fail "flat timing at $corner did not finish, see $work/$corner/flat.log"
  fi
  run_side model $corner
  side_status=$?
  if ! grep -Eq "^(PASS|FAIL) $corner: " "$work/$corner/model.log"; then
    grep -E '^(Error|\[ERROR)' "$work/$corner/model.log"
    fail "model timing at $corner did not finish, exit $side_status, see $work/$corner/model.log"
  fi
  while read -r line; do
    rows+=("$line")
  done < <(grep -E "^(PASS|FAIL) +$corner " "$work/$corner/model.log")
  grep -q "^PASS $corner: " "$work/$corner/model.log" || status=1
done

# table
printf '%-4s %-6s %-14s %-6s %9s %9s %9s\n' "" corner item check "model ps" "flat ps" "diff ps"
printf '%s\n' "${rows[@]}"
for corner in ss ff; do
  grep -E "^(PASS|FAIL) $corner: " "$work/$corner/model.log"
done
echo "$abstract"
if [ $abstract_status -ne 0 ]; then
  echo "VIEWS FAIL: the abstract covers the keep-out or does not leave it out of its outline"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "VIEWS FAIL: a model arc differs from flat timing by more than the tolerance"
  exit 1
fi
echo "VIEWS PASS: the models at SS and FF agree with flat timing, and the abstract leaves the keep-out free"
