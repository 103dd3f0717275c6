import re
import sys

saif_path, log_path, out_path = sys.argv[1:4]

window = None
for line in open(log_path):
    match = re.match(r"ACTIVITY WINDOW ([0-9.]+) ([0-9.]+)", line)
    if match:
        window = (float(match.group(1)), float(match.group(2)))
if window is None:
    sys.exit(f"{log_path}: no activity window")
if not any(line.startswith("ACTIVITY END") for line in open(log_path)):
    sys.exit(f"{log_path}: the run did not reach the end of its window")

scale = None
duration = None
nets = 0
with open(saif_path) as source, open(out_path, "w") as out:
    for line in source:
        if scale is None and line.startswith("(TIMESCALE"):
            match = re.match(r"\(TIMESCALE\s*1\s*(ps|ns)\)", line)
            if not match:
                sys.exit(f"{saif_path}: unknown timescale {line.strip()}")
            scale = 1000.0 if match.group(1) == "ps" else 1.0
        elif duration is None and line.startswith("(DURATION"):
            if scale is None:
                sys.exit(f"{saif_path}: DURATION before TIMESCALE")
            end = int(line.split()[1].rstrip(")"))
            if abs(end - window[1] * scale) > scale:
                sys.exit(f"{saif_path}: ends at {end}, the window at {window[1]} ns")
            duration = round((window[1] - window[0]) * scale)
            line = f"(DURATION {duration})\n"

        # the writer counts low time from time zero, so low time is what the window leaves
        elif "(T0 " in line:
            match = re.search(r"\(T1 (\d+)\)", line)
            if duration is None or not match:
                sys.exit(f"{saif_path}: cannot read {line.strip()}")
            line = re.sub(r"\(T0 \d+\)", f"(T0 {duration - int(match.group(1))})", line)
            nets += 1
        out.write(line)

if duration is None or nets == 0:
    sys.exit(f"{saif_path}: no duration or no nets")
print(f"activity window {window[0]:.1f} to {window[1]:.1f} ns, {nets} bits")
