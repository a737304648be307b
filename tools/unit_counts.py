#!/usr/bin/env python3
"""Cells and flops of each instance from gatesyn's cell tables by module (report_cell_usage) and its netlist.

Usage: unit_counts.py synth.log netlist.v top
"""
import re
import sys

HEADER = re.compile(r"^=== (.+) ===$")
ROW = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$")
MODULE = re.compile(r"^module (\S+)\(")
INSTANCE = re.compile(r"^\s+(\S+) \\?(\S+)\s+\($")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


def base_name(module):
    """Variants of one module (m$1, m__hash) count under its name."""
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


# The flat table of the top comes first and the tables by module follow it, so the
# last table of a name is kept and the first one of the top is the flat total.
tables = []
name = None
with open(sys.argv[1]) as log:
    for line in log:
        header = HEADER.match(line.rstrip("\n"))
        if header:
            name = header[1] if header[1] != "design hierarchy" else None
            if name:
                tables.append((name, {"cells": 0, "flops": 0, "clock_gates": 0, "area": 0.0, "macros": 0,
                                      "children": []}))
            continue
        if name is None:
            continue
        row = ROW.match(line)
        if not row or row[3] == "cells":
            continue
        number, area, cell = int(row[1]), float(row[2]), row[3]
        own = tables[-1][1]
        if "ASAP7" not in cell:
            own["macros"] += number
            continue
        own["cells"] += number
        own["area"] += area
        if FLOP.match(cell):
            own["flops"] += number
        elif cell.startswith("ICG"):
            own["clock_gates"] += number

modules = dict(tables)

# Instances of modules, by name, from the netlist written with the hierarchy kept
with open(sys.argv[2]) as netlist:
    for line in netlist:
        module = MODULE.match(line)
        if module:
            name = module[1]
            continue
        instance = INSTANCE.match(line)
        if instance and instance[1] in modules:
            modules[name]["children"].append((instance[2], instance[1]))

top = sys.argv[3]
KEYS = ("cells", "flops", "clock_gates", "area", "macros")
top_tables = [table for table_name, table in tables if table_name == top]
if len(top_tables) < 2:
    sys.exit(f"unit_counts: {sys.argv[1]} needs the flat table and the table by module of {top}")


def total(module):
    sums = {key: modules[module][key] for key in KEYS}
    for _, child in modules[module]["children"]:
        for key, value in total(child).items():
            sums[key] += value
    return sums


def show(instance, module, depth):
    """One line per instance: its own cells, then with the instances below it."""
    own = modules[module]
    sums = total(module)
    label = f"{'  ' * depth}{instance} ({base_name(module)})"
    print(f"{label:<60} {own['cells']:>7} {own['flops']:>7} "
          f"{sums['cells']:>7} {sums['flops']:>7} {sums['clock_gates']:>5} {sums['area']:>9.1f} {sums['macros']:>6}")
    for child_instance, child in modules[module]["children"]:
        # Clock gates are counted into the instance that holds them.
        if base_name(child) != "hrw_clock_gate":
            show(child_instance, child, depth + 1)


# Every cell of the flat run must land in exactly one instance.
flat = top_tables[0]
grouped = total(top)
for key in ("cells", "flops", "macros"):
    if grouped[key] != flat[key]:
        sys.exit(f"unit_counts: {grouped[key]} {key} by instance against {flat[key]} in the flat table of {top}")

print(f"{'instance':<60} {'cells':>7} {'flops':>7} {'cells':>7} {'flops':>7} {'icg':>5} {'area':>9} {'macros':>6}")
print(f"{'':<60} {'own':>7} {'own':>7} {'all':>7} {'all':>7} {'all':>5} {'all':>9} {'all':>6}")
show(top, top, 0)
