import collections
import csv
import re
import klayout.db as db
import klayout.lay as lay

# run by klayout -zz -r flow/unit_image.py -rd prefix=FOLDER/image/STAGE -rd report=TXT -rd out=PNG [-rd title=TEXT]
units = {
    "adc_rx": ("adc_rx", "adc_reset"),
    "biquad": ("biquad",),
    "detector": ("detector",),
    "history": ("history",),
    "queue": ("queue", "queue_mem"),
    "projection": ("projection",),
    "overlap": ("overlap",),
    "classifier": ("classifier", "centroid_arbiter"),
    "supervisor": ("supervisor",),
    "events": ("event_fifo", "event_tx", "event_mem"),
    "spi and csr": ("spi_slave", "csr"),
    "mbist": ("mbist",),
    "filter wrapper": ("filter_mem",),
    "history wrappers": ("history_mem_0", "history_mem_1", "history_mem_2"),
    "centroid wrappers": ("centroid_mem_0", "centroid_mem_1", "centroid_mem_2"),
    "basis wrapper": ("basis_mem",),
    "enable map": ("enable_map",),
    "macro outputs": ("dout",),
    "core registers": ("",),
}
colours = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45,
           0xfabed4, 0x469990, 0x9a6324, 0x800000, 0xaaffc3, 0x808000, 0x000075, 0xa9a9a9, 0x000000, 0xdcbeff]
group_of = {module: group for group, modules in units.items() for module in modules}
unassigned = "unassigned"


def module_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 2:
        return None
    if parts[1].startswith("u_") and len(parts) > 2:
        return parts[1][2:]
    if parts[1].startswith(("enable_map", "active_enable")):
        return "enable_map"
    if re.match(r"(filter|history\d|centroid\d|basis|queue|event)_dout", parts[1]):
        return "dout"
    return ""


# cells, with the unit that the name gives
cells = []
with open(f"{prefix}.cells.csv") as handle:
    for row in csv.DictReader(handle):
        module = module_of(row["name"])
        cells.append({"name": row["name"], "macro": row["kind"] == "macro", "module": module,
                      "box": tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))})

nets = []
with open(f"{prefix}.nets.csv") as handle:
    for line in handle:
        fields = line.split()
        pins = [tuple(int(value) for value in pin.split(":")) for pin in fields[2:]]
        nets.append((fields[0], int(fields[1]), pins))

# Cells that synthesis renamed take the unit that most of their neighbours have, over nets of 16 pins or fewer,
# one ring of neighbours at a time outward from the named cells. Macros take no part, because their pins join
# several units.
neighbours = collections.defaultdict(list)
for name, driver, pins in nets:
    members = [pin[0] for pin in pins if not cells[pin[0]]["macro"]]
    if len(members) > 16:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)
for _ in range(200):
    changes = {}
    for index, cell in enumerate(cells):
        if cell["module"] is not None or cell["macro"]:
            continue
        votes = collections.Counter(cells[other]["module"] for other in neighbours[index]
                                    if cells[other]["module"] is not None and not cells[other]["macro"])
        if votes:
            changes[index] = votes.most_common(1)[0][0]
    if not changes:
        break
    for index, module in changes.items():
        cells[index]["module"] = module
for cell in cells:
    cell["group"] = group_of.get(cell["module"], unassigned) if not cell["macro"] else "macro"

# macro rows, with rows closer than 20 um taken as one
outline = {}
with open(f"{prefix}.outline.txt") as handle:
    for line in handle:
        fields = line.split()
        outline.setdefault(fields[0], []).append([int(value) for value in fields[1:5]])
core = outline["core"][0]
rows = []
for cell in sorted((cell for cell in cells if cell["macro"]), key=lambda cell: cell["box"][1]):
    bottom, top = cell["box"][1], cell["box"][3]
    if rows and bottom <= rows[-1][1] + 20000:
        rows[-1] = [min(rows[-1][0], bottom), max(rows[-1][1], top), rows[-1][2] + [cell["module"]]]
    else:
        rows.append([bottom, top, [cell["module"]]])

