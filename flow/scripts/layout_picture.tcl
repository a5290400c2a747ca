# Layout picture

read_db $::env(LAYOUT_DB)

# Show cells and macros over the lower metals, without fill cells and the grid above Metal4, and
# write a PNG.
# The GUI needs a display, so run this under xvfb-run.
set ::picture $::env(PICTURE)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal5" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 3.5 $::picture
} false
puts "layout_picture: $::picture"
