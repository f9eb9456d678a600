#!/usr/bin/env python3
"""Compare a level's Liberty model with the flat figures that scripts/view_check.tcl wrote for the same corner.

usage: view_check.py TOLERANCE_PS MODEL.lib EARLY_MODEL.lib FIGURES.tsv

The late clock-to-output arcs and the setup and hold arcs come from MODEL.lib, the early clock-to-output arcs, which
hold analysis reads, from EARLY_MODEL.lib.
"""
import re
import sys


def parse_groups(text):
    """Liberty as nested groups: (kind, name, attributes, children)."""
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(("[^"]*")\)\s*;', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6).strip('"')
    if len(stack) != 1:
        raise ValueError("unclosed group")
    return root


def walk(group, kind):
    for child in group[3]:
        if child[0] == kind:
            yield child
        yield from walk(child, kind)


def numbers(text):
    return [float(value) for value in text.split(",")]


def table_at(table, load):
    """Linear interpolation over the load index, extrapolated at both ends."""
    if "index_1" not in table[2]:
        values = numbers(table[2]["values"])
        if len(values) != 1:
            raise ValueError("table without index")
        return values[0]
    loads = numbers(table[2]["index_1"])
    values = numbers(table[2]["values"])
    if len(loads) != len(values) or len(loads) < 2:
        raise ValueError("table of %d loads and %d values" % (len(loads), len(values)))
    step = 0
    while step < len(loads) - 2 and load > loads[step + 1]:
        step += 1
    low, high = loads[step], loads[step + 1]
    return values[step] + (load - low) * (values[step + 1] - values[step]) / (high - low)


def model_arcs(path):
    """{(pin, check, clock, edge): table group} for setup, hold and clock-to-output arcs."""
    root = parse_groups(open(path).read())
    cells = list(walk(root, "cell"))
    if len(cells) != 1:
        raise ValueError("%d cells in %s" % (len(cells), path))
    arcs = {}
    kinds = {"setup_rising": ("setup", "%s_constraint"), "hold_rising": ("hold", "%s_constraint"),
             "rising_edge": ("output", "cell_%s")}
    for pin in walk(cells[0], "pin"):
        for timing in walk(pin, "timing"):
            kind = timing[2].get("timing_type")
            if kind not in kinds:
                continue
            check, table_name = kinds[kind]
            for edge in ("rise", "fall"):
                for table in timing[3]:
                    if table[0] == table_name % edge:
                        arcs[(pin[1], check, timing[2]["related_pin"], edge)] = table
    return arcs


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    tolerance = float(sys.argv[1])
    models = {"late": model_arcs(sys.argv[2]), "early": model_arcs(sys.argv[3])}
    rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[4]) if line.strip()]
    if not rows:
        print("FAIL view_check: no flat figures in %s" % sys.argv[4])
        return 1
    for row in rows:
        if len(row) != 7:
            print("FAIL view_check: unparsed line %r" % "\t".join(row))
            return 1

    kinds = {"setup": ("late", "setup"), "hold": ("late", "hold"), "output_max": ("late", "output"),
             "output_min": ("early", "output")}
    failures = 0
    print("%-16s %-7s %-10s %-8s %-4s %9s %9s %10s" % ("port", "corner", "check", "clock", "edge", "model", "flat",
                                                     "model-flat"))
    for port, corner, check, clock, edge, value, where in rows:
        if check not in kinds:
            print("FAIL view_check: unknown check %s at %s" % (check, port))
            return 1
        flat = float(value)
        model_name, kind = kinds[check]
        table = models[model_name].get((port, kind, clock, edge))
        if table is None:
            print("FAIL %s %s %s %s %s: no arc in the %s model, flat %.1f ps" % (port, corner, check, clock, edge,
                                                                               model_name, flat))
            failures += 1
            continue
        model = table_at(table, float(where)) if kind == "output" else table_at(table, 0.0)
        difference = model - flat
        print("%-16s %-7s %-10s %-8s %-4s %9.1f %9.1f %10.1f" % (port, corner, check, clock, edge, model, flat,
                                                                 difference))
        if abs(difference) > tolerance:
            print("FAIL %s %s %s %s %s: model %.1f ps, flat %.1f ps, %+.1f ps beyond %.1f" %
                  (port, corner, check, clock, edge, model, flat, difference, tolerance))
            failures += 1
    if failures:
        print("FAIL view_check %s: %d of %d arcs beyond %.1f ps" % (rows[0][1], failures, len(rows), tolerance))
        return 1
    print("PASS view_check %s: %d arcs within %.1f ps of flat, %d of them early" %
          (rows[0][1], len(rows), tolerance, len([row for row in rows if row[2] == "output_min"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
