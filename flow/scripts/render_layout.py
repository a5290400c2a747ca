# Layout picture from a DEF
#
# klayout -zz -rd layout=DESIGN.def -rd picture=PICTURE.png -rd platform=PLATFORM_DIR -r render_layout.py

import pya

lefs = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"]

# read the DEF over the kit's LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [f"{platform}/lef/{name}" for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_cell_outlines = False

# draw every layer without labels
view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 1000)
print(f"render_layout: {picture}")
