# Global-route congestion picture

read_db $::env(LAYOUT_DB)

# route again with the flow's layer settings, since the database keeps no guides
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 30 -verbose

# show the congestion heat map over the macros and cells
set ::picture $::env(PICTURE)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  save_image -resolution 6 $::picture
} false
puts "congestion_picture: $::picture"
