# policy_slice: one hardened partition, tested where it stands by the top's bench
include = ["signoff/policy_slice.limits.toml", "signoff/policy_slice.power.toml"]
design = "designs/policy_slice.json"

[files]
synth = "build/flow/policy_slice/results/1_2_yosys.v"
odb = "build/flow/policy_slice/results/7_eco.odb"
gds = "build/flow/policy_slice/results/7_eco.gds"

# IR drop at full-load power, fed where the top's M7 straps land on the M6 straps
[power]
mode = "func"
# Power over the workload run's full-load window (all pipes busy, all banks
# enabled, random clients), between the FIGUREs that the run prints
from_ns = "window_start_ns"
to_ns = "window_end_ns"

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

# The SRAMs' views carry no power, so that each counts the specification's
# figure alone (make sram-views)
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = { slow = "build/sram_views/fakeram_256x64.lib", fast = "build/sram_views/fakeram_256x64.lib", typical = "build/sram_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]
lib = { slow = "build/sram_views/fakeram7_128x64.lib", fast = "build/sram_views/fakeram7_128x64.lib", typical = "build/sram_views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { slow = "build/sram_views/fakeregfile_128x64.lib", fast = "build/sram_views/fakeregfile_128x64.lib", typical = "build/sram_views/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Result bits 60 to 63 belong to the top: bit 60 is the fill drop that T3
# adds, bits 61 to 63 are 0 (interface, section Result format)
[[allow]]
what = "constant_output"
names = ["result[60]", "result[61]", "result[62]", "result[63]"]
reason = "result bits 60 to 63 are set by the top (fill drop) or are 0, per the result format"

# The VLAN pool holds at most 128 entries (pool_log2 up to 7), so the top bit
# of mac_hash never selects
[[allow]]
what = "unread_input"
names = ["pipe_desc[32]"]
reason = "mac_hash[7]: pool_log2 is at most 7, so the pool offset uses mac_hash[6:0] only"
