# Layer adjustments for global routing

# Derate the lower layers most, because crowding Metal2 slows detailed routing far more than it
# helps.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Keep every clock net on Metal4 and Metal5, which have a quarter of the resistance of Metal2 and
# carry little else.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
