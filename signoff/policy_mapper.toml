# policy_mapper: top level holding eight policy_slice partitions
include = ["signoff/policy_mapper.limits.toml", "signoff/policy_mapper.power.toml"]
design = "designs/policy_mapper.json"
patience = 4

[files]
synth = "build/flow/policy_mapper/results/1_2_yosys.v"
odb = "build/flow/policy_mapper/results/6_final.odb"
gds = "build/flow/policy_mapper/results/6_final.gds"

# IR drop at full-load power, fed at the supply bumps
[power]
mode = "func"

[[mode]]
name = "func"
sdc = ["constraints/policy_mapper.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policy_mapper.shift.sdc"]

[[macro]]
name = "policy_slice"
lef = "build/flow/policy_slice/abstract/policy_slice.lef"
gds = "build/flow/policy_slice/results/6_final.gds"
lib = { slow = "build/flow/policy_slice/abstract/policy_slice_slow.lib", fast = "build/flow/policy_slice/abstract/policy_slice_fast.lib", typical = "build/flow/policy_slice/abstract/policy_slice_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
