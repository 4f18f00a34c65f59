# After top global route

# Give the partitions back their block masters
top_restore_slices

# Summarize timing on the global routes
source [file dirname [info script]]/slice_summary.tcl
slice_summary global_route global_routing
