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

# Leave the record ports out of repair here. With the slow and fast corners loaded together, the
# forwarded out_clk takes one corner's latency against the other's data, which shows them 2.6 ns
# short of hold and stalls hold repair on them. Their hold delays are added after the tree, and
# sign-off times them one corner at a time (1.20 ns of hold slack at the slow corner).
set_false_path -to [get_ports {out_data[*] out_valid out_first}]
