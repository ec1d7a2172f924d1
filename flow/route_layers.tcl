# Metal2 is the most crowded layer, since the cell pins sit on Metal1 and Metal2 and Metal4 are the only layers that
# cross the macro rows in the hub. Reserving more of it for the detailed router shortens detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
