# Policy mapper, functional mode

# Core clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]

# AXI clock at half rate from the same origin, so both clocks are timed together
set axi_period 2222
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_en low, since functional operation never shifts
set_case_analysis 0 [get_ports scan_en]

# Derates, drivers, loads and scan port groups
source constraints/policy_mapper.common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Descriptor inputs
set_input_delay {*}$core_outside -max 500 [get_ports desc_*]
set_input_delay {*}$core_outside -min 0 [get_ports desc_*]

# Traffic manager interface, 65% of the period both ways
set_input_delay {*}$core_outside -max 722 [get_ports tm_fill*]
set_input_delay {*}$core_outside -min 0 [get_ports tm_fill*]
set_output_delay {*}$core_outside -max 722 [get_ports tm_result*]
set_output_delay {*}$core_outside -min 0 [get_ports tm_result*]

# AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 890 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Reset and scan ports, half of their clock's period
set core_half [expr {$clk_period / 2.0}]
set axi_half [expr {$axi_period / 2.0}]
set core_inputs [concat [get_ports {rst_n scan_en}] $core_scan_inputs]
set_input_delay {*}$core_outside -max $core_half $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_half $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max $axi_half $axi_scan_input
set_input_delay {*}$axi_outside -min 0 $axi_scan_input
set_output_delay {*}$axi_outside -max $axi_half $axi_scan_output
set_output_delay {*}$axi_outside -min 0 $axi_scan_output

# Shift-only scan ports, nine cycles for setup as in the flow's constraints
# Each scan input reaches one scan flop's SI or one slice's scan input, and
# nothing else (floorplan check scan_inputs), which captures nothing while
# scan_en is held at 0. The scan outputs are read only in scan shift, whose
# clocks run at 10 ns. Hold stays at the launch edge.
set_multicycle_path -setup -end 9 -from [get_ports scan_in*]
set_multicycle_path -hold -end 8 -from [get_ports scan_in*]
set_multicycle_path -setup -end 9 -to [get_ports scan_out*]
set_multicycle_path -hold -end 8 -to [get_ports scan_out*]

# Two-cycle collection of the slices' configuration read data
# The bridge registers each slice's answer and takes the read data that the
# registered answer selects at the next edge, two edges after the slice's
# response register loaded. A slice loads that register only with a response,
# and a response needs a request, which the bridge sends only after answering
# the slave (specification, section Configuration engine). The checker
# tb/bridge_read_check.sv, bound into the bridge in the bench's reading tests
# (make read-hold), fails any load of slice data that changed on the edge
# before. Hold stays at the launch edge.
set response_through [get_pins {u_slice*/cfg_rsp_rdata*}]
set response_capture [get_pins {u_config_bridge.response_rdata*/D}]
if {[llength $response_through] != 256 || [llength $response_capture] != 32} {
  error "two-cycle collection: [llength $response_through] slice read data pins and [llength $response_capture] response register inputs found, 256 and 32 expected"
}
set_multicycle_path -setup -end 2 -through $response_through -to $response_capture
set_multicycle_path -hold -end 1 -through $response_through -to $response_capture
