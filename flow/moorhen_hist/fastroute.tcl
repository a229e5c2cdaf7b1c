# Top global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep most of Metal2 for routing. Every tile bus runs upright through the
# spine on Metal2 and Metal4, and the spine holds few cell pins, so the
# tile's 0.65 on Metal2 left 463 gcells overflowing there and 0.3 none. The
# grid's via stacks take upright tracks in each strap row, and in run R16
# the route after repair stopped with six gcells of one strap row over by
# one track at 0.3.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
