import os
import re
import subprocess
import sys

import klayout.db as db

views = sys.argv[1]
work = sys.argv[2]
top = "dursley_chip"
corners = {"typical": "typ_1p20V_25C", "slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
nominal = {"typical": (1.20, 25.0), "slow": (1.08, 125.0), "fast": (1.32, -40.0)}
modes = ["func", "shift"]
os.makedirs(work, exist_ok=True)
problems = []


def fail(text):
    problems.append(text)
    print(f"FAIL {text}")


def view(name):
    path = os.path.join(views, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{name}: missing or empty")
        return None
    return path


# one openroad session a reading, so that no mode or corner sees another's
def session(name, netlist, corner="typical", sdc=None, spef=None):
    environment = dict(os.environ, READBACK_VIEWS=views, READBACK_NETLIST=netlist, READBACK_CORNER=corner)
    if sdc:
        environment["READBACK_SDC"] = sdc
    if spef:
        environment["READBACK_SPEF"] = spef
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/handoff_readback.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = open(log).read()
    if result.returncode != 0 or "[ERROR" in text:
        error = re.search(r"^.*\[ERROR.*$", text, re.M)
        fail(f"{name}: openroad stopped ({error.group(0).strip() if error else 'exit ' + str(result.returncode)}), see {log}")
        return None
    return text


def figure(text, key):
    found = re.search(rf"^readback: {key} (\d+)$", text, re.M)
    return int(found.group(1)) if found else None


def between(text, key):
    found = re.search(rf"^readback: {key} begin$(.*?)^readback: {key} end$", text, re.M | re.S)
    return found.group(1) if found else None


# netlists against the kit's LEF and Liberty
counts = {}
ports = {}
for netlist in [f"{top}.v", f"{top}.fill.v"]:
    if view(netlist) is None:
        continue
    text = session(netlist.replace(".", "_"), netlist)
    if text is None:
        continue
    counts[netlist] = (figure(text, "instances"), figure(text, "fill"), figure(text, "ports"))
    names = re.search(r"^readback: port names (.*)$", text, re.M)
    ports[netlist] = set(re.sub(r"[{}\\]", "", names.group(1)).split()) if names else set()
    print(f"{netlist}: links, {counts[netlist][0]} instances, {counts[netlist][1]} fill cells, "
          f"{counts[netlist][2]} ports")
if len(counts) == 2:
    plain, filled = counts[f"{top}.v"], counts[f"{top}.fill.v"]
    if plain[1] != 0:
        fail(f"{top}.v holds {plain[1]} fill cells")
    if filled[1] == 0:
        fail(f"{top}.fill.v holds no fill cell")
    if plain[0] + filled[1] != filled[0]:
        fail(f"{top}.v has {plain[0]} instances and {top}.fill.v {filled[0]}, of which {filled[1]} fill")
if view(f"{top}.pg.v") is not None:
    text = open(os.path.join(views, f"{top}.pg.v")).read()
    if not re.search(r"\.VDD\(VDD\)", text) and not re.search(r"\.vdd\(VDD\)", text):
        fail(f"{top}.pg.v: no supply connection")

# abstract
lef_path = view(f"{top}.lef")
lef_size = None
lef_pins = {}
lef_signals = set()
if lef_path:
    text = open(lef_path).read()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = re.search(rf"^MACRO {top}$(.*?)^END {top}$", text, re.M | re.S)
    if not macro:
        fail(f"{top}.lef: no MACRO {top}")
    else:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
        lef_size = (float(size.group(1)), float(size.group(2))) if size else None
        for pin in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", macro.group(1), re.M | re.S):
            if re.search(r"USE SIGNAL", pin.group(2)):
                lef_signals.add(pin.group(1))
            shapes = []
            for port in re.finditer(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", pin.group(2)):
                for rect in re.finditer(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", port.group(2)):
                    shapes.append((port.group(1), *map(float, rect.groups())))
            lef_pins[pin.group(1)] = shapes
        print(f"{top}.lef: {lef_size[0]} x {lef_size[1]} um, {len(lef_pins)} pins" if lef_size else
              f"{top}.lef: no SIZE")
        if lef_size is None:
            fail(f"{top}.lef: no SIZE")

# the netlists' ports are the abstract's signal pins
for netlist, names in ports.items():
    if lef_pins and names != lef_signals:
        fail(f"{netlist}: ports differ from the abstract's signal pins ({' '.join(sorted(names ^ lef_signals)[:6])})")

# layout, against the abstract: the top cell's outline and a label of each pin inside each of its shapes
gds_path = view(f"{top}.gds")
if gds_path and lef_size:
    label_layer = {}
    for line in open(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map")):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
            label_layer[(int(fields[2]), int(fields[3]))] = fields[1][:-4]
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{top}.gds: top cells {' '.join(tops)}")
    cell = layout.cell(top)
    if cell is not None:
        box = cell.dbbox()
        print(f"{top}.gds: {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})")
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - lef_size[0]) > 0.001 \
                or abs(box.height() - lef_size[1]) > 0.001:
            fail(f"{top}.gds is {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}),"
                 f" the abstract {lef_size[0]} x {lef_size[1]} um")
        labels = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in label_layer:
                continue
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.dtext
                labels.setdefault(text.string, []).append((label_layer[(info.layer, info.datatype)], text.x, text.y))
        print(f"{top}.gds: {len(labels)} pin names, {sum(len(places) for places in labels.values())} labels")
        for name in sorted(set(labels) - set(lef_pins)):
            fail(f"{top}.gds: pin {name} is not in the abstract")
        for name, shapes in sorted(lef_pins.items()):
            if name not in labels:
                fail(f"{top}.lef: pin {name} has no label in the layout")
                continue
            for layer, left, bottom, right, upper in shapes:
                if not any(label == layer and left <= x <= right and bottom <= y <= upper
                           for label, x, y in labels[name]):
                    fail(f"{top}.lef: pin {name} on {layer} at ({left}, {bottom}) has no label there in the layout")

# timing models: one corner each, and the same ports as the abstract
latency = {}
for corner, name in corners.items():
    path = view(f"{top}_{name}.lib")
    if path is None:
        continue
    text = open(path).read()
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    if not voltage or not temperature or (float(voltage.group(1)), float(temperature.group(1))) != nominal[corner]:
        fail(f"{top}_{name}.lib: not written at {nominal[corner][0]} V and {nominal[corner][1]} C")
    pins = set(re.findall(r'pin\("([^"]+)"\)', text))
    if lef_pins and pins != set(lef_pins):
        fail(f"{top}_{name}.lib: pins differ from the abstract ({' '.join(sorted(pins ^ set(lef_pins))[:6])})")
    clock = re.search(r'pin\("clk_core"\).*?max_clock_tree_path.*?cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)',
                      text, re.S)
    if clock:
        latency[corner] = float(clock.group(1))
        print(f"{top}_{name}.lib: {len(pins)} pins, clk_core latest insertion {latency[corner]} ns")
    else:
        fail(f"{top}_{name}.lib: no clock tree path on clk_core")
# With several corners in one session the fast view takes the slow delays, so the views must be ordered.
if len(latency) == 3 and not latency["fast"] < latency["typical"] < latency["slow"]:
    fail(f"clock insertion of the views is not ordered fast < typical < slow: {latency}")

# the net on each pin of the plain netlist's instances, and the count of pins and ports on each net
connected = {}
net_pins = {}
if view(f"{top}.v") is not None:
    netlist = open(view(f"{top}.v")).read()
    for instance, pins in re.findall(r"^\s*\S+\s+(\S+)\s*\((.*?)\);", netlist, re.M | re.S):
        joined = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s)]+)", pins))
        connected[instance.replace("\\", "")] = joined
        for net in joined.values():
            net_pins[net] = net_pins.get(net, 0) + 1
    for net in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\S+);", netlist, re.M):
        net_pins[net] = net_pins.get(net, 0) + 1


