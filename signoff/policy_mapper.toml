# policy_mapper: top level holding eight policy_slice partitions
include = ["signoff/policy_mapper.limits.toml", "signoff/policy_mapper.power.toml"]
design = "designs/policy_mapper.json"
patience = 4

# axi_clk's edges are every second edge of clk, and the SDC times the two
# together (specification, section Clocks and clock gating)
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/policy_mapper/results/1_2_yosys.v"
odb = "build/flow/policy_mapper/results/7_eco.odb"
gds = "build/flow/policy_mapper/results/7_eco.gds"

# IR drop at full-load power, fed at the supply bumps
[power]
mode = "func"
# Power over the workload run's full-load window (all pipes busy, all banks
# enabled, random clients), between the FIGUREs that the run prints
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/policy_mapper.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policy_mapper.shift.sdc"]

[[macro]]
name = "policy_slice"
lef = "build/flow/policy_slice/eco_views/policy_slice.lef"
gds = "build/flow/policy_slice/results/7_eco.gds"
lib = { slow = "build/flow/policy_slice/eco_views/policy_slice_slow.lib", fast = "build/flow/policy_slice/eco_views/policy_slice_fast.lib", typical = "build/flow/policy_slice/eco_views/policy_slice_typical.lib" }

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

# Result bits 61 to 63 of every pipe are 0 (interface, section Result
# format), and the AXI responses are OKAY or SLVERR only, whose low bit is 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "tm_result[61]", "tm_result[62]", "tm_result[63]", "tm_result[125]", "tm_result[126]", "tm_result[127]", "tm_result[189]", "tm_result[190]", "tm_result[191]", "tm_result[253]", "tm_result[254]", "tm_result[255]", "tm_result[317]", "tm_result[318]", "tm_result[319]", "tm_result[381]", "tm_result[382]", "tm_result[383]", "tm_result[445]", "tm_result[446]", "tm_result[447]", "tm_result[509]", "tm_result[510]", "tm_result[511]"]
reason = "tm_result bits 61 to 63 of each pipe are 0 by the result format; the slave answers only OKAY (00) or SLVERR (10), so bit 0 of BRESP and RRESP is 0"
