# After top global route

# Restore the partitions for detailed routing
foreach name $::top_slice_masters {
  [[ord::get_db] findMaster $name] setType BLOCK
}
foreach obstruction $::top_slice_obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Restored [llength $::top_slice_masters] partition master as blocks"

# Summarize timing on the global routes
source [file dirname [info script]]/slice_summary.tcl
slice_summary global_route global_routing
