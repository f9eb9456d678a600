#!/usr/bin/env python3
"""Cell counts of a synthesized ORFS netlist, from the Yosys statistics."""
import re
import sys
from collections import Counter

counts = Counter()
areas = Counter()
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_(\w+)|fakeram\S*|fakeregfile\S*|dcr_slice)\s*$", line)
    if match:
        counts[match.group(3)] += int(match.group(1))
        areas[match.group(3)] += float(match.group(2))

groups = Counter()
group_areas = Counter()
flavours = Counter()
for cell, count in counts.items():
    if cell.startswith(("fakeram", "fakeregfile", "dcr_slice")):
        group = "macro"
    elif cell.startswith(("BUF", "HB")):
        group = "buffer"
    elif cell.startswith("TIE"):
        group = "tie"
    elif cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        group = "register"
    else:
        group = "logic"
    groups[group] += count
    group_areas[group] += areas[cell]
    if group != "macro":
        flavours[cell.rsplit("_", 1)[1]] += count

standard = sum(count for group, count in groups.items() if group != "macro")
print(f"all cells {sum(groups.values())}, standard cells {standard}")
for group in ("register", "logic", "buffer", "tie", "macro"):
    print(f"  {group:9s} {groups[group]:7d}  {group_areas[group]:9.1f} um2")
print(f"logic cells without buffers and ties: {groups['register'] + groups['logic']}")
print("flavours: " + ", ".join(f"{name} {count} ({100.0 * count / standard:.1f}%)" for name, count in sorted(flavours.items())))
print(f"standard cell area {sum(a for g, a in group_areas.items() if g != 'macro'):.1f} um2")
