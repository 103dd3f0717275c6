import re
import sys

macros = 10
path = sys.argv[1]
counts = {}
for line in open(path):
    match = re.match(r"SRAM ENABLE (\S+)\.enable_monitor (\d+) (\d+) (\d+) (\d+)$", line.strip())
    if match:
        counts[match.group(1).split(".dut.")[-1]] = [int(value) for value in match.groups()[1:]]
    elif line.startswith("SRAM ENABLE"):
        sys.exit(f"{path}: cannot read '{line.strip()}'")

failed = len(counts) != macros
print(f"{'macro':<40} {'edges':>8} {'idle':>6} {'BIST edges':>10} {'idle':>6}")
for name, (edges, idle, bist_edges, bist_idle) in sorted(counts.items()):
    print(f"{name:<40} {edges:8d} {idle:6d} {bist_edges:10d} {bist_idle:6d}")
    if idle or bist_idle:
        failed = True
if len(counts) != macros:
    print(f"{len(counts)} macros reported in {path}, expected {macros}")
print("SRAM ENABLES FAIL" if failed else "SRAM ENABLES PASS")
sys.exit(1 if failed else 0)
