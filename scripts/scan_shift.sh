#!/bin/bash
# Scan shift simulation of every chain in a placed or routed database.
# Usage: scripts/scan_shift.sh [database.odb]
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/oilfish_sce/results
if [ $# -ge 1 ]; then
  db=$(realpath -ms "$1")
elif [ -f "$results/6_final.odb" ]; then
  db=$results/6_final.odb
else
  db=$results/3_4_place.odb
fi
cd "$root"
work=${SCAN_WORK:-build/scan_shift}
jobs=${SCAN_JOBS:-4}

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

[ -f "$db" ] || fail "no database $db"
rm -rf "$work"
mkdir -p "$work"
echo "scan shift of $db"

# netlist and traced chains
if ! DB=$db OUT=$work openroad -no_init -no_splash -exit scripts/scan_shift.tcl >"$work/trace.log" 2>&1; then
  grep -E '^(chain|FAIL|\[ERROR)' "$work/trace.log"
  fail "chains could not be traced"
fi
grep '^chain' "$work/trace.log"

# Cell models come from the kit's Liberty at run time. Yosys leaves out the
# clock gates, which get the project's model under each name in the netlist.
{
  while read -r lib; do
    echo "read_liberty -ignore_miss_func -ignore_miss_dir $lib"
  done <"$work/libs.txt"
  echo "write_verilog -noattr $work/cells.v"
} >"$work/cells.ys"
yosys -q -l "$work/cells.log" "$work/cells.ys" >/dev/null 2>&1 || fail "yosys could not read the cell views"
for cell in $(grep -oE '^ *ICG[A-Za-z0-9_]+' "$work/netlist.v" | sort -u); do
  cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  scan_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done >"$work/icg_cells.v"

# build
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
    -CFLAGS -O1 \
    tests/scan/scan_shift_tb.sv tests/scan/scan_icg.v "$work/icg_cells.v" "$work/cells.v" \
    rtl/macro_models/fakeram_256x64.sv rtl/macro_models/fakeram7_64x256.sv \
    "$work/netlist.v" >"$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  fail "verilator could not build the netlist"
fi

# shift
plusargs=()
while read -r chain flops inverted; do
  plusargs+=("+length$chain=$flops" "+invert$chain=$inverted")
done <"$work/chains.txt"
timeout 900 "$work/obj/scan_shift" "${plusargs[@]}" >"$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|SCAN)' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$work/sim.log"; then
  grep -q '^SCAN FAIL' "$work/sim.log" || fail "simulation did not finish"
  exit 1
fi
