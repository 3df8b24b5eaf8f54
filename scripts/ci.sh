#!/bin/bash
# Continuous integration checks

cd "$(dirname "$0")/.." || exit 1

passed=0
failed=0
jobs=8

# Run one check and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED"
  fi
}

# Run signoff and accept only its own verdicts that allow the landing
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '
}

mkdir -p build/ci

# Locked limits
step "locked limits" signoff lock

# Bench and mutants at both levels
step "function of mlrx_link" signoff_step build/ci/function_mlrx_link.log \
  run signoff/mlrx_link.toml --only lock,design,bench,mutants -j "$jobs" --out build/signoff/ci_function_mlrx_link
step "function of mlrx_top" signoff_step build/ci/function_mlrx_top.log \
  run signoff/mlrx_top.toml --only lock,design,bench,mutants -j "$jobs" --out build/signoff/ci_function_mlrx_top

# Partition through global placement, constraints and floorplan
step "partition flow to global placement" make ci-place
step "floorplan check fails on a moved pin" make check-floorplan-fault

# Constraints and taps before routing
step "early sign-off of mlrx_link" signoff_step build/ci/early_mlrx_link.log \
  run signoff/mlrx_link.toml --early build/mlrx_link/global_place.odb --out build/signoff/ci_early_mlrx_link
step "top synthesis" make build/mlrx_top/synth.v
step "early sign-off of mlrx_top" signoff_step build/ci/early_mlrx_top.log \
  run signoff/mlrx_top.toml --early build/mlrx_top/synth.v --out build/signoff/ci_early_mlrx_top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
