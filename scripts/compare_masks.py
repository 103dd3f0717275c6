import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

KIT_TECHNOLOGY = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt"
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


class MaskError(Exception):
    pass


def read_kit(pdk_root):
    technology = db.Technology()
    technology.load(os.path.join(pdk_root, KIT_TECHNOLOGY))

    # names and purposes of every layer/datatype, as the technology's layer properties give them
    names = {}
    for properties in tree.parse(technology.eff_layer_properties_file()).iter("properties"):
        name = properties.findtext("name")
        match = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name

    # The classification comes from the kit's LEF/DEF stream map, named by the same technology. Every layer
    # that the map gives a routing or cut purpose (NET, VIA) is back end, with each datatype that the layer
    # properties name for it (drawing, pin, filler, nofill, text and the rest). The map's COMP, DIEAREA and
    # NAME COMP rows (prBoundary and TEXT) carry no mask. Everything else counts as front end, markers included.
    back_end = set()
    informational = set()
    options = technology.load_layout_options
    map_file = os.path.join(technology.base_path(), options.lefdef_config.map_file)
    for line in open(map_file):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = fields
        if "NET" in purposes or "VIA" in purposes:
            back_end.add(int(layer))
        elif name in ("COMP", "DIEAREA") or purposes == "COMP":
            informational.add(names[(int(layer), int(datatype))].split(".")[0])
    if not back_end or not informational:
        raise MaskError(f"no routing or boundary layers in {map_file}")

    def classify(layer, datatype):
        name = names.get((layer, datatype))
        if name is None:
            return "unknown"
        if layer in back_end:
            return "back end"
        if name.split(".")[0] in informational:
            return "informational"
        return "front end"

    return names, classify


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise MaskError(f"no top cell {top_name} in {path}")
    return layout, layout.cell(top_name)


def flat_counts(layout, top):
    # flat polygon count per layer from each cell's own shapes times its placements under the top cell
    placements = {top.cell_index(): 1}
    for index in top.called_cells():
        placements[index] = 0
    for index in layout.each_cell_top_down():
        if placements.get(index):
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.size()
    counts = {}
    for index, placed in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            polygons = shapes.size() - sum(1 for text in shapes.each(db.Shapes.STexts))
            key = (layout.get_info(layer).layer, layout.get_info(layer).datatype)
            counts[key] = counts.get(key, 0) + polygons * placed
    return counts


def placement(layout, instance):
    # A magnified or rotated instance is never set aside, because its printed transformation is rounded.
    if instance.is_complex():
        return None
    text = instance.cell_inst.to_s()
    return layout.cell(instance.cell_index).name, text[text.index(" "):]


def set_aside(layout, top, shared):
    common = layout.create_cell(layout.unique_cell_name(f"{top.name}_common"))
    remaining = dict(shared)
    moved = []
    kept = []
    for instance in top.each_inst():
        key = placement(layout, instance)
        if key and remaining.get(key):
            remaining[key] -= 1
            moved.append(instance.cell_inst)
        else:
            kept.append(instance.cell_inst)
    top.clear_insts()
    for array in moved:
        common.insert(array)
    for array in kept:
        top.insert(array)
    return common


