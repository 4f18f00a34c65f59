#!/usr/bin/env bash
# Full sign-off of both levels
# SIGNOFF_RECORD=1 records the figures in runs/signoff.csv
set -uo pipefail
cd "$(dirname "$0")/.."

failed=()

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
  signoff run "$config" -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_RECORD:+--record} --out "build/signoff/$name" 2>&1 | tee "build/signoff/$name.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN)' "build/signoff/$name.log"
}

# Run a step in the background; join_step waits for it and counts it
background_step() {
  local name=$1
  shift
  local file=build/signoff/${name// /_}.status
  mkdir -p build/signoff
  rm -f "$file"
  ( failed=(); step "$name" "$@"; [ ${#failed[@]} -eq 0 ]; echo $? > "$file" ) &
  eval "background_${name// /_}=$!"
}
join_step() {
  local name=$1
  local pid_name=background_${name// /_}
  wait "${!pid_name}"
  local file=build/signoff/${name// /_}.status
  if [ ! -s "$file" ] || [ "$(cat "$file")" != 0 ]; then
    failed+=("$name")
  fi
}

# Build the slice to GDS, its ECO and views included (sign-off reads 7_eco)
step "slice flow" make --no-print-directory slice-eco slice-eco-views
step "SRAM views" make --no-print-directory sram-views

# The slice's sign-off runs beside the top's flow, on fewer threads, and the
# top's beside the slice's and the project's own checks
SIGNOFF_JOBS=${SIGNOFF_SLICE_JOBS:-4} background_step "policy_slice" level signoff/policy_slice.toml
step "top flow" make --no-print-directory top-eco
background_step "policy_mapper" level signoff/policy_mapper.toml

# Hold both placed levels to the floorplan and scan targets
step "floorplan and scan" make --no-print-directory slice-check top-check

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

join_step "policy_slice"
join_step "policy_mapper"

echo "signoff: failed steps: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
