"""Reads the report of scripts/setup_skew.tcl and says how much of each failing setup path is clock skew:
the launch register's clock arrival against the capture register's, one period earlier. Prints how many
endpoints would meet setup if their launch and capture clocks arrived together."""
import re
import statistics
import sys

report, period = sys.argv[1], float(sys.argv[2])
paths = open(report).read().split("Startpoint:")[1:]
if not paths:
    sys.exit(f"{report}: no path")
rows = []
for text in paths:
    lines = text.splitlines()
    slacks = [line for line in lines if "slack" in line]
    arrivals = [i for i, line in enumerate(lines) if "data arrival time" in line]
    if not slacks or not arrivals:
        sys.exit(f"{report}: a path without slack or arrival time: {lines[0].strip()}")
    slack = float(slacks[0].split()[0])
    arrival = arrivals[0]
    # register clock pins, and the macros' A_CLK and A_BIST_CLK
    clock_pins = [(i, float(line.split()[1])) for i, line in enumerate(lines)
                  if re.search(r"/(A_|A_BIST_)?CLK \(", line)]
    launch = [time for i, time in clock_pins if i < arrival]
    capture = [time - period for i, time in clock_pins if i > arrival]
    if not launch or not capture:
        sys.exit(f"{report}: a path without both clock pins: {lines[0].strip()}")
    rows.append((slack, launch[0], capture[0], lines[0].strip()))
skews = [launch - capture for slack, launch, capture, start in rows]
later = sum(skew > 0 for skew in skews)
would_meet = sum(slack + max(0.0, skew) >= 0 for (slack, *_), skew in zip(rows, skews))
print(f"{len(rows)} failing endpoints; launch clock later than capture on {later}; "
      f"{would_meet} would meet setup with launch and capture clocks equal")
print(f"launch minus capture clock arrival (ns): min {min(skews):.2f}, median {statistics.median(skews):.2f}, "
      f"max {max(skews):.2f}")
