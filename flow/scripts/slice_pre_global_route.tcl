# Slice global routing adjustments

# Derate M2 by a quarter and the upper layers by a fifth
# The platform's quarter on every layer left 18 edges over capacity beside the
# client table, where the hold buffers of its inputs crowd, after 30
# iterations. The placer reads the floorplan's settings, so these are set here.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.20
