# policy_slice: one hardened partition, tested where it stands by the top's bench
include = ["signoff/policy_slice.limits.toml", "signoff/policy_slice.power.toml"]
design = "designs/policy_slice.json"

[files]
synth = "build/flow/policy_slice/results/1_2_yosys.v"
odb = "build/flow/policy_slice/results/6_final.odb"
gds = "build/flow/policy_slice/results/6_final.gds"

# IR drop at full-load power, fed where the top's M7 straps land on the M6 straps
[power]
mode = "func"

[[mode]]
name = "func"
sdc = ["constraints/policy_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policy_slice.shift.sdc"]

# slice port budgets of the specification, section Slice port budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan ports run to the top's ports, which have half the shift period, plus the channel
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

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
