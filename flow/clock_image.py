import klayout.db as db
import klayout.lay as lay

# drawn from the segments that clock_image_dump.py writes, one layer of the picture per kind
colours = {"core": (0xffffff, 0x888888), "macro": (0xc6d2e4, 0x7a8aa6), "Metal1": (0x999999, 0x999999),
           "Metal2": (0x2e8b57, 0x2e8b57), "Metal3": (0xd2691e, 0xd2691e), "Metal4": (0x8a2be2, 0x8a2be2),
           "Metal5": (0x000000, 0x000000), "mark": (0xe00000, 0xe00000)}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, start=1)}
for line in open(f"{prefix}.clock.csv"):
    kind, layer, x0, y0, x1, y1 = line.strip().split(",")
    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
    if kind == "wire":
        top.shapes(layers[layer]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 2.0))
    elif kind == "mark":
        top.shapes(layers["mark"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 6.0))
    else:
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "clock"
for name, (fill, frame) in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layers[name] + 1}/0"
    node.source_layer_index = layers[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if name in ("core", "macro", "mark") else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(top.dbbox().enlarged(20, 20))
view.save_image(out, 900, 900)
print(f"clock image: {out}")
