import pathlib
import re
import sys

reports = pathlib.Path(sys.argv[1])
stages = sys.argv[2:]


def read(name):
    path = reports / name
    if not path.is_file():
        sys.exit(f"clock-stages: no {path}")
    return path.read_text()


def skew(stage):
    text = read(f"{stage}.clock_skew.slow.txt")
    match = re.search(r"^clk_core register\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", text, re.M)
    if not match:
        sys.exit(f"clock-stages: no clk_core register row in {stage}.clock_skew.slow.txt")
    count, low, mean, high, spread, central = match.groups()
    return [low, high, spread, central]


def power(stage):
    match = re.search(r"clock network ([0-9.]+) mW", read(f"{stage}.clock_power.txt"))
    if not match:
        sys.exit(f"clock-stages: no clock network figure in {stage}.clock_power.txt")
    return [match.group(1)]


def slack(name, prefix=""):
    text = read(f"{name}.timing.txt")
    found = []
    for corner, check in (("slow", "setup"), ("fast", "hold"), ("slow", "hold")):
        match = re.search(rf"^{prefix}{corner}\s+{check}\s+worst\s+(\S+) ns", text, re.M)
        if not match:
            return None
        found.append(match.group(1))
    return found


def func_slack(stage):
    found = slack(stage)
    if found is None:
        sys.exit(f"clock-stages: no slow setup, fast hold and slow hold lines in {stage}.timing.txt")
    return found


def shift_slack(stage):
    found = slack(stage, "shift ")
    if found is None and (reports / f"{stage}_shift.timing.txt").is_file():
        found = slack(f"{stage}_shift")
    return found or ["-"] * 3


def hold_cells(stage):
    text = read(f"{stage}.hold_cells.txt")
    counts = []
    for label in ("all", "scan pins only", "functional pins only", "both"):
        match = re.search(rf"^{label}\s+(\d+)", text, re.M)
        if not match:
            sys.exit(f"clock-stages: no '{label}' line in {stage}.hold_cells.txt")
        counts.append(match.group(1))
    return counts


header = ["stage", "earliest", "latest", "spread", "98%", "clock mW", "setup", "hold fast", "hold slow",
          "shift setup", "shift hold fast", "shift hold slow", "hold cells", "scan only", "functional only", "both"]
rows = []
for stage in stages:
    rows.append([stage] + skew(stage) + power(stage) + func_slack(stage) + shift_slack(stage) + hold_cells(stage))
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
