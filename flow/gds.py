import os
import klayout.db as db

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"

# LEF paths in the technology count from the DEF's folder, so the flow names them in full
config.lef_files = [line.strip() for line in open(lefs) if line.strip()]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(design, options)
top = layout.cell(top_name)

# cell views from their GDS, keeping the vias that the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in [line.strip() for line in open(gds_files) if line.strip()]:
    layout.read(name)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# The map puts port names on datatype 25, which the kit's LVS reads. Magic takes a port only from a label on the
# pin layer itself (datatype 2), so each name is copied there too.
chip = result.top_cell()
for index in list(result.layer_indexes()):
    info = result.get_info(index)
    if info.datatype == 25:
        pin_layer = result.layer(info.layer, 2)
        for shape in chip.shapes(index).each(db.Shapes.STexts):
            chip.shapes(pin_layer).insert(shape.text)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(empty)[:20])}")
result.write(out)
