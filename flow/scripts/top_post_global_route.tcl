# After top global route

# Give the partitions back their block masters
top_restore_slices

# Summarize timing on the global routes
source [file dirname [info script]]/slice_summary.tcl
slice_summary global_route global_routing

# Count the pins over a slew or capacitance limit on the global routes
# They are left to the ECO stage on the routed database (SKIP_INCREMENTAL_REPAIR
# in the flow configuration); the count tells whether detailed routing can
# start.
foreach check {max_slew max_capacitance} {
  tee -quiet -variable text [list report_check_types -$check -violators]
  set pins [llength [lsearch -all [split $text "\n"] {*(VIOLATED)*}]]
  puts "Global routes: $pins pins over the $check limit"
}

# Check the router's gcell grid against the one the floorplan assumed
set grid [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set gcell [expr {round($::env(TOP_GCELL) * $units)}]
set pitch [expr {[lindex $grid_x 2] - [lindex $grid_x 1]}]
if {$pitch != $gcell || [lindex $grid_x 1] % $gcell != 0} {
  utl::error FLW 941 "The router's gcells ([lrange $grid_x 0 2]) are not the floorplan's $gcell from the origin"
}
