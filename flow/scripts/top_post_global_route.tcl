# After top global route

# Summarize timing on the global routes
source [file dirname [info script]]/slice_summary.tcl
slice_summary global_route global_routing