# An output left open has no wire, and nor has one whose net reaches no other pin, as a tie net has once a
# metal change took every spare input off it.
def open_output(driver):
    instance, _, pin = driver.rpartition("/")
    if instance not in connected:
        return False
    net = connected[instance].get(pin)
    return net is None or net_pins.get(net) == 1


# parasitics, each corner on the plain netlist
for corner, name in corners.items():
    spef = f"{top}_{name}.spef"
    if view(spef) is None or view(f"{top}.v") is None:
        continue
    text = session(f"spef_{corner}", f"{top}.v", corner=corner, spef=spef)
    if text is None:
        continue
    warnings = re.findall(r"^.*\[WARNING.*$", between(text, "spef") or "", re.M)
    if between(text, "spef") is None or warnings:
        fail(f"{spef}: {warnings[0].strip() if warnings else 'not read'}")
    # Only drivers without wire may go without parasitics: the tree's dummy loads, the pads and ports
    # that join their bond pads by abutment, and outputs left open in the netlist (the spare cells').
    listed = re.search(r"^Found (\d+) unannotated drivers\.$(.*?)^Found \d+ partially", text, re.M | re.S)
    if not listed:
        fail(f"{spef}: no annotation report")
        continue
    drivers = [line.strip().replace("\\", "") for line in listed.group(2).splitlines() if line.strip()]
    wireless = [driver for driver in drivers if re.match(r"^clkload\d+/[XY]$", driver)
                or driver.endswith("/pad") or driver in lef_pins or open_output(driver)]
    print(f"{spef}: read, {len(drivers)} unannotated drivers, all without wire" if len(wireless) == len(drivers)
          else f"{spef}: read, {len(drivers) - len(wireless)} of {len(drivers)} unannotated drivers have wire")
    for driver in sorted(set(drivers) - set(wireless))[:5]:
        fail(f"{spef}: {driver} is not annotated")

# constraints of each mode on the final netlist
for mode in modes:
    sdc = f"{top}.{mode}.sdc"
    if view(sdc) is None or view(f"{top}.v") is None:
        continue
    text = session(f"sdc_{mode}", f"{top}.v", sdc=sdc)
    if text is None:
        continue
    read = between(text, "sdc")
    warnings = re.findall(r"^.*\[WARNING.*$", read or "", re.M)
    print(f"{sdc}: read on {top}.v, {figure(text, 'clocks')} clocks, {len(warnings)} warnings")
    if read is None or warnings:
        fail(f"{sdc}: {warnings[0].strip() if warnings else 'not read'}")

print("HANDOFF READBACK FAIL" if problems else "HANDOFF READBACK PASS")
sys.exit(1 if problems else 0)
