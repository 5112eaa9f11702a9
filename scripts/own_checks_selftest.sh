#!/bin/bash
# Runs each own sign-off check on a good database and on copies with one fault each.
# Usage: [SELFTEST_WORK=<folder>] scripts/own_checks_selftest.sh <database after the clock tree stage>
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -ne 1 ]; then
  echo "usage: scripts/own_checks_selftest.sh <database after the clock tree stage>"
  exit 2
fi
work=$(realpath -m "${SELFTEST_WORK:-$root/build/selftest}")
# hand-off views of the final database, beside its results folder
views=$(realpath -ms "${SELFTEST_VIEWS:-$(dirname "$1")/../views}")
threads=4

# tools
missing=0
for tool in openroad yosys verilator iverilog vvp patch timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "SELFTEST FAIL: $tool not found"
    missing=1
  fi
done
[ -f "$1" ] || { echo "SELFTEST FAIL: no database $1"; missing=1; }
[ $missing -eq 0 ] || exit 1

# good copy
# The database keeps its file name, because check_targets takes the stage
# from it. Its SPEF comes along when there is one.
source_db=$(realpath "$1")
name=$(basename "$source_db")
rm -rf "$work"
mkdir -p "$work/good"
cp "$source_db" "$work/good/$name"
if [ -f "${source_db%.odb}.spef" ]; then
  cp "${source_db%.odb}.spef" "$work/good/"
fi
good=$work/good/$name

# The checks run from a scratch root that links to the project's folders,
# because regfile_report writes under build/oilfish_sce relative to the
# working folder and the flow's own build must stay untouched.
scratch=$work/root
mkdir -p "$scratch"
for entry in flow scripts constraints rtl tests design.json; do
  ln -s "$root/$entry" "$scratch/$entry"
done

# check runners: log in $2, exit status of the check
run_tcl() {
  local check=$1 database=$2 log=$3
  (cd "$scratch" && DB=$database timeout 900 openroad -threads $threads -no_init -no_splash -exit \
    scripts/$check.tcl) >"$log" 2>&1
}
run_scan() {
  local database=$1 log=$2
  SCAN_WORK=$(dirname "$log")/scan_shift SCAN_JOBS=$threads timeout 1200 \
    "$scratch/scripts/scan_shift.sh" "$database" >"$log" 2>&1
}
run_xcheck() {
  local project=$1 log=$2
  timeout 600 "$root/tests/xcheck/run.sh" "$project" >"$log" 2>&1
}
run_views() {
  local views=$1 log=$2
  VIEWS_WORK=$(dirname "$log")/check_views timeout 2400 "$root/scripts/check_views.sh" "$views" "$work/good" >"$log" 2>&1
}

# The last line that each check prints when it finishes, pass or fail
verdict_pattern() {
  case $1 in
    scan_shift) echo '^SCAN (PASS|FAIL)' ;;
    xcheck) echo '^XCHECK (PASS|FAIL)' ;;
    check_views) echo '^VIEWS (PASS|FAIL)' ;;
    *) echo '^(PASS(: .*)?|FAIL: [0-9]+ items)$' ;;
  esac
}

run_check() {
  local check=$1 input=$2 log=$3
  case $check in
    scan_shift) run_scan "$input" "$log" ;;
    xcheck) run_xcheck "$input" "$log" ;;
    check_views) run_views "$input" "$log" ;;
    *) run_tcl "$check" "$input" "$log" ;;
  esac
}

# good runs
broken=0
echo "good input $source_db"
for check in check_floorplan check_targets regfile_report scan_shift xcheck check_views; do
  log=$work/good/$check.log
  input=$good
  [ $check = xcheck ] && input=$scratch
  [ $check = check_views ] && input=$views
  start=$SECONDS
  run_check $check "$input" "$log"
  status=$?
  if ! grep -Eq "$(verdict_pattern $check)" "$log"; then
    printf 'good %-16s no verdict, exit %d, see %s\n' $check $status "$log"
    broken=1
    continue
  fi
  failed=$(grep -E '^FAIL' "$log" | grep -Ev '^FAIL: [0-9]+ items' | awk '{print $2 == "chain" ? $2 " " $3 : $2}' | awk '!seen[$0]++' | paste -sd, -)
  printf 'good %-16s %s, exit %d, %d s%s\n' $check "$(grep -E "$(verdict_pattern $check)" "$log" | tail -1)" \
    $status $((SECONDS - start)) "${failed:+, failing: $failed}"
