#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, each step counted as passed or failed
# ============================================================================
set -u

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

# Model and generated cases
step model      python3 tests/model/selftest.py
step cases      make --no-print-directory cases-check

# Function: lock, design, bench and mutants by the sign-off command
step function   make --no-print-directory signoff-function

# Four-state reset check
step xcheck     make --no-print-directory xcheck

# Induction proofs that mutant survivors 110 and 96 change no output
step proofs     make --no-print-directory proofs

# The strict antenna check fails on a layout made to break the ratio
step antenna    make --no-print-directory check-antennas-case

# Flow through global placement, its own checks, and the early sign-off run
step place      make --no-print-directory ci-place
step early      make --no-print-directory signoff-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
