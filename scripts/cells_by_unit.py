#!/usr/bin/env python3
"""Cells and area by unit of a netlist synthesized with its hierarchy kept."""
import argparse
import gzip
import re
import sys
from collections import Counter

GROUPS = ("flop", "logic", "buffer", "tie", "sram", "block")

# a cell or module instance: type, optional parameters, instance name, connections
INSTANCE = r"(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\("
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "assign", "module", "parameter", "localparam")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell is not None:
                    areas.setdefault(cell, float(match.group(1)))
                    cell = None
    return areas


def read_netlist(path):
    modules = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        instances = []
        for statement in match.group(2).split(";"):
            found = re.match(INSTANCE, statement.strip(), flags=re.S)
            if found and found.group(1) not in DECLARATIONS:
                instances.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
        modules[match.group(1).lstrip("\\")] = instances
    return modules


def group_of(cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "sram"
    if cell.startswith("dcr_"):
        return "block"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF", "ICG")):
        return "flop"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def add_cell(totals, cell, areas):
    group = group_of(cell)
    totals[group] += 1
    totals[group + "_area"] += areas.get(cell, 0.0)
    if cell not in areas:
        totals["unknown"] += 1


def module_totals(modules, areas, module, memo):
    if module not in memo:
        totals = Counter()
        for kind, _ in modules[module]:
            if kind in modules:
                totals.update(module_totals(modules, areas, kind, memo))
            else:
                add_cell(totals, kind, areas)
        memo[module] = totals
    return memo[module]


def unit_name(module):
    # kept modules are named like dcr_alert_station$dcr_top.station_0
    match = re.match(r"\$?(?:paramod\$\w+\\)?(\w+)", module)
    return match.group(1) if match else module


def figures(totals):
    standard_area = sum(totals[group + "_area"] for group in ("flop", "logic", "buffer", "tie"))
    return [totals["flop"], totals["logic"], totals["flop"] + totals["logic"], totals["buffer"], totals["tie"],
            totals["sram"], totals["block"], round(standard_area, 1),
            round(totals["sram_area"] + totals["block_area"], 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--nested", action="store_true", help="list the units inside each unit as well")
    parser.add_argument("--rst", action="store_true", help="print an RST list-table")
    options = parser.parse_args()

    areas = read_areas(options.liberty)
    modules = read_netlist(options.netlist)
    instantiated = {kind for body in modules.values() for kind, _ in body}
    tops = [name for name in modules if name not in instantiated]
    top = options.top or (tops[0] if len(tops) == 1 else None)
    if top not in modules:
        sys.exit(f"cells_by_unit: cannot tell the top module among {tops}")

    memo = {}
    rows = []
    own = Counter()
    for kind, instance in modules[top]:
        if kind not in modules:
            add_cell(own, kind, areas)
            continue
        totals = module_totals(modules, areas, kind, memo)
        children = []
        if options.nested:
            for child_kind, child in modules[kind]:
                if child_kind in modules:
                    child_totals = module_totals(modules, areas, child_kind, memo)
                    children.append([f"  {instance}.{child}", unit_name(child_kind)] + figures(child_totals))
        rows.append(([instance, unit_name(kind)] + figures(totals), children))
    rows.sort(key=lambda row: -row[0][4])
    rows.append((["own logic", top] + figures(own), []))

    total = module_totals(modules, areas, top, memo)
    lines = [line for row, children in rows for line in [row] + children]
    lines.append(["total", top] + figures(total))
    header = ["unit", "module", "flops", "logic", "flops+logic", "buffers", "ties", "SRAMs", "blocks",
              "std area um2", "macro area um2"]

    if options.rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for line in [header] + lines:
            text = [str(line[0]).strip(), f"``{line[1]}``" if line is not header else line[1]]
            text += [f"{value:,}" if isinstance(value, (int, float)) else value for value in line[2:]]
            print("   * - " + text[0])
            for value in text[1:]:
                print("     - " + value)
    else:
        table = [header] + [[str(value) for value in line] for line in lines]
        widths = [max(len(line[column]) for line in table) for column in range(len(header))]
        for line in table:
            print("  ".join(value.ljust(widths[column]) if column < 2 else value.rjust(widths[column])
                            for column, value in enumerate(line)))

    if total["unknown"]:
        sys.exit(f"cells_by_unit: {total['unknown']} cells have no area in the Liberty files given")


if __name__ == "__main__":
    main()
