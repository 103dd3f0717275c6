import argparse
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="estimate report of scripts/wire_correlation.tcl")
parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE")
parser.add_argument("--scale", action="append", default=[], metavar="CORNER=FACTOR",
                    help="factor on the estimate, for a flow whose wire RC does not differ by corner")
parser.add_argument("--estimate", action="append", default=[], metavar="CORNER=FILE",
                    help="the raw estimate's SPEF, for the resistance of clock nets")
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


# Total resistance of every wanted net in ohm after the file's R_UNIT, names resolved through the name map.
def read_spef_resistance(path, wanted):
    unit = None
    names = {}
    totals = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                fields = line.split()
                factor = {"OHM": 1.0, "KOHM": 1e3}.get(fields[2].upper()) if len(fields) == 3 else None
                if factor is None:
                    fail(f"{path}: cannot read {line.strip()}")
                unit = float(fields[1]) * factor
            elif line.startswith("*D_NET"):
                reference = line.split()[1]
                name = names.get(reference, reference).replace("\\", "")
                current = name if name in wanted else None
                section = None
                if current is not None:
                    totals[current] = 0.0
            elif line.startswith("*RES"):
                section = "RES"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*") and line[1:2].isdigit() and current is None and section is None:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif current is not None and section == "RES":
                fields = line.split()
                if len(fields) == 4:
                    totals[current] += float(fields[3])
    if unit is None:
        fail(f"{path}: no *R_UNIT line")
    return {name: total * unit for name, total in totals.items()}


def read_clock_report(path):
    nets = []
    registers = []
    expected = {}
    current = None
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "section":
            current = fields[1]
            expected[current] = int(fields[2])
        elif fields[0] == "end":
            ended = True
        elif current == "clock" and len(fields) == 8:
            values = [None if value == "-" else float(value) for value in fields[2:]]
            nets.append((fields[0], fields[1], *values))
        elif current == "register" and len(fields) == 4:
            values = [None if value == "-" else float(value) for value in fields[1:]]
            registers.append((fields[0], *values))
        else:
            fail(f"{path}: unexpected line: {line}")
    if not ended:
        fail(f"{path}: no end line, the report is cut short")
    if not nets or expected.get("clock") != len(nets) or expected.get("register") != len(registers):
        fail(f"{path}: {len(nets)} clock nets and {len(registers)} registers against {expected}")
    return lines[0], nets, registers


def spread(values):
    ordered = sorted(values)
    return ordered[-1] - ordered[0]


def clock_correlation(path):
    header, nets, registers = read_clock_report(path)
    estimates = corner_values(arguments.estimate, "estimate")
    extracted_files = corner_values(arguments.spef, "spef")
    if "slow" not in estimates or "slow" not in extracted_files:
        fail("the clock nets want --estimate slow=FILE and --spef slow=FILE")
    wanted = {net[0] for net in nets}
    raw_resistance = read_spef_resistance(estimates["slow"], wanted)
    extracted_resistance = read_spef_resistance(extracted_files["slow"], wanted)
    missing = sorted(wanted - set(raw_resistance)) + sorted(wanted - set(extracted_resistance))
    if missing:
        fail(f"{len(missing)} clock nets lack a *D_NET in a SPEF file, first {missing[0]}")

    print(header)
    print("clock nets at slow: capacitance and resistance as extracted / raw estimate; stage delay (driver input")
    print("to its latest load) as extracted - estimate, ps, raw and with the clock factors")
    print(f"{'level':6} {'nets':>5} {'C p10':>6} {'C med':>6} {'C p90':>6} {'C sum':>6} {'R med':>6} {'R sum':>6}"
          f" {'raw p10':>7} {'med':>5} {'p90':>5} {'scaled p10':>10} {'med':>5} {'p90':>5}")
    factors = {}
    for level in ("trunk", "upper", "leaf"):
        chosen = [net for net in nets if net[1] == level and net[2] and net[6] and raw_resistance[net[0]] > 0]
        if not chosen:
            continue
        capacitance = sorted(net[6] / net[2] for net in chosen)
        resistance = sorted(extracted_resistance[net[0]] / raw_resistance[net[0]] for net in chosen)
        capacitance_sum = sum(net[6] for net in chosen) / sum(net[2] for net in chosen)
        resistance_sum = (sum(extracted_resistance[net[0]] for net in chosen)
                          / sum(raw_resistance[net[0]] for net in chosen))
        raw_delay = sorted(1e3 * (net[7] - net[3]) for net in chosen if net[3] is not None and net[7] is not None)
        scaled_delay = sorted(1e3 * (net[7] - net[5]) for net in chosen if net[5] is not None and net[7] is not None)
        if not raw_delay or not scaled_delay:
            fail(f"{level} nets: no stage delay on both sides")
        factors[level] = (resistance_sum, capacitance_sum)
        print(f"{level:6} {len(chosen):5} {percentile(capacitance, 0.1):6.3f} {statistics.median(capacitance):6.3f}"
              f" {percentile(capacitance, 0.9):6.3f} {capacitance_sum:6.3f} {statistics.median(resistance):6.3f}"
              f" {resistance_sum:6.3f} {percentile(raw_delay, 0.1):7.1f} {statistics.median(raw_delay):5.1f}"
              f" {percentile(raw_delay, 0.9):5.1f} {percentile(scaled_delay, 0.1):10.1f}"
              f" {statistics.median(scaled_delay):5.1f} {percentile(scaled_delay, 0.9):5.1f}")
    print("capacitance factors, extracted over raw estimate summed by level: "
          + ", ".join(f"{level} {capacitance:.3f}" for level, (resistance, capacitance) in factors.items()))

    timed = [register for register in registers if None not in register[1:]]
    if not timed:
        fail("no register clock pin with an arrival on every side")
    print(f"register clock pins at slow, {len(timed)} of {len(registers)} timed on every side, ns")
    print(f"{'estimate':9} {'earliest':>8} {'latest':>8} {'spread':>7} {'error p10':>9} {'median':>7} {'p90':>7}"
          f" {'min':>7} {'max':>7}")
    for index, name in ((1, "raw"), (2, "scaled"), (3, "extracted")):
        times = [register[index] for register in timed]
        errors = sorted(register[3] - register[index] for register in timed)
        print(f"{name:9} {min(times):8.3f} {max(times):8.3f} {spread(times):7.3f} {percentile(errors, 0.1):9.3f}"
              f" {statistics.median(errors):7.3f} {percentile(errors, 0.9):7.3f} {errors[0]:7.3f} {errors[-1]:7.3f}")


try:
    with open(arguments.report) as handle:
        first = handle.readline().split()
except OSError as error:
    fail(f"{arguments.report}: {error}")
if first[-2:] == ["nets", "clock"]:
    clock_correlation(arguments.report)
    sys.exit(0)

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
