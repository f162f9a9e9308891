#!/bin/bash
# signoff's early run on one level; its best verdict is PARTIAL, and a FAIL line anywhere fails the step
set -uo pipefail
level="$1"
database="$2"
out="build/early/$level"
mkdir -p build/early
signoff run "signoff/$level.toml" --early "$database" --out "$out" > "build/early/$level.txt" 2>&1
status=$?
cat "build/early/$level.txt"
[ $status -eq 0 ] || exit 1
grep -q "^SIGNOFF PARTIAL" "build/early/$level.txt" || exit 1
! grep -q "^FAIL " "build/early/$level.txt"
