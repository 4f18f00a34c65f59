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
