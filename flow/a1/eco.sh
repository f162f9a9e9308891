#!/bin/bash
# flow/a1/eco.sh LEVEL, run where build/ is the A1 folder, with A1_BASE and A1_THREADS set
set -euo pipefail
level=$1
out=build/$level
openroad="openroad -no_init -exit -threads ${A1_THREADS:-2}"
export BLOCK=$level A1_OUT=$out

# A round reconnects the spares, routes the touched nets with every other net held, encodes
# their wiring on the A0 database and checks around them, and nets found too close join the
# next round, up to five. The router does not apply corner spacing to held wiring, so a rerouted neighbour
# can meet another one. From the fourth round on, every net with a wire point within 1 um of a mark
# joins too (A1_NEAR_FROM): on rec-route-8 the pairs alone went 10, 5, 2, 5 and 11. The round with
# the fewest violations is kept, and sign-off's routing check judges what is left.
rm -f $out/neighbours.txt
best=""
for round in 1 2 3 4 5; do
  A1_STEP=patch $openroad flow/a1/$level.tcl > $out/logs/eco.log 2>&1
  python3 flow/a1/patches.py $out/patched.def $out/patches.txt > $out/logs/patches.log
  $openroad flow/a1/route.tcl > $out/logs/route.log 2>&1
  python3 flow/a1/wiring.py $out/routed.def $out/touched.txt $out/wiring.txt > $out/logs/wiring.log
  A1_STEP=final $openroad flow/a1/$level.tcl > $out/logs/final.log 2>&1
  A1_ROUND=$round A1_NEAR_FROM=4 $openroad flow/a1/check.tcl > $out/logs/check.log 2>&1
  grep -h '^a1:' $out/logs/eco.log $out/logs/route.log $out/logs/check.log | sed "s/^/round $round: /"
  count=$(sed -n 's/^a1: \([0-9]*\) violations on rerouted nets.*/\1/p' $out/logs/check.log)
  if [ -z "$best" ] || [ "$count" -lt "$best" ]; then
    best=$count
    mkdir -p $out/best
    cp $out/final.odb $out/final.def $out/$level.v $out/touched.txt $out/wiring.txt $out/logs/check.log $out/best/
  fi
  [ "$count" -eq 0 ] && break
done
cp $out/best/final.odb $out/best/final.def $out/best/$level.v $out/best/touched.txt $out/best/wiring.txt $out/
echo "a1 $level: kept the round with $best violations on rerouted nets"

# Marks that the rounds leave are between held wiring and rerouted nets, so the block is then
# routed again in full on the A1 connections, where the router applies every rule between all nets.
if [ "$best" -gt 0 ]; then
  A1_STEP=full $openroad flow/a1/$level.tcl > $out/logs/full_route.log 2>&1
  grep -h '^a1:' $out/logs/full_route.log | sed "s/^/full route: /"
  count=$(sed -n 's/^a1: \([0-9]*\) violations on rerouted nets.*/\1/p' $out/logs/full_route.log)
  [ -n "$count" ] || { echo "a1 $level: the full route gave no violation count"; exit 1; }
  echo "a1 $level: routed again in full, $count routing violations"
fi
