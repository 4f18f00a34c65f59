#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Run signoff and fail on FAIL or ERROR, keeping PARTIAL and OPEN
run_signoff() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# Run a list of steps in order in the background, into a log of its own
# Steps of one lane share a build folder's stages; lanes share none, so they
# run side by side: the benches, the two-cycle read checks and the RTL's reset
# simulation, and the flow.
lane() {
  local log=$1
  shift
  (
    passed=0
    failed=0
    while [ $# -gt 0 ]; do
      local name=$1
      shift
      local command=()
      while [ $# -gt 0 ] && [ "$1" != ";;" ]; do
        command+=("$1")
        shift
      done
      [ $# -gt 0 ] && shift
      step "$name" "${command[@]}"
    done
    echo "lane: $passed $failed"
  ) > "$log" 2>&1 &
}

step "lock" signoff lock
step "SRAM views" make --no-print-directory sram-views
step "vectors" make --no-print-directory check-cases
step "IR feed points" make --no-print-directory ir-sources-check

mkdir -p build/ci
lane build/ci/lane_bench.log \
  "policy_mapper bench, coverage and mutants" run_signoff build/ci/bench_policy_mapper.log \
    signoff/policy_mapper.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_policy_mapper ";;"
lane build/ci/lane_slice_bench.log \
  "policy_slice bench, coverage and mutants" run_signoff build/ci/bench_policy_slice.log \
    signoff/policy_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_policy_slice ";;" \
  "two-cycle read" make --no-print-directory read-hold ";;" \
  "two-cycle read, planted fault" make --no-print-directory read-hold-fault ";;" \
  "two-cycle collection, planted fault" make --no-print-directory bridge-read-fault ";;" \
  "reset simulation on the RTL" make --no-print-directory reset-x-rtl ";;" \
  "reset simulation on the RTL, planted fault" make --no-print-directory reset-x-rtl-fault ";;" \
  "reset simulation, slice response kept in reset" make --no-print-directory reset-x-response-fault ";;"
lane build/ci/lane_flow.log \
  "policy_slice flow to global placement" make --no-print-directory slice-gpl ";;" \
  "policy_slice early" run_signoff build/ci/early_policy_slice.log \
    signoff/policy_slice.toml --early build/flow/policy_slice/results/3_3_place_gp.odb --out build/signoff/ci_early_policy_slice ";;" \
  "floorplan and scan targets" make --no-print-directory floorplan-check ";;" \
  "policy_mapper early" make --no-print-directory early-top FLOW_TOP_PLACE_VIEWS=placed ";;"
wait
for log in build/ci/lane_bench.log build/ci/lane_slice_bench.log build/ci/lane_flow.log; do
  cat "$log"
  if ! lane_result=$(grep -E '^lane: [0-9]+ [0-9]+$' "$log"); then
    failed=$((failed + 1))
    failures+=("$log (no result)")
    continue
  fi
  read -r _ lane_passed lane_failed <<< "$lane_result"
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
  while read -r line; do
    failures+=("$line")
  done < <(sed -n 's/^ci: \(.*\) FAILED in .*/\1/p' "$log")
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
