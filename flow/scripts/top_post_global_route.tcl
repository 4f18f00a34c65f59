# After top global route

# Give the partitions back their block masters
top_restore_slices

# Summarize timing on the global routes
source [file dirname [info script]]/slice_summary.tcl
slice_summary global_route global_routing

# Check the router's gcell grid against the one the floorplan assumed
set grid [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set gcell [expr {round($::env(TOP_GCELL) * $units)}]
set pitch [expr {[lindex $grid_x 2] - [lindex $grid_x 1]}]
if {$pitch != $gcell || [lindex $grid_x 1] % $gcell != 0} {
  utl::error FLW 941 "The router's gcells ([lrange $grid_x 0 2]) are not the floorplan's $gcell from the origin"
}
