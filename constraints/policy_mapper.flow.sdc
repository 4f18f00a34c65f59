# Policy mapper, implementation constraints

# Functional constraints with scan_en left free
# The flow times scan_en as an ordinary input, so that repair buffers its tree
# and fixes hold on the shift paths, which case analysis would hide.
source constraints/policy_mapper.func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en acts only in scan shift, whose clocks run at 10 ns, so its paths get
# nine core cycles for setup, as the scan ports have in the functional
# constraints, with hold kept at the launch edge
set_multicycle_path -setup -end 9 -from [get_ports scan_en]
set_multicycle_path -hold -end 8 -from [get_ports scan_en]
