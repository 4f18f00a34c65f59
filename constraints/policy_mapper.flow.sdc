# Policy mapper, implementation constraints

# Functional constraints with scan_en left free
# The flow times scan_en as an ordinary input, so that repair buffers its tree
# and fixes hold on the shift paths, which case analysis would hide.
source constraints/policy_mapper.func.sdc
unset_case_analysis [get_ports scan_en]
