# The placer plans against derated tracks and global routing uses them all.
# The floorplan stage's adjustments stay in the database, and the placer's routability
# mode reads them: with these it spread the cells more (overflow 9,533 against 12,805 on
# the trees of runs grt-21 and grt-26, ties and clock leaves alike; 9,388 in run grt-28). Global routing sets
# its own in global_route_layers.tcl.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
