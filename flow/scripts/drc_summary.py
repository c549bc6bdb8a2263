#!/usr/bin/env python3
"""Counts a detailed-route violation report by type and layer, and by location bin."""
import collections
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: drc_summary.py REPORT [BIN_UM]")
report = sys.argv[1]
bin_um = float(sys.argv[2]) if len(sys.argv) > 2 else 100.0

kinds = collections.Counter()
bins = collections.Counter()
total = 0
kind = None
box = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
with open(report) as lines:
    for line in lines:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        if "bbox" not in line:
            continue
        match = box.search(line)
        if match is None:
            sys.exit(f"{report}: unread box line: {line.strip()}")
        if kind is None:
            sys.exit(f"{report}: box before any violation type: {line.strip()}")
        x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
        layer = match.group(5)
        kinds[(kind, layer)] += 1
        bins[(int((x1 + x2) / 2 // bin_um), int((y1 + y2) / 2 // bin_um))] += 1
        total += 1
        kind = None

if total == 0 and kind is not None:
    sys.exit(f"{report}: a violation without its box")
print(f"{total} violations")
print("type and layer:")
for (kind, layer), count in kinds.most_common(20):
    print(f"  {count:8d}  {kind} {layer}")
print(f"location, {bin_um:g} um bins (x, y from the origin):")
for (bx, by), count in bins.most_common(15):
    print(f"  {count:8d}  x {bx * bin_um:g} to {(bx + 1) * bin_um:g}, y {by * bin_um:g} to {(by + 1) * bin_um:g}")
