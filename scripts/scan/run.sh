#!/bin/bash
# scripts/scan/run.sh LEVEL OUT NETLIST... (the level's own netlist first)
set -uo pipefail
cd "$(dirname "$0")/../.."
level=$1
out=$2
shift 2
mkdir -p "$out"
rm -f "$out"/chains.txt "$out"/shift.log "$out"/summary.txt

fail() {
  echo "SCAN FAIL $level: $1" | tee -a "$out/summary.txt"
  exit 1
}

for netlist in "$@"; do
  [ -f "$netlist" ] || fail "netlist $netlist is missing"
done

# chains as the netlist connects them
SCAN_TOP=$level SCAN_NETLISTS="$*" SCAN_REPORT=$out/chains.txt \
  openroad -no_init -exit scripts/scan/chains.tcl > "$out/chains.log" 2>&1
status=$?
grep -E '^(chain|registers|FAULT)' "$out/chains.log" | tee "$out/summary.txt"
[ $status -eq 0 ] && [ -s "$out/chains.txt" ] || fail "chain trace failed, see $out/chains.log"

# cell models
CELLS_OUT=$out/cells.v yosys -q -l "$out/cells.log" -c scripts/scan/cells.tcl > /dev/null 2>&1 \
  || fail "cell models not written, see $out/cells.log"

# shift simulation
chains=$(wc -l < "$out/chains.txt")
defines=(-DDUT="$level" -DLEVEL="\"$level\"" -DCHAINS="$chains")
if grep -q '^ *input aclk;' "$1"; then
  defines+=(-DACLK)
fi
iverilog -g2012 "${defines[@]}" -o "$out/shift.vvp" -s shift_tb scripts/scan/shift_tb.sv \
  "$out/cells.v" scripts/scan/kit_cells.v rtl/macros/*.sv "$@" > "$out/compile.log" 2>&1 \
  || fail "iverilog failed, see $out/compile.log"
start=$SECONDS
timeout 1800 vvp -n "$out/shift.vvp" +chains="$out/chains.txt" > "$out/shift.log" 2>&1
status=$?
grep -E '^(chain|FAULT|SCAN)' "$out/shift.log" | tee -a "$out/summary.txt"
echo "simulation $((SECONDS - start)) s" >> "$out/summary.txt"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^FAULT' "$out/shift.log" && exit 1
grep -q "^SCAN PASS $level" "$out/shift.log" || fail "no verdict in $out/shift.log"
