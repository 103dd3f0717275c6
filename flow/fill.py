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
# left them under the 25% window and 35% global limits without. Metal4 takes the small squares too: with the
# large ones alone, the 800 um window over the centre channel and the macros of rows B and C, which Metal4 fill
# keeps off, held 24.88% on the fourth full pass.
metals = [
    # name, layer, keep off own shapes, blocked by macros, stages of box, step x and step y
    ("Metal1", 8, 0.6, True, [((0.3, 0.3, 4.7, 4.7), 5.0, 5.0), ((0.25, 0.84, 2.55, 2.94), 2.8, 3.78)]),
    ("Metal2", 10, 0.44, False, "gaps"),
    ("Metal3", 30, 0.5, False, [((0.6, 0.6, 3.0, 3.0), 3.6, 3.6), ((0.225, 0.225, 1.325, 1.325), 1.55, 1.55)]),
    ("Metal4", 50, 0.6, True, [((0.6, 0.6, 3.0, 3.0), 3.6, 3.6), ((0.225, 0.225, 1.325, 1.325), 1.55, 1.55)]),
    ("Metal5", 67, 0.6, False, [((0.6, 0.6, 3.0, 3.0), 3.6, 3.6)]),
    ("TopMetal1", 126, 3.5, False, [((1.5, 1.5, 7.5, 7.5), 9.0, 9.0)]),
    ("TopMetal2", 134, 3.5, False, [((1.5, 1.5, 7.5, 7.5), 9.0, 9.0)]),
]
def gaps(room, number):
    """Metal2 fill fitted to each gap between the routes. A square on one grid for the whole chip takes a gap
    only where a grid square happens to fit, and left Metal2 under its global density limit. Here each piece
    of room (0.44 um off every Metal2 shape, 0.23 um inside its tile, and only where a 1 um square fits) gets
    its own pattern origin: upright bars 2 x 5 um first (70% of an empty area, under the 75% local limit),
    then 1 x 4 um bars, then 1 um squares, 0.46 um apart. Each square is then moved down and left onto the
    5 nm grid (at most 4 nm, so at least 0.436 um stays to any route, against 0.42), and the few squares that
    pieces touching at a corner brought within 0.45 um of each other are dropped."""
    holder = layout.create_cell("fill_gaps")
    stages = [((0, 0, 2.0, 5.0), 2.6, 5.46), ((0, 0, 1.0, 4.0), 1.46, 4.46), ((0, 0, 1.0, 1.0), 1.46, 1.46)]
    for number_stage, (box, step_x, step_y) in enumerate(stages):
        cell = layout.create_cell(f"fill_gaps_{number_stage}")
        footprint = db.DBox(*box).to_itype(layout.dbu)
        cell.shapes(layout.layer(number, 22)).insert(footprint)
        left = db.Region()
        untouched = db.Region()
        holder.fill_region(room, cell.cell_index(), footprint, db.Vector(um(step_x), 0), db.Vector(0, um(step_y)),
                           None, left, db.Vector(um(0.46), um(0.46)), untouched, db.Box())
        room = left + untouched
    fill = db.Region()
    grid = um(0.005)
    for shape in holder.begin_shapes_rec(layout.layer(number, 22)):
        box = shape.shape().box.transformed(shape.trans())
        fill.insert(box.moved(-(box.left % grid), -(box.bottom % grid)))
    holder.prune_cell()
    fill.merged_semantics = False
    crowded = fill.space_check(um(0.45)).polygons(1)
    kept = fill.not_interacting(crowded)
    top.shapes(layout.layer(number, 22)).insert(kept)
    return {f"{number}/22": kept.count(), "dropped": fill.count() - kept.count()}


blocked_common = db.Region(top.bbox()) - inside + outlines["bond"].sized(um(3))
for name, number, spacing, under_macros, stages in metals:
    blocked = blocked_common.dup()
    # The I/O cells carry no Metal2 in their fillers and corners and about a tenth in their pads, so the
    # 800 um windows over the ring stayed under 25% of Metal2; Metal2 fill goes over them as over the rest
    # of the die, at the same spacing to their own Metal2, as the kit's own fill script does. Other layers
    # keep off the I/O cells.
    if name != "Metal2":
        blocked += outlines["pad"]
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
    for box, step_x, step_y in (stages if stages != "gaps" else []):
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
    if stages == "gaps":
        # each tile's room stays 0.23 um inside the tile, so that fill placed tile by tile keeps its spacing
        # across tile edges, and loses every part narrower than a 1 um fill square
        processor.var("band", um(0.23))
        processor.var("half", um(0.5))
        processor.queue(f"_output(room, ((_tile.sized(-band) & _frame) - ({taken}).sized(spacing) - blocked)"
                        ".sized(-half).sized(half))")
    else:
        processor.queue(f"_output(room, (_tile & _frame) - ({taken}).sized(spacing) - blocked)")
    processor.execute(f"{name} fill room")
    if stages == "gaps":
        counts = gaps(room, number)
    else:
        counts = place(room, "fill_" + name.lower(), [([((number, 22), box)], step_x, step_y) for box, step_x, step_y in stages],
                       spacing)
    print(f"fill: {counts} ({time.time() - start:.0f} s)", flush=True)

layout.write(out)
