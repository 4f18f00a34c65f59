# Policy slice, implementation constraints

# Functional constraints with scan_en left free
# The flow times scan_en as an ordinary input, so that repair buffers its tree
# and fixes hold on the shift paths, which case analysis would hide.
source constraints/policy_slice.func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en and the scan ports act only in scan shift, whose clocks run at 10 ns,
# so their paths get nine core cycles for setup, as in the shift mode, with hold
# kept at the launch edge
set shift_ports [get_ports {scan_en scan_in*}]
set_multicycle_path -setup -end 9 -from $shift_ports
set_multicycle_path -hold -end 8 -from $shift_ports
set_multicycle_path -setup -end 9 -to [get_ports scan_out*]
set_multicycle_path -hold -end 8 -to [get_ports scan_out*]
