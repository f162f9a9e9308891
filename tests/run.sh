#!/bin/bash
# runs each step of the landing checks, prints a closing count, and fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/test
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local log="build/test/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

verdict() {
  # signoff exits 0 on PARTIAL and OPEN; a partial run must have failed nothing
  local log="$1"
  grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "$log" && ! grep -q "^FAIL " "$log"
}

signoff_only() {
  local level="$1" checks="$2"
  signoff run "signoff/$level.toml" --only "$checks" --out "build/test/signoff-$level" >"build/test/signoff-$level.out" 2>&1
  local status=$?
  cat "build/test/signoff-$level.out"
  [ $status -eq 0 ] && verdict "build/test/signoff-$level.out"
}

signoff_early() {
  local level="$1" database="$2"
  signoff run "signoff/$level.toml" --early "$database" --out "build/test/early-$level" >"build/test/early-$level.out" 2>&1
  local status=$?
  cat "build/test/early-$level.out"
  [ $status -eq 0 ] && verdict "build/test/early-$level.out"
}

for test in $TESTS; do
  case "$test" in
    lock)         step lock signoff lock ;;
    function-*)   level="${test#function-}"; step "$test" signoff_only "$level" "${CHECKS:-lock,design,bench}" ;;
    *)            step "$test" make --no-print-directory "$test" ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
