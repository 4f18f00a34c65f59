#!/usr/bin/env bash
# Netlist simulation for power
set -euo pipefail

cells=$1
top_netlist=$2
slice_netlist=$3
out_dir=$4
shift 4
tests=("$@")
mkdir -p "$out_dir"

# Build the top netlist over the slice netlist
# Names that begin with an underscore are traced too. Yosys names most nets
# and cells so, and without them OpenSTA finds activity on a third of the pins.
# The run-once code is compiled without optimization to save build time.
echo "power_sim: building $top_netlist with $slice_netlist"
start=$SECONDS
verilator --binary --timing --trace --trace-underscore -j 3 -MAKEFLAGS OPT_SLOW=-O0 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module power_harness -Mdir "$out_dir/obj" -o sim \
  "$cells" tb/asap7_clock_gates.v \
  models/fakeram_256x64.v models/fakeram7_128x64.v models/fakeregfile_128x64.v \
  "$slice_netlist" "$top_netlist" tb/policy_mapper_tb.sv tb/power_harness.sv \
  > "$out_dir/build.log" 2>&1 || {
  echo "power_sim: FAIL build, see $out_dir/build.log" >&2
  tail -20 "$out_dir/build.log" >&2
  exit 1
}
echo "power_sim: built in $((SECONDS - start)) s"

# Run each workload and cut its dump at the end of the window
for test in "${tests[@]}"; do
  echo "power_sim: running $test"
  start=$SECONDS
  log=$out_dir/$test.log
  vcd=$out_dir/$test.vcd
  rm -f "$vcd"
  if ! timeout 3600 "$out_dir/obj/sim" +test="$test" +period_ns=1.111 +power_vcd="$vcd" > "$log" 2>&1; then
    echo "power_sim: FAIL $test did not finish, see $log" >&2
    exit 1
  fi
  grep -E '^(BENCH|POWER window)' "$log"
  python3 scripts/power_vcd_cut.py "$vcd" "$log"
  echo "power_sim: $test ran in $((SECONDS - start)) s"
done
echo "power_sim: done"
