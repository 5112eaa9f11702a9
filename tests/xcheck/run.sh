#!/bin/sh
# Four-state simulation of the top in Icarus Verilog after both resets.
# Usage: tests/xcheck/run.sh [project root]
set -u

root=$(cd "${1:-$(dirname "$0")/../..}" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
work="$root/build/xcheck"
mkdir -p "$work"

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -z "$files" ]; then
  echo "XCHECK FAIL: no RTL files in $root/design.json"
  exit 1
fi

cd "$root"
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
    rtl/macro_models/*.sv "$here/ICGx2_ASAP7_75t_L.v" $files "$here/xcheck_tb.sv" >"$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "XCHECK FAIL: iverilog could not build the design"
  exit 1
fi

vvp -n "$work/xcheck.vvp" >"$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/sim.log"; then
  grep -q '^XCHECK FAIL' "$work/sim.log" || echo "XCHECK FAIL: simulation did not finish"
  exit 1
fi
exit 0
