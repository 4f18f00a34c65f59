# Policy mapper derates and port loads

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan chains 0 to 33 run on clk, chain 34 on axi_clk
set axi_chain 34
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $axi_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set axi_scan_input [get_ports "scan_in\[$axi_chain\]"]
set axi_scan_output [get_ports "scan_out\[$axi_chain\]"]
