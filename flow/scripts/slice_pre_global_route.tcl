# Slice global routing adjustments

# Derate M2 by a quarter and the upper layers by a fifth
# The platform's quarter on every layer left 18 edges over capacity beside the
# client table, where the hold buffers of its inputs crowd, after 30
# iterations. The placer reads the floorplan's settings, so these are set here.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.20

# Take the clock tree's non-default rules off
# With the double-spaced clock nets of the tree builder, the global router
# stopped at once with GRT-0229 (vertical edge usage 2,612 against 2,600 at
# the stacked profile-entry clock buffers near x 93 um), while the same
# database routed with no overflow once the rules were taken off.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Took the non-default rule off $ndr_nets clock nets"
