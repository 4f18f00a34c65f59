# Policy slice, scan shift mode

# Slice clock at the shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates, drivers and loads
source constraints/policy_slice.common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

# Every port gets 60% of the shift period, because scan_in, scan_out and
# scan_en run to the top's ports, which have half the period, plus the
# channel wiring
set shift_budget [expr {0.6 * $clk_period}]
set_input_delay {*}$outside -max $shift_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
