import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--full", required=True)
parser.add_argument("--limit", action="append", default=[])
parser.add_argument("--annotated", type=float, default=95.0)
parser.add_argument("reports", nargs="+")
arguments = parser.parse_args()

groups = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
problems = []


def read_report(path):
    figures = {}
    counts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error}")
        return None
    for line in lines:
        fields = line.split()
        if len(fields) >= 5 and fields[0] in groups:
            try:
                figures[fields[0]] = [float(value) * 1000.0 for value in fields[1:5]]
            except ValueError:
                problems.append(f"{path}: cannot read '{line}'")
        elif len(fields) == 2 and fields[0] in ("saif", "unannotated") and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    missing = [group for group in groups if group not in figures]
    if missing or "saif" not in counts or "unannotated" not in counts:
        problems.append(f"{path}: missing {' '.join(missing) or 'the annotation counts'}")
        return None
    figures["annotated"] = 100.0 * counts["saif"] / (counts["saif"] + counts["unannotated"])
    return figures


def run_name(path):
    return re.sub(r"\.power\.txt$", "", path.split("/")[-1])


# standard cells are every group but the macros and the pads
def cells(figures):
    return figures["Total"][3] - figures["Macro"][3] - figures["Pad"][3]


limits = dict((item.split("=")[0], float(item.split("=")[1])) for item in arguments.limit)
full = read_report(arguments.full)
rows = []
for path in arguments.reports:
    figures = read_report(path)
    if figures is None:
        continue
    name = run_name(path)
    ratio = cells(figures) / cells(full) if full else None
    rows.append((name, figures, ratio))
    if figures["annotated"] < arguments.annotated:
        problems.append(f"{name}: {figures['annotated']:.2f}% of pins annotated, below {arguments.annotated}%")
    if name in limits:
        if ratio is None:
            problems.append(f"{name}: no full-load figure to compare with")
        elif ratio > limits[name]:
            problems.append(f"{name}: {100 * ratio:.1f}% of full load, over {100 * limits[name]:.0f}%")
for name in limits:
    if name not in [row[0] for row in rows]:
        problems.append(f"{name}: no power figure")

parasitics = "parasitics not stated"
for line in open(arguments.full).read().splitlines():
    if line.startswith("parasitics "):
        parasitics = line
print(f"power from netlist simulation, {arguments.stage} database at commit {arguments.commit}, typical corner, "
      f"{parasitics}")
print(f"{'run':<20} {'total':>8} {'clock':>8} {'seq':>8} {'comb':>8} {'macro':>8} {'pad':>8} {'cells':>8}"
      f" {'of full':>8} {'bar':>6} {'annotated':>10}")
for name, figures, ratio in rows:
    share = f"{100 * ratio:.1f}%" if ratio is not None else "-"
    bar = f"{100 * limits[name]:.0f}%" if name in limits else "-"
    print(f"{name:<20} {figures['Total'][3]:8.3f} {figures['Clock'][3]:8.3f} {figures['Sequential'][3]:8.3f}"
          f" {figures['Combinational'][3]:8.3f} {figures['Macro'][3]:8.3f} {figures['Pad'][3]:8.3f}"
          f" {cells(figures):8.3f} {share:>8} {bar:>6} {figures['annotated']:9.2f}%")
print("figures in mW; cells is total less macros and pads")
for problem in problems:
    print(f"FAIL {problem}")
print("POWER FAIL" if problems else "POWER PASS")
sys.exit(1 if problems else 0)
