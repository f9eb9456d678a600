#!/usr/bin/env python3
"""Checks that a changed block's LEF abstract fits the frozen one that the top is routed against."""
import re
import sys


def split(path):
    text = open(path).read()
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL abstract_within: no OBS section in {path}")
    obstructions = {}
    layer = None
    for line in match.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer:
            obstructions[layer].append(tuple(float(word) for word in words[1:5]))
        elif words:
            sys.exit(f"FAIL abstract_within: unparsed OBS line in {path}: {line.strip()}")
    return text[:match.start()] + text[match.end():], obstructions


def inside(rect, rects):
    x1, y1, x2, y2 = rect
    return any(a <= x1 and b <= y1 and x2 <= c and y2 <= d for a, b, c, d in rects)


frozen_rest, frozen = split(sys.argv[1])
changed_rest, changed = split(sys.argv[2])
if frozen_rest != changed_rest:
    sys.exit("FAIL abstract_within: outline, pins or header differ from the frozen abstract")
outside = [(layer, rect) for layer, rects in changed.items() for rect in rects
           if not inside(rect, frozen.get(layer, []))]
if outside:
    sys.exit(f"FAIL abstract_within: {len(outside)} obstructions outside the frozen ones, first {outside[0]}")
print(f"PASS abstract_within: pins and outline as frozen, {sum(map(len, changed.values()))} obstructions "
      f"within the frozen ones")
