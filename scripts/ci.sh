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

step "lock" signoff lock
step "SRAM views" make --no-print-directory sram-views
step "vectors" make --no-print-directory check-cases
step "IR feed points" make --no-print-directory ir-sources-check
step "policy_mapper bench, coverage and mutants" run_signoff build/ci/bench_policy_mapper.log \
  signoff/policy_mapper.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_policy_mapper
step "policy_slice bench, coverage and mutants" run_signoff build/ci/bench_policy_slice.log \
  signoff/policy_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_policy_slice
step "two-cycle read" make --no-print-directory read-hold
step "two-cycle read, planted fault" make --no-print-directory read-hold-fault
step "policy_slice flow to global placement" make --no-print-directory slice-gpl
step "policy_slice early" run_signoff build/ci/early_policy_slice.log \
  signoff/policy_slice.toml --early build/flow/policy_slice/results/3_3_place_gp.odb --out build/signoff/ci_early_policy_slice
step "floorplan and scan targets" make --no-print-directory floorplan-check
step "policy_mapper early" make --no-print-directory early-top FLOW_TOP_PLACE_VIEWS=placed

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
