#!/usr/bin/env python3
"""Count the top's own cells by kind and threshold voltage from a Yosys stat report."""
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: count_cells.py synth_stat.txt")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"FAIL  cannot read {sys.argv[1]}: {error}")

cells = {}
for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\w+_ASAP7_75t_\w+|rfe_slice)\s*$", text, re.M):
    cells[name] = cells.get(name, 0) + int(count)
if not cells:
    sys.exit(f"FAIL  no cell counts in {sys.argv[1]}")

slices = cells.pop("rfe_slice", 0)
own = sum(cells.values())
by_vt = {"L": 0, "SL": 0, "R": 0}
for name, count in cells.items():
    flavor = re.search(r"_ASAP7_75t_(\w+)$", name)
    if flavor:
        by_vt[flavor.group(1)] += count
flops = sum(count for name, count in cells.items() if name.startswith(("DFF", "ASYNC_DFF", "SDF")))
gates = sum(count for name, count in cells.items() if name.startswith("ICG"))
buffers = sum(count for name, count in cells.items() if name.startswith(("BUF", "HB")))
inverters = sum(count for name, count in cells.items() if name.startswith("INV"))
ties = sum(count for name, count in cells.items() if name.startswith("TIE"))

rows = [
    ("slice instances", slices),
    ("own cells", own),
    ("own cells without buffers and ties", own - buffers - ties),
    ("flip-flops", flops),
    ("clock gates", gates),
    ("buffers", buffers),
    ("inverters", inverters),
    ("LVT", by_vt["L"]),
    ("SLVT", by_vt["SL"]),
    ("RVT", by_vt["R"]),
]
for label, value in rows:
    print(f"{label:40s} {value:8d}")
share = 100.0 * by_vt["SL"] / own if own else 0.0
print(f"{'SLVT share of own cells':40s} {share:7.1f}%")
if share > 25.0:
    print("FAIL  SLVT above the 25% cap")
    sys.exit(1)
