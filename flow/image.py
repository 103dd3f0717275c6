import os
import klayout.db as db
import klayout.lay as lay

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [line.strip() for line in open(lefs) if line.strip()]
config.map_files = [f"{platform}/sg13g2.map"]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
options.lefdef_config = config

view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("ghost-cells-visible", "false")):
    view.set_config(key, value)
view.load_layout(layout, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")

# cell and macro outlines filled, above the kit's layers
outline = lay.LayerPropertiesNode()
outline.source = "235/0"
outline.fill_color = 0x6a9fd8
outline.frame_color = 0x2b5c9e
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 1600)
