#!/bin/bash
# runs the landing checks: lanes side by side, the steps of a lane one after another,
# then prints each step's verdict and the closing count, and fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/test
rm -f build/test/*.verdict

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "build/test/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "build/test/$name.verdict"
  else
    echo "FAIL  $name ($((SECONDS - start)) s)" > "build/test/$name.verdict"
  fi
}

# signoff exits 0 on PARTIAL and OPEN, so a step also fails on any FAIL line
signoff_only() {
  local level="$1" checks="$2"
  local out="build/function/$level"
  mkdir -p build/function
  signoff run "signoff/$level.toml" --only "$checks" --out "$out" > "build/function/$level.txt" 2>&1
  local status=$?
  cat "build/function/$level.txt"
  [ $status -eq 0 ] && grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "build/function/$level.txt" && ! grep -q "^FAIL " "build/function/$level.txt"
}

run_step() {
  local test="$1"
  case "$test" in
    function-*) step "$test" signoff_only "${test#function-}" "${CHECKS:-lock,design,bench}" ;;
    *)          step "$test" make --no-print-directory "$test" ;;
  esac
}

lane() {
  local test
  for test in $(echo "$1" | tr ',' ' '); do
    run_step "$test"
  done
}

for steps in $LANES; do
  lane "$steps" &
done
wait

passed=0
failed=0
for steps in $LANES; do
  for test in $(echo "$steps" | tr ',' ' '); do
    if [ ! -f "build/test/$test.verdict" ]; then
      echo "FAIL  $test (no verdict)"
      failed=$((failed + 1))
      continue
    fi
    cat "build/test/$test.verdict"
    if grep -q "^PASS" "build/test/$test.verdict"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 30 "build/test/$test.log" | sed 's/^/      /'
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
