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
