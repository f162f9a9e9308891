#!/bin/bash
# scripts/flat/run.sh MODE CORNER OUT, with FLAT_DEV=1 on the placed copies and no parasitics,
# or with FLAT_NETLISTS naming a folder of darter.v, slc.v and rec.v, timed with no parasitics
set -uo pipefail
cd "$(dirname "$0")/../.."
mode=$1
corner=$2
out=$3
name=${mode}_$(echo "$corner" | tr A-Z a-z)
mkdir -p "$out"
rm -f "$out/$name.txt" "$out/$name".*paths.txt

if [ -n "${FLAT_NETLISTS:-}" ]; then
  for level in darter slc rec; do
    export FLAT_NETLIST_$level=$FLAT_NETLISTS/$level.v FLAT_SPEF_$level=
  done
elif [ "${FLAT_DEV:-0}" = 1 ]; then
  for level in darter slc rec; do
    export FLAT_NETLIST_$level=build/scan/dev/$level.v FLAT_SPEF_$level=
  done
else
  suffix=$(echo "$corner" | tr A-Z a-z)
  for level in darter slc rec; do
    export FLAT_NETLIST_$level=build/$level/$level.v FLAT_SPEF_$level=build/$level/${level}_$suffix.spef
  done
  # the top's parasitics per corner, where its final report is expected to keep them;
  # FLAT_TOP_SPEF can name another file, with {corner} standing for ss or ff
  top_spef=${FLAT_TOP_SPEF:-build/darter/darter_\{corner\}.spef}
  export FLAT_SPEF_darter=${top_spef//\{corner\}/$suffix}

  # nets across a partition pin, with the wire on both sides; FLAT_BOUNDARY can name another file
  boundary=${FLAT_BOUNDARY:-$out/boundary_$suffix.spef}
  if [ -z "${FLAT_BOUNDARY:-}" ]; then
    copies=
    for inst in u_slc0 u_slc1 u_slc2 u_slc3; do copies="$copies $inst=$FLAT_SPEF_slc"; done
    if ! python3 scripts/flat/stitch.py "$FLAT_SPEF_darter" $copies u_rec=$FLAT_SPEF_rec > "$boundary" 2> "$out/$name.stitch.log"; then
      echo "FAULT $mode $corner: the boundary nets were not stitched, see $out/$name.stitch.log"
      exit 1
    fi
  fi
  export FLAT_SPEF_boundary=$boundary
fi

FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SUMMARY=$out/$name.txt \
  timeout 1800 sta -no_init -no_splash -exit scripts/flat/flat.tcl > "$out/$name.log" 2>&1
status=$?
grep -E '^(FAULT|note:|func|shift)' "$out/$name.log"
if [ $status -ne 0 ]; then
  grep -q '^FAULT' "$out/$name.log" || echo "FAULT $mode $corner: sta stopped with status $status, see $out/$name.log"
  exit 1
fi
grep -q "^$mode $corner .* wns_ps" "$out/$name.txt" || { echo "FAULT $mode $corner: no slack in $out/$name.txt"; exit 1; }
