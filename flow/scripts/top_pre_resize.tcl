# Top preparation for repair

# Remove the edge strip fences
# They steer global placement only. Left in place, they made the detailed
# placer refuse 1,093 repair buffers and north strip flops that lay inside a
# strip without belonging to its group.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Removed the fence [$region getName]"
  odb::dbRegion_destroy $region
}

source [file dirname [info script]]/port_registers.tcl

# Release the cells that global placement held in place
# (flow/scripts/pre_global_place.tcl: the root gates with their enable and
# drain registers, and the gates' reset register)
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  if {![regexp {^(u_root_gate_control\.gate|u_reset_control\.gate_reset)} [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  incr released
}
if {$released != 57} {
  error "Expected 57 pinned cells to release, found $released"
}
puts "Released $released pinned cells for legalization"
