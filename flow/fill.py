import math
import time
import klayout.db as db

layout = db.Layout()
layout.read(design)
top = layout.cell(top_name)
threads = int(threads)
um = lambda value: int(round(value / layout.dbu))
start = time.time()

# the kit's seal ring comes in as a subcell; its shapes go into the top cell itself
for inst in list(top.each_inst()):
    if layout.cell(inst.cell_index).name == "sealring":
        ring = inst.cell_index
        inst.flatten()
        layout.delete_cell(ring)
if len(layout.top_cells()) != 1:
    raise RuntimeError("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))


def shapes(*layers):
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return region.merged()


# fill stays 5 um inside the seal ring (Seal.b asks 4.9 um to Activ)
seal = shapes((39, 0))
if seal.is_empty():
    raise RuntimeError("no seal ring (39/0) in the layout")
inside = seal.holes().sized(um(-5))

# outlines of every placed cell, from their layouts
outlines = {"cell": db.Region(), "macro": db.Region(), "pad": db.Region(), "bond": db.Region()}
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name.startswith("VIA_"):
        continue
    if name.startswith("RM_IHPSG13"):
        kind = "macro"
    elif name.startswith("bondpad"):
        kind = "bond"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        kind = "pad"
    else:
        kind = "cell"
    outlines[kind].insert(inst.bbox())
for region in outlines.values():
    region.merge()
every_cell = outlines["cell"] + outlines["macro"] + outlines["pad"] + outlines["bond"]

x1, y1, x2, y2 = [float(value) for value in keepout.split()]
monitor = db.Region(db.Box(um(x1), um(y1), um(x2), um(y2)))


def place(region, name, stages, margin):
    holder = layout.create_cell(name)
    patterns = []
    for number, (pattern, step_x, step_y) in enumerate(stages):
        cell = layout.create_cell(f"{name}_{number}")
        footprint = db.Box()
        for (layer, datatype), box in pattern:
            cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box).to_itype(layout.dbu))
            footprint += db.DBox(*box).to_itype(layout.dbu)
        # Squares sit on the step grid from the chip's origin, offset by the box's own corner, which keeps the
        # Metal1 squares between the rails of every row. The next stage gets what is left beside this one's
        # squares, and the pieces that took none.
        left = db.Region()
        untouched = db.Region()
        holder.fill_region(region, cell.cell_index(), footprint, db.Vector(um(step_x), 0), db.Vector(0, um(step_y)),
                           footprint.p1, left, db.Vector(um(margin), um(margin)), untouched, db.Box())
        region = left + untouched
        patterns.append(cell.cell_index())
    holder.flatten(True)
    counts = {}
    for index in layout.layer_indexes():
        if not holder.shapes(index).is_empty():
            top.shapes(index).insert(holder.shapes(index))
            counts[layout.get_info(index).to_s()] = holder.shapes(index).size()
    layout.delete_cell(holder.cell_index())
    for index in patterns:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    return counts


# Activ and GatPoly fill only where no cell lies, 1.5 um off every outline (NWell, pSD and Cont spacing),
# and 12 um off the bond pads (Pad.d1R). GatPoly crosses each Activ square with a 0.2 um end cap, as in the
# kit's own pattern (GFil.j), so that both densities rise on the little room there is.
device_room = inside - every_cell.sized(um(1.5)) - outlines["bond"].sized(um(12)) - monitor
device_pattern = [((1, 22), (0.6, 0.6, 4.4, 4.4)), ((5, 22), (0.4, 1.3, 4.6, 3.7))]
counts = place(device_room, "fill_activ", [(device_pattern, 5.0, 5.0)], 0.5)
print(f"fill: {counts} ({time.time() - start:.0f} s)", flush=True)

# Metal fill is worked out in tiles, against each layer's own shapes, pins, fill blockages and slits. Metal1
# takes large squares where there is room, then squares on the row grid between the cells' rails. Metal2 and
# Metal3 also take small squares between the routes, and go over the SRAM macros too, because the routed core
# left them under the 25% window and 35% global limits without.
metals = [
    # name, layer, keep off own shapes, blocked by macros, stages of box, step x and step y
    ("Metal1", 8, 0.6, True, [((0.3, 0.3, 4.7, 4.7), 5.0, 5.0), ((0.25, 0.84, 2.55, 2.94), 2.8, 3.78)]),
    ("Metal2", 10, 0.5, False, [((0.3, 0.3, 3.3, 3.3), 3.6, 3.6), ((0.225, 0.225, 1.325, 1.325), 1.55, 1.55)]),
    ("Metal3", 30, 0.5, False, [((0.6, 0.6, 3.0, 3.0), 3.6, 3.6), ((0.225, 0.225, 1.325, 1.325), 1.55, 1.55)]),
    ("Metal4", 50, 0.6, True, [((0.6, 0.6, 3.0, 3.0), 3.6, 3.6)]),
    ("Metal5", 67, 0.6, False, [((0.6, 0.6, 3.0, 3.0), 3.6, 3.6)]),
    ("TopMetal1", 126, 3.5, False, [((1.5, 1.5, 7.5, 7.5), 9.0, 9.0)]),
    ("TopMetal2", 134, 3.5, False, [((1.5, 1.5, 7.5, 7.5), 9.0, 9.0)]),
]
blocked_common = db.Region(top.bbox()) - inside + outlines["pad"] + outlines["bond"].sized(um(3))
for name, number, spacing, under_macros, stages in metals:
    blocked = blocked_common.dup()
    if under_macros:
        blocked += outlines["macro"]
    # the process monitor's corner takes nothing below TopMetal2
    if name != "TopMetal2":
        blocked += monitor
    blocked.merge()

    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.frame = top.dbbox()
    # tiles on whole steps of every stage, so no square is cut at a tile edge
    tile = [1, 1]
    for box, step_x, step_y in stages:
        tile = [math.lcm(tile[0], um(step_x)), math.lcm(tile[1], um(step_y))]
    processor.tile_size(*[layout.dbu * size * max(1, round(um(200) / size)) for size in tile])
    processor.tile_origin(0, 0)
    processor.tile_border(spacing + 1, spacing + 1)
    terms = []
    for datatype in (0, 2, 23, 24):
        index = layout.find_layer(number, datatype)
        if index is not None:
            processor.input(f"m{datatype}", layout, top.cell_index(), index)
            terms.append(f"m{datatype}")
    blocker = layout.find_layer(160, 0)
    if blocker is not None:
        processor.input("nofill", layout, top.cell_index(), blocker)
        terms.append("nofill")
    processor.input("blocked", blocked)
    processor.var("spacing", um(spacing))
    room = db.Region()
    processor.output("room", room)
    taken = " + ".join(terms)
    processor.queue(f"_output(room, (_tile & _frame) - ({taken}).sized(spacing) - blocked)")
    processor.execute(f"{name} fill room")
    counts = place(room, "fill_" + name.lower(), [([((number, 22), box)], step_x, step_y) for box, step_x, step_y in stages],
                   spacing)
    print(f"fill: {counts} ({time.time() - start:.0f} s)", flush=True)

layout.write(out)
