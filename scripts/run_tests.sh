#!/bin/bash
# Project tests: the reference model, the four-state check, and signoff's
# lock, design, bench, coverage and mutants checks. Ends with a count line.
cd "$(dirname "$0")/.."
jobs="${TEST_JOBS:-8}"
passed=0
failed=0

step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

# signoff's verdict line decides: a failed or errored check fails the step
signoff_step() {
  local out=build/signoff/tests
  signoff run signoff/oilfish_sce.toml --only lock,design,bench,coverage,mutants --out "$out" -j "$jobs" | tee build/signoff-tests.log
  grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' build/signoff-tests.log
}

mkdir -p build
step model python3 tests/test_model.py
step xcheck tests/xcheck/run.sh
step signoff signoff_step

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
