# policy_mapper: top level, holding eight policy_slice partitions
kind = "block"
kit = "asap7"
cells = 14000                  # the top's own planned size (requirements, Size)

[limits]
ir_drop_pct = 1.9              # at full-load power; with the slice's 0.5, 3% at 1.25 x full load

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets of the specification; scan shift falls through to "*"
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "tm_*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]       # 65% of the period: the TM samples inside its admission stage

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# one descriptor per slice per cycle, 7.2 G descriptors/s at 900 MHz
[[goal]]
figure = "bench_results_per_cycle"
min = 8.0

[[goal]]
figure = "descriptors_per_ns"
value = "bench_results_per_cycle / period_ns"
min = 7.2

# the TM delay line holds each packet for 13 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline at RTL freeze: eight slices at 54%, channels of at most 12 um and the
# edge strips give a 177,060 um2 die (2:1); 2% covers a re-derived outline
[[goal]]
figure = "die_area_um2"
max = 180600
