# Policy slice, functional mode

# Slice clock, the root-gated core clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low, since functional operation never shifts
set_case_analysis 0 [get_ports scan_en]

# Derates, drivers and loads
source constraints/policy_slice.common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

# Descriptor, configuration, time, reset and scan inputs
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Result, configuration response and scan outputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Two-cycle path of the flop-register read
# The read data register takes the profile and key mask multiplexers' output
# on the second edge after the request registers load, and the request
# registers load only on a request, which the bridge sends only after the
# previous request's response (specification, section Configuration engine).
# The checker tb/read_hold_check.sv, bound into every slice in the bench's
# reading tests (make read-hold), fails any load whose address loaded on the
# edge before. Hold stays at the launch edge.
set read_launch [get_cells {u_config.request_address*}]
set read_capture [get_pins {u_config.register_read_hold*/D}]
if {[llength $read_launch] != 12 || [llength $read_capture] != 32} {
  error "two-cycle read: [llength $read_launch] request address and [llength $read_capture] read data registers found, 12 and 32 expected"
}
set_multicycle_path -setup -end 2 -from $read_launch -to $read_capture
set_multicycle_path -hold -end 1 -from $read_launch -to $read_capture
