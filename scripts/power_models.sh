#!/usr/bin/env bash
# Cell models from the kit's typical Liberty
set -euo pipefail

out_dir=$1
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out_dir/lib"

# Unpack the libraries that yosys reads
echo "power_models: unpacking the typical libraries into $out_dir/lib"
script=$out_dir/cells.ys
: > "$script"
for lib in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2*.lib*; do
  name=$(basename "${lib%.gz}")
  if [[ $lib == *.gz ]]; then
    zcat "$lib" > "$out_dir/lib/$name"
  else
    cp "$lib" "$out_dir/lib/$name"
  fi
  echo "read_liberty -ignore_miss_func -ignore_miss_dir $out_dir/lib/$name" >> "$script"
done
echo "write_verilog -noattr $out_dir/cells_raw.v" >> "$script"

# Write the models
# Yosys leaves out the integrated clock gates, which tb/asap7_clock_gates.v covers.
yosys -q -s "$script"

# Keep the nodes inside each cell out of the dump
# OpenSTA reads activity only at cell pins, so the nodes would only enlarge the dump.
awk '
  /^module / {
    delete ports
    header = $0
    sub(/^module [^(]*\(/, "", header)
    gsub(/[ );]/, "", header)
    count = split(header, names, ",")
    for (i = 1; i <= count; i++) {
      ports[names[i]] = 1
    }
  }
  /^ +(wire|reg) [^ ]+;$/ {
    name = $2
    sub(/;$/, "", name)
    if (!(name in ports)) {
      $0 = "/*verilator tracing_off*/" $0 " /*verilator tracing_on*/"
    }
  }
  { print }
' "$out_dir/cells_raw.v" > "$out_dir/asap7_cells.v"
count=$(grep -c '^module' "$out_dir/asap7_cells.v")
if [ "$count" -lt 500 ]; then
  echo "power_models: FAIL only $count cell models written" >&2
  exit 1
fi
echo "power_models: $count cell models in $out_dir/asap7_cells.v"
