#!/bin/bash
# Continuous integration checks

cd "$(dirname "$0")/.." || exit 1

mkdir -p build/ci
rm -f build/ci/*.status

# Run one check, log it and record its result
step() {
  local group=$1 name=$2
  shift 2
  echo "ci: $name"
  if "$@"; then
    echo "ci: $name passed"
    echo "passed $name" >> build/ci/$group.status
  else
    echo "ci: $name FAILED"
    echo "FAILED $name" >> build/ci/$group.status
  fi
}

# Run signoff and accept only its own verdicts that allow the landing
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  tail -n 3 "$log"
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '
}

# The top's bench, coverage and mutants take longest, so they run beside the rest
top_function() {
  step top "function of mlrx_top" signoff_step build/ci/function_mlrx_top.log \
    run signoff/mlrx_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function_mlrx_top
}

link_function() {
  step link "function of mlrx_link" signoff_step build/ci/function_mlrx_link.log \
    run signoff/mlrx_link.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_function_mlrx_link
  step link "top synthesis" make build/mlrx_top/synth.v
  step link "early sign-off of mlrx_top" signoff_step build/ci/early_mlrx_top.log \
    run signoff/mlrx_top.toml --early build/mlrx_top/synth.v --out build/signoff/ci_early_mlrx_top
}

# Partition through global placement, constraints and floorplan, then its
# constraints and taps before routing
link_flow() {
  step flow "partition flow to global placement" make ci-place
  step flow "floorplan check fails on a moved pin" make check-floorplan-fault
  step flow "early sign-off of mlrx_link" signoff_step build/ci/early_mlrx_link.log \
    run signoff/mlrx_link.toml --early build/mlrx_link/global_place.odb --out build/signoff/ci_early_mlrx_link
}

step lock "locked limits" signoff lock

echo "ci: starting the top's function checks, the partition's function checks and the partition flow side by side"
top_function > build/ci/top.log 2>&1 &
top_pid=$!
link_function > build/ci/link.log 2>&1 &
link_pid=$!
link_flow > build/ci/flow.log 2>&1 &
flow_pid=$!

# Report each group as it ends
for group in flow link top; do
  pid_name=${group}_pid
  wait "${!pid_name}"
  echo "ci: group $group ended"
  cat build/ci/$group.log
done

passed=$(cat build/ci/*.status 2>/dev/null | grep -c '^passed')
failed=$(cat build/ci/*.status 2>/dev/null | grep -c '^FAILED')
expected=8
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