def compare(arguments):
    names, classify = read_kit(arguments.pdk_root)
    start = time.time()
    base, base_top = load(arguments.base, arguments.top)
    new, new_top = load(arguments.new, arguments.top)

    layers = set()
    for layout, top in ((base, base_top), (new, new_top)):
        for index in layout.layer_indexes():
            if not top.begin_shapes_rec(index).at_end():
                layers.add((layout.get_info(index).layer, layout.get_info(index).datatype))
    layers = sorted(layers)
    if not layers:
        raise MaskError(f"no shapes under {arguments.top} in either file")
    for info in [base.get_info(index) for index in base.layer_indexes()]:
        new.layer(info)
    for info in [new.get_info(index) for index in new.layer_indexes()]:
        base.layer(info)
    base_counts = flat_counts(base, base_top)
    new_counts = flat_counts(new, new_top)
    read_time = time.time() - start

    # An instance placed alike in both top cells, of a cell that is the same in both files down to its leaves,
    # is set aside with its like. With C for the shapes set aside and A, B for the rest, the flattened XOR is
    # (A ^ B) - C, so only the rest is compared in tiles and C is read back where that XOR is not empty. This
    # keeps the SRAM arrays and the standard cells out of the tiles.
    flags = db.LayoutDiff.Silent | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
    placed = {base.cell(index).name for index in base_top.each_child_cell()}
    placed &= {new.cell(index).name for index in new_top.each_child_cell()}
    same = {name for name in placed if db.LayoutDiff().compare(base.cell(name), new.cell(name), flags)}
    if base.dbu != new.dbu:
        same = set()
    counts = []
    for layout, top in ((base, base_top), (new, new_top)):
        counts.append({})
        for instance in top.each_inst():
            key = placement(layout, instance)
            if key and key[0] in same:
                counts[-1][key] = counts[-1].get(key, 0) + 1
    shared = {key: min(number, counts[1].get(key, 0)) for key, number in counts[0].items()}
    base_common = set_aside(base, base_top, shared)
    set_aside(new, new_top, shared)
    split_time = time.time() - start - read_time

    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = base.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    differences = {}
    for number, key in enumerate(layers):
        processor.input(f"base{number}", base_top.begin_shapes_rec(base.layer(*key)))
        processor.input(f"new{number}", new_top.begin_shapes_rec(new.layer(*key)))
        differences[key] = db.Region()
        processor.output(f"difference{number}", differences[key])
        processor.queue(f"var xor = base{number} ^ new{number}; _output(difference{number}, _tile ? xor & _tile : xor)")
    processor.execute("mask comparison")

    # texts make no mask, and regions leave them out
    xor_areas = {}
    for key, difference in differences.items():
        xor_areas[key] = 0
        if not difference.is_empty():
            shapes = base_common.begin_shapes_rec(base.layer(*key))
            shapes.region = difference.merged()
            xor_areas[key] = (difference - db.Region(shapes)).area()
    xor_time = time.time() - start - read_time - split_time

    lines = [f"base {arguments.base}", f"new  {arguments.new}", f"top cell {arguments.top}, database unit "
             f"{base.dbu:g} um (new {new.dbu:g} um), {len(layers)} layers, "
             f"{sum(shared.values())} instances alike in both set aside", ""]
    lines.append(f"{'layer':24} {'gds':>8} {'class':>13} {'base polygons':>14} {'new polygons':>14} {'xor um2':>16}")
    square = base.dbu * base.dbu
    differing = []
    for key in layers:
        kind = classify(*key)
        lines.append(f"{names.get(key, 'unknown'):24} {key[0]:>4}/{key[1]:<3} {kind:>13} {base_counts.get(key, 0):>14} "
                     f"{new_counts.get(key, 0):>14} {xor_areas[key] * square:>16.6f}")
        if xor_areas[key] != 0:
            differing.append((key, kind))

    def listed(entries):
        return ", ".join(f"{names.get(key, 'unknown')} {key[0]}/{key[1]}" for key, kind in entries) or "none"

    # an unknown layer fails like a front-end one, since a layer that cannot be classified must not pass
    front_end = [(key, kind) for key, kind in differing if kind in ("front end", "unknown")]
    lines.append("")
    lines.append(f"differing: {listed(differing)}")
    lines.append(f"time: {read_time:.0f} s to read and count, {split_time:.0f} s to set aside, {xor_time:.0f} s to compare "
                 f"on {arguments.threads} threads, {time.time() - start:.0f} s in all")
    if front_end:
        lines.append(f"FAIL: front-end layers differ: {listed(front_end)}")
    else:
        lines.append("PASS: no layer below Metal1 differs")
    return lines, not front_end


def fault(arguments):
    layout, top = load(arguments.base, arguments.top)
    site = int(round(SITE_WIDTH / layout.dbu))

    if arguments.kind == "cell-moved":
        boundary = layout.layer(189, 4)
        devices = [layout.layer(5, 0), layout.layer(6, 0)]
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            logic = not re.search(r"_(fill|decap)", cell.name)
            if logic and cell.bbox_per_layer(boundary).height() == round(ROW_HEIGHT / layout.dbu) and \
                    not any(cell.shapes(layer).is_empty() for layer in devices):
                break
        else:
            raise MaskError(f"no standard cell with transistors in {arguments.top}")
        before = instance.dcplx_trans.disp
        instance.transform(db.Trans(db.Vector(arguments.sites * site, 0)))
        message = (f"moved {cell.name} from ({before.x:.3f}, {before.y:.3f}) by {arguments.sites} sites "
                   f"({arguments.sites * SITE_WIDTH:.2f} um) east")

    else:
        # The rectangle goes where no Metal2 lies, nearest to the centre, so that it changes the merged layer.
        metal2 = [layout.layer(10, 0), layout.layer(10, 22)]
        center = top.bbox().center()
        step = 10 * site
        offsets = sorted(((x, y) for x in range(-200, 201) for y in range(-200, 201)), key=lambda o: max(map(abs, o)))
        for x, y in offsets:
            corner = center + db.Vector(x * step, y * step)
            rectangle = db.Box(corner, corner + db.Vector(2 * site, site))
            if all(top.begin_shapes_rec_touching(layer, rectangle.enlarged(site, site)).at_end() for layer in metal2):
                break
        else:
            raise MaskError("no free room for a Metal2 rectangle")
        top.shapes(metal2[0]).insert(rectangle)
        message = f"added Metal2 rectangle {rectangle.to_dtype(layout.dbu)}"

    layout.write(arguments.out)
    return [message, f"wrote {arguments.out}"], True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="dursley_chip")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    commands = parser.add_subparsers(dest="command", required=True)

    comparison = commands.add_parser("compare")
    comparison.add_argument("base")
    comparison.add_argument("new")
    comparison.add_argument("--threads", type=int, default=4)
    comparison.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    comparison.add_argument("--report")

    copy = commands.add_parser("fault")
    copy.add_argument("kind", choices=["cell-moved", "metal2-added"])
    copy.add_argument("base")
    copy.add_argument("out")
    copy.add_argument("--sites", type=int, default=3)
    arguments = parser.parse_args()

    try:
        lines, passed = compare(arguments) if arguments.command == "compare" else fault(arguments)
    except (MaskError, RuntimeError) as error:
        lines, passed = [f"FAIL: {error}"], False
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if getattr(arguments, "report", None):
        with open(arguments.report, "w") as report:
            report.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