done

# bad inputs
# One database per fault, made from the good copy. The line NAMED gives the
# text that the check's failing line must contain.
make_fault() {
  local fault=$1 folder=$work/$1
  [ -f "$folder/$name" ] && return 0
  mkdir -p "$folder"
  (cd "$scratch" && DB=$good OUT=$folder/$name FAULT=$fault timeout 600 \
    openroad -threads $threads -no_init -no_splash -exit scripts/selftest/break_db.tcl) >"$folder/break.log" 2>&1 &&
    [ -f "$folder/$name" ]
}

# The four-state fault is a copy of the RTL with the reset of m_axis_tlast taken out.
make_rtl_fault() {
  local folder=$work/$1
  mkdir -p "$folder/root"
  cp -r "$root/rtl" "$folder/root/rtl"
  ln -s "$root/design.json" "$folder/root/design.json"
  patch -s -p1 -d "$folder/root" <"$root/tests/own_checks/$1.patch" >"$folder/patch.log" 2>&1
}

# A views fault is a copy of the views with one change: the clock-to-output
# arc of m_axis_tvalid in the SS model scaled by 0.9, or an M1 obstruction
# over the abstract's keep-out.
make_view_fault() {
  local folder=$work/$1/views
  mkdir -p "$folder"
  for view in oilfish_sce.lef oilfish_sce_func.sdc oilfish_sce_ss.lib oilfish_sce_ss_min.lib oilfish_sce_ff.lib \
      oilfish_sce_ff_min.lib; do
    cp "$views/$view" "$folder/" || return 1
  done
  if [ "$1" = abstract_keepout ]; then
    awk '
      /^  OBS$/ { print; print "    LAYER M1 ;"; print "     RECT  170 110 175 115 ;"; added++; next }
      { print }
      END { exit added == 1 ? 0 : 1 }' "$views/oilfish_sce.lef" >"$folder/oilfish_sce.lef"
    return
  fi
  awk -v pin=m_axis_tvalid -v factor=0.9 '
    /^ *pin\("/ { inside = index($0, "pin(\"" pin "\")") > 0; table = 0 }
    inside && /^ *cell_(rise|fall)\(/ { table = 1 }
    inside && /^ *(rise|fall)_transition\(/ { table = 0 }
    inside && table && /^ *values\("/ {
      match($0, /"[^"]*"/)
      count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
      scaled_values = ""
      for (i = 1; i <= count; i++) {
        scaled_values = scaled_values (i > 1 ? "," : "") sprintf("%.5f", values[i] * factor)
      }
      $0 = substr($0, 1, RSTART) scaled_values substr($0, RSTART + RLENGTH - 1)
      table = 0
      scaled++
    }
    { print }
    END { exit scaled == 2 ? 0 : 1 }' "$views/oilfish_sce_ss.lib" >"$folder/oilfish_sce_ss.lib"
}

detected=0
cases=0
# run_case NAME CHECK FAULT ITEM FAIL_PATTERN GOOD_PATTERN [TEXT]
run_case() {
  local case_name=$1 check=$2 fault=$3 item=$4 fail_pattern=$5 good_pattern=$6 text=${7:-}
  local log=$work/$fault/$case_name.$check.log input result status
  cases=$((cases + 1))

  if [ $check = xcheck ]; then
    make_rtl_fault $fault
    status=$?
    input=$work/$fault/root
  elif [ $check = check_views ]; then
    make_view_fault $fault
    status=$?
    input=$work/$fault/views
  else
    make_fault $fault
    status=$?
    input=$work/$fault/$name
    text=$(sed -n 's/^NAMED //p' "$work/$fault/break.log" | tail -1)
  fi

  if [ $status -ne 0 ]; then
    result="NOT DETECTED: bad input not made, see $work/$fault"
  elif ! grep -Eq "$good_pattern" "$work/good/$check.log"; then
    result="NOT DETECTED: $item does not pass on the good input"
  else
    run_check $check "$input" "$log"
    status=$?
    if ! grep -Eq "$(verdict_pattern $check)" "$log"; then
      result="NOT DETECTED: no verdict, exit $status, see $log"
    elif [ $status -eq 0 ]; then
      result="NOT DETECTED: exit 0"
    elif ! grep -Eq "$fail_pattern" "$log"; then
      result="NOT DETECTED: exit $status but $item not failed"
    elif [ -n "$text" ] && ! grep -E "$fail_pattern" "$log" | grep -Fq "$text"; then
      result="NOT DETECTED: $item failed without naming '$text'"
    else
      result="detected, exit $status"
      detected=$((detected + 1))
    fi
  fi
  printf '%-18s %-16s %-48s %s\n' $case_name $check "$item${text:+ ($text)}" "$result"
}

echo
printf '%-18s %-16s %-48s %s\n' Case Check "Expected item" Result
run_case keepout_cell     check_floorplan keepout_cell     keepout_cells    '^FAIL +keepout_cells '    '^PASS +keepout_cells '
run_case keepout_macro    check_floorplan keepout_macro    srams            '^FAIL +srams '            '^PASS +srams '
run_case keepout_blockage check_floorplan keepout_blockage keepout_blockage '^FAIL +keepout_blockage ' '^PASS +keepout_blockage '
run_case pin_side         check_floorplan pin_side         pins             '^FAIL +pins '             '^PASS +pins '
run_case regfile_region   check_floorplan regfile_out      regfile_region   '^FAIL +regfile_region '   '^PASS +regfile_region '
run_case scan_open        check_floorplan scan_open        scan_chains      '^FAIL +scan_chains '      '^PASS +scan_chains '
run_case slvt_share       check_targets   slvt_share       slvt_share       '^FAIL +slvt_share '       '^PASS +slvt_share '
run_case clock_tree_cut   check_targets   clock_tree_cut   insertion_delay  '^FAIL +insertion_delay'   '^PASS +insertion_delay_core_clk '
run_case regfile_box      regfile_report  regfile_out      bounding_box     '^FAIL +bounding_box '     '^PASS +bounding_box '
run_case mac_far          regfile_report  mac_far          adjacency_gap    '^FAIL +adjacency_gap +u_mac1:' '^PASS +adjacency_gap +u_mac1:'
run_case mac_split        regfile_report  mac_split        adjacency_split  '^FAIL +adjacency_split +u_mac0:' '^PASS +adjacency_split +u_mac0:'
run_case clock_gate_load  check_targets   clock_gate_load  clock_group      '^FAIL +clock_group ' \
  '^PASS +clock_group +u_compute/u_regfile/g_entry\[0\]\.u_gate/u_icg '
run_case scan_trace       scan_shift      scan_open        "chain trace"    '^FAIL chain 3: open'      '^chain 3: [0-9]+ flops'
run_case scan_enable_low  scan_shift      scan_enable_low  "chain shift"    '^FAIL chain 5: [0-9]+ flops, walking one' '^PASS chain 5: '
run_case tlast_reset      xcheck          stream_out_tlast_reset m_axis_tlast '^unknown control output' '^XCHECK PASS' 'm_axis_tlast x'
run_case view_arc         check_views     view_arc_scaled  "ss m_axis_tvalid max" '^FAIL +ss +m_axis_tvalid +max ' '^PASS +ss +m_axis_tvalid +max '
run_case abstract_keepout check_views     abstract_keepout "abstract keep-out" '^ABSTRACT FAIL: OBS shape on M1 overlaps the keep-out' '^ABSTRACT PASS'

echo
if [ $broken -ne 0 ]; then
  echo "own checks selftest: FAIL, $detected of $cases cases detected, and a check gave no verdict on the good input"
  exit 1
fi
if [ $detected -ne $cases ]; then
  echo "own checks selftest: FAIL, $detected of $cases cases detected"
  exit 1
fi
echo "own checks selftest: PASS, $detected of $cases cases detected"
