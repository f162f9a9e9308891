#!/bin/bash
# scripts/fourstate/run.sh rtl|netlist OUT [FILE SED]; with FILE and SED the run takes a copy of FILE edited by SED
set -uo pipefail
cd "$(dirname "$0")/../.."
view=$1
out=$2
file=${3:-}
edit=${4:-}
mkdir -p "$out"
rm -f "$out/fourstate.log" "$out/summary.txt"

fail() {
  echo "FOURSTATE FAIL $view: $1" | tee -a "$out/summary.txt"
  exit 1
}

case $view in
  rtl)
    sources=()
    for pattern in $(jq -r '.files[]' designs/darter.json); do
      matched=$(ls $pattern 2>/dev/null) || fail "no file matches $pattern"
      sources+=($matched)
    done
    cells=()
    ;;
  netlist)
    sources=("${FOURSTATE_TOP:-build/darter/1_synth.v}" "${FOURSTATE_SLC:-build/slc/slc.v}" "${FOURSTATE_REC:-build/rec/rec.v}")
    CELLS_OUT=$out/cells.v yosys -q -l "$out/cells.log" -c scripts/scan/cells.tcl > /dev/null 2>&1 \
      || fail "cell models not written, see $out/cells.log"
    cells=("$out/cells.v")
    ;;
  *)
    fail "no view $view"
    ;;
esac
[ ${#sources[@]} -gt 0 ] || fail "no sources"
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "$source is missing"
done
echo "$view: ${sources[*]}" > "$out/summary.txt"

# a bad case replaces one source by an edited copy
if [ -n "$file" ]; then
  copy=$out/$(basename "$file")
  sed -f "$edit" "$file" > "$copy" || fail "$edit did not apply"
  cmp -s "$file" "$copy" && fail "$edit changed nothing in $file"
  replaced=0
  for i in "${!sources[@]}"; do
    if [ "${sources[$i]}" = "$file" ]; then
      sources[$i]=$copy
      replaced=1
    fi
  done
  [ $replaced = 1 ] || fail "$file is not a source"
fi

iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb scripts/fourstate/fourstate_tb.sv \
  "${cells[@]}" scripts/scan/kit_cells.v rtl/macros/*.sv "${sources[@]}" > "$out/compile.log" 2>&1 \
  || fail "iverilog failed, see $out/compile.log"
start=$SECONDS
timeout 1200 vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1
status=$?
grep -E '^(u_|err_irq|axi_|FAULT|FOURSTATE)' "$out/fourstate.log" | tee -a "$out/summary.txt"
echo "simulation $((SECONDS - start)) s" >> "$out/summary.txt"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^FAULT' "$out/fourstate.log" && exit 1
grep -q '^FOURSTATE PASS' "$out/fourstate.log" || fail "no verdict in $out/fourstate.log"
