import argparse
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="estimate report of scripts/wire_correlation.tcl")
parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE")
parser.add_argument("--scale", action="append", default=[], metavar="CORNER=FACTOR",
                    help="factor on the estimate, for a flow whose wire RC does not differ by corner")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"wire_correlation: {message}")


def read_report(path):
    sections = {}
    current = None
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("stage "):
        fail(f"{path}: no stage line")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "section":
            current = fields[1]
            sections[current] = {"expected": int(fields[2]), "nets": {}}
        elif fields[0] == "end":
            ended = True
        elif current is None or len(fields) != 3:
            fail(f"{path}: unexpected line: {line}")
        else:
            sections[current]["nets"][fields[0].replace("\\", "")] = (float(fields[1]), float(fields[2]))
    if not ended:
        fail(f"{path}: no end line, the report is cut short")
    for name in ("slack", "capacitance"):
        if name not in sections:
            fail(f"{path}: no {name} section")
        section = sections[name]
        if not section["nets"] or len(section["nets"]) != section["expected"]:
            fail(f"{path}: {name} section holds {len(section['nets'])} of {section['expected']} nets")
    return lines[0], sections


# Total capacitance of every net, coupling included, in pF after the file's C_UNIT.
def read_spef(path, wanted):
    unit = None
    names = {}
    totals = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                factor = {"PF": 1.0, "FF": 1e-3}.get(fields[2].upper()) if len(fields) == 3 else None
                if factor is None:
                    fail(f"{path}: cannot read {line.strip()}")
                unit = float(fields[1]) * factor
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name = fields[1].replace("\\", "")
                    if name in wanted:
                        names[fields[0]] = name
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                if name in wanted:
                    totals[name] = float(fields[2])
    if unit is None:
        fail(f"{path}: no *C_UNIT line")
    if not totals:
        fail(f"{path}: no *D_NET of the estimated nets")
    return {name: total * unit for name, total in totals.items()}


def corner_values(options, kind):
    values = {}
    for option in options:
        corner, separator, value = option.partition("=")
        if not separator or not value:
            fail(f"--{kind} {option}: want CORNER=VALUE")
        values[corner] = value
    return values


def percentile(ordered, share):
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


try:
    header, sections = read_report(arguments.report)
except (OSError, ValueError) as error:
    fail(f"{arguments.report}: {error}")
spefs = corner_values(arguments.spef, "spef")
scales = {corner: float(value) for corner, value in corner_values(arguments.scale, "scale").items()}
corner_index = {"slow": 0, "fast": 1}
for corner in spefs:
    if corner not in corner_index:
        fail(f"no estimate column for corner {corner}")

wanted = set()
for section in sections.values():
    wanted.update(section["nets"])

print(header)
print("ratio = extracted total capacitance / estimated wire capacitance; above 1 the estimate is optimistic")
print(f"{'corner':6} {'nets':11} {'count':>5} {'scale':>5} {'p10':>6} {'p25':>6} {'median':>6} {'p75':>6} {'p90':>6}"
      f" {'sum':>6} {'over 1':>6}")
for corner, path in spefs.items():
    try:
        extracted = read_spef(path, wanted)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    missing = sorted(wanted - set(extracted))
    if missing:
        fail(f"{path}: {len(missing)} estimated nets have no *D_NET, first {missing[0]}")
    scale = scales.get(corner, 1.0)
    for name, section in sections.items():
        ratios = []
        estimate_sum = 0.0
        extracted_sum = 0.0
        for net, estimates in section["nets"].items():
            estimate = estimates[corner_index[corner]] * scale
            if estimate <= 0:
                continue
            ratios.append(extracted[net] / estimate)
            estimate_sum += estimate
            extracted_sum += extracted[net]
        if not ratios:
            fail(f"{name} section: no net with an estimate above zero")
        ratios.sort()
        over = sum(ratio > 1 for ratio in ratios) / len(ratios)
        print(f"{corner:6} {name:11} {len(ratios):5} {scale:5.2f} {percentile(ratios, 0.1):6.3f}"
              f" {percentile(ratios, 0.25):6.3f} {statistics.median(ratios):6.3f} {percentile(ratios, 0.75):6.3f}"
              f" {percentile(ratios, 0.9):6.3f} {extracted_sum / estimate_sum:6.3f} {over:6.1%}")
