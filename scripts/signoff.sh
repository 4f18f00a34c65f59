#!/usr/bin/env bash
# Full sign-off of both levels
# SIGNOFF_RECORD=1 records the figures in runs/signoff.csv
set -uo pipefail
cd "$(dirname "$0")/.."

failed=()
jobs=${SIGNOFF_JOBS:-8}

step() {
  local name=$1
  shift
  echo "signoff: $name"
  local start=$SECONDS
  if "$@"; then
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    echo "signoff: $name FAILED in $((SECONDS - start)) s"
    failed+=("$name")
  fi
}

# Run the sign-off command on one level and keep its verdict
# OPEN passes here, since every open item stands in signoff/pending.
level() {
  local config=$1
  local name
  name=$(basename "$config" .toml)
  mkdir -p build/signoff
  signoff run "$config" -j "$jobs" ${SIGNOFF_RECORD:+--record} --out "build/signoff/$name" 2>&1 | tee "build/signoff/$name.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN)' "build/signoff/$name.log"
}

# Build both levels to GDS, ECOs included: sign-off reads 7_eco
step "flow" make --no-print-directory slice-eco slice-eco-views top-eco

# Sign off the slice, then the top
step "SRAM views" make --no-print-directory sram-views
step "policy_slice" level signoff/policy_slice.toml
step "policy_mapper" level signoff/policy_mapper.toml

# Run the project's own checks on the routed design
step "two-cycle read" make --no-print-directory read-hold
step "scan shift" make --no-print-directory scan-shift
step "reset X" make --no-print-directory reset-x
step "flat timing" make --no-print-directory flat-timing FLAT_RUN=routed
step "power" make --no-print-directory power-report POWER_RUN=routed \
  POWER_TOP_ODB=build/flow/policy_mapper/results/7_eco.odb \
  POWER_SLICE_ODB=build/flow/policy_slice/results/7_eco.odb \
  POWER_SLICE_VIEWS=build/flow/policy_slice/eco_views
step "workloads" make --no-print-directory workload-summary POWER_RUN=routed \
  POWER_TOP_ODB=build/flow/policy_mapper/results/7_eco.odb \
  POWER_SLICE_ODB=build/flow/policy_slice/results/7_eco.odb \
  POWER_SLICE_VIEWS=build/flow/policy_slice/eco_views
step "cells" make --no-print-directory cells-report POWER_RUN=routed \
  POWER_TOP_ODB=build/flow/policy_mapper/results/7_eco.odb \
  POWER_SLICE_ODB=build/flow/policy_slice/results/7_eco.odb \
  POWER_SLICE_VIEWS=build/flow/policy_slice/eco_views

echo "signoff: failed steps: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
