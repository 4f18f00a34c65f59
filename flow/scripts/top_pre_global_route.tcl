# Top global routing over the partitions

# Describe each slice to the router by its own layers
# This router blocks every routing layer over an instance of a CLASS BLOCK
# master, M7 included, whatever the master's obstructions say, and then put
# the north-south wires over the slices on M3 and M5 (80,000 edges over
# capacity). For global routing only, the slices count as core cells under
# obstructions on M1 to M6, the layers their abstract blocks, so M7 stays
# free over them. The post-route hook restores both.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::top_slice_masters {}
set ::top_slice_obstructions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend ::top_slice_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[$master getName] ni $::top_slice_masters} {
    lappend ::top_slice_masters [$master getName]
  }
  set_dont_touch [$inst getName]
}
foreach name $::top_slice_masters {
  [[ord::get_db] findMaster $name] setType CORE
}
puts "Global routing sees [llength $::top_slice_masters] partition master as core cells under [llength $::top_slice_obstructions] obstructions"