# nets with pins on both sides of a row, counted by the unit of the driving cell
crossings = collections.defaultdict(collections.Counter)
pairs = collections.defaultdict(collections.Counter)
for name, driver, pins in nets:
    if driver < 0:
        continue
    unit = cells[pins[driver][0]]["group"]
    low = min(pin[2] for pin in pins)
    high = max(pin[2] for pin in pins)
    for number, (bottom, top, members) in enumerate(rows):
        if low < bottom and high > top:
            crossings[number][unit] += 1
            loads = {cells[pin[0]]["group"] for number_of_pin, pin in enumerate(pins) if number_of_pin != driver}
            for load in loads:
                pairs[number][(unit, load)] += 1

counts = collections.Counter(cell["group"] for cell in cells if not cell["macro"])
middle = [core[0] + (core[2] - core[0]) * 0.4, core[0] + (core[2] - core[0]) * 0.6]
in_middle = collections.Counter(cell["group"] for cell in cells if not cell["macro"]
                                and middle[0] <= (cell["box"][0] + cell["box"][2]) / 2 <= middle[1])
names = [" ".join(members) for bottom, top, members in rows]
with open(report, "w") as handle:
    handle.write("rows from south: " + "; ".join(f"{number} ({name}, y {bottom / 1000:.0f} to {top / 1000:.0f} um)"
                                               for number, (name, (bottom, top, members)) in
                                               enumerate(zip(names, rows))) + "\n")
    handle.write("row N: nets with pins on both sides of the row, by the unit of their driver\n"
                 "middle: share of the unit's cells in the middle fifth of the core's width\n\n")
    header = f"{'unit':20s} {'cells':>6s} {'middle':>7s}" + "".join(f" {'row ' + str(n):>7s}" for n in range(len(rows)))
    handle.write(header + "\n")
    for group in list(units) + [unassigned]:
        handle.write(f"{group:20s} {counts[group]:6d} {in_middle[group] / max(counts[group], 1):7.2f}"
                     + "".join(f" {crossings[n][group]:7d}" for n in range(len(rows))) + "\n")
    handle.write(f"{'total':20s} {sum(counts.values()):6d} {sum(in_middle.values()) / sum(counts.values()):7.2f}"
                 + "".join(f" {sum(crossings[n].values()):7d}" for n in range(len(rows))) + "\n")
    for number in range(len(rows)):
        if pairs[number]:
            handle.write(f"\nrow {number}, driver to load units: "
                         + ", ".join(f"{driver} to {load} {count}" for (driver, load), count in pairs[number].most_common(12))
                         + "\n")

# picture: one layer for each unit, macros grey, legend east of the core
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
groups = list(units) + [unassigned]
layer_of = {group: layout.layer(number + 1, 0) for number, group in enumerate(groups)}
macro_layer = layout.layer(100, 0)
frame_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
for cell in cells:
    layer = macro_layer if cell["macro"] else layer_of[cell["group"]]
    top.shapes(layer).insert(db.Box(*cell["box"]))
top.shapes(frame_layer).insert(db.Box(*core))
for box in outline.get("blockage", []):
    top.shapes(frame_layer).insert(db.Box(*box))
step = (core[3] - core[1]) // 24
for number, group in enumerate(groups):
    x = core[2] + step
    y = core[3] - (number + 1) * step
    top.shapes(layer_of[group]).insert(db.Box(x, y, x + step * 6 // 10, y + step * 6 // 10))
    text = db.Text(f"{group} ({counts[group]})", x + step, y + step // 10)
    text.size = step // 2
    top.shapes(text_layer).insert(text)

if "title" in globals() and title:
    text = db.Text(title, core[2] + step, core[1] + step // 2)
    top.shapes(text_layer).insert(text)

view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-font", "0"), ("apply-text-trans", "true"), ("default-text-size", str(step / 2000)),
                   ("text-color", "#000000")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for number, group in enumerate(groups):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.fill_color = node.frame_color = colours[number] if group != unassigned else 0xe0e0e0
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for source, fill, frame, pattern in (("100/0", 0xd0d0d0, 0x606060, 0), ("101/0", 0x000000, 0x000000, 1),
                                     ("102/0", 0x000000, 0x000000, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(core[0] / 1000 - 20, core[1] / 1000 - 20, core[2] / 1000 + 13 * step / 1000, core[3] / 1000 + 20))
view.save_image(out, 2200, 1600)
