# Policy mapper derates and port loads

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew limit on every pin, the slices' included
# The kit's libraries give each cell pin 320 ps, but the slice's timing views
# carry no limit, so neither the flow's repairs nor the checks saw the slices'
# inputs: on the routed top R8, 282 of them were over 320 ps on placement
# estimates, up to 0.80 ns at u_slice7/pipe_desc[55], and pipe 5's descriptor
# bit 18 reached u_slice5 at 0.76 ns through one BUFx4 across the west slice
# (setup -125.1 ps after the ECO, run S-E8).
set_max_transition 320 [current_design]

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
