# Policy mapper, scan shift mode

# Both clocks at the shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $clk_period [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates, drivers, loads and scan port groups
source constraints/policy_mapper.common.sdc

# Port budgets from the mean clock arrival, half the period everywhere
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set half [expr {$clk_period / 2.0}]

# Core clock inputs and outputs, scan_en included
set core_inputs [concat [get_ports {desc_* tm_fill* rst_n scan_en}] $core_scan_inputs]
set core_outputs [concat [get_ports tm_result*] $core_scan_outputs]
set_input_delay {*}$core_outside -max $half $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $half $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI clock inputs and outputs
set axi_inputs [concat [get_ports -filter "direction == input" s_axi_*] $axi_scan_input]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] $axi_scan_output]
set_input_delay {*}$axi_outside -max $half $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $half $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
