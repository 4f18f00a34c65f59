# Top global routing over the partitions

# Describe each slice to the router by its own layers
# This router blocks every routing layer over an instance of a CLASS BLOCK
# master, M7 included, whatever the master's obstructions say, and then put
# the north-south wires over the slices on M3 and M5 (80,000 edges over
# capacity). For the whole global-route stage, repairs and their incremental
# routes included, the slices count as core cells under obstructions on M1 to
# M6, the layers their abstract blocks, so M7 stays free over them. The
# placer and placement checks see them as blocks again while they run, and
# the stage's last hook restores them before the database is written.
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
}
# The slices are not marked dont_touch: a dont_touch instance's pins take no
# buffer, and the repair on the global routes stopped on the first slice
# input whose net it had to buffer (RSZ-3006, run T12-R). The resizer has no
# other master for a slice, so it cannot resize one, and the placer and its
# checks see the slices as blocks (below).
proc top_slices_as {type} {
  foreach name $::top_slice_masters {
    [[ord::get_db] findMaster $name] setType $type
  }
}
top_slices_as CORE
puts "Global routing sees [llength $::top_slice_masters] partition master as core cells under [llength $::top_slice_obstructions] obstructions"

# Show the placer and the placement checks blocks
foreach command {detailed_placement check_placement} {
  rename $command top_stock_$command
  proc $command {args} [format {
    top_slices_as BLOCK
    set failed [catch {top_stock_%s {*}$args} result options]
    top_slices_as CORE
    return -options $options $result
  } $command]
}

# Restore the partitions at the end of the stage
proc top_restore_slices {} {
  top_slices_as BLOCK
  foreach obstruction $::top_slice_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::top_slice_obstructions {}
  foreach command {detailed_placement check_placement} {
    rename $command {}
    rename top_stock_$command $command
  }
  puts "Restored [llength $::top_slice_masters] partition master as blocks"
}

# Take the non-default rules off the clock nets
# The router spent 30 iterations on the clock nets' double spacing before it
# dropped one rule and converged, 26 minutes in all.
set relaxed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "Took the non-default rule off $relaxed clock nets"
