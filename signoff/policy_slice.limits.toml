# policy_slice: one of eight hardened partitions of the policy mapper
kind = "block"
kit = "asap7"
cells = 24000                  # the partition's planned size (requirements, Size)

[limits]
ir_drop_pct = 0.5              # at full-load power; with the top's 1.9, 3% at 1.25 x full load

[routing]
top_layer = "M6"               # the top routes M7 over the slices

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# SRAM power for IR, each macro accessed every cycle at 900 MHz
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.4

# outline at RTL freeze: 54% utilization of the synthesized cells and the nine
# SRAMs gives a 15,018.6 um2 die; 2% covers a later change's re-derived outline
[[goal]]
figure = "die_area_um2"
max = 15320
