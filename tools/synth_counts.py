#!/usr/bin/env python3
"""Cell counts and area from the flat cell table that gatesyn prints (report_cell_usage -flat)."""
import re
import sys

ROW = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$")
KINDS = (
    ("flops", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock_gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("ties", re.compile(r"^TIE")),
)

counts = {"logic": 0, "flops": 0, "clock_gates": 0, "buffers": 0, "ties": 0, "macros": 0}
area = {"cells": 0.0, "macros": 0.0}
with open(sys.argv[1]) as log:
    for line in log:
        match = ROW.match(line)
        if not match:
            continue
        number, cell_area, cell = int(match[1]), float(match[2]), match[3]
        if cell == "cells":
            continue
        if "ASAP7" not in cell:
            counts["macros"] += number
            area["macros"] += cell_area
            continue
        area["cells"] += cell_area
        kind = next((name for name, pattern in KINDS if pattern.match(cell)), "logic")
        counts[kind] += number

cells = sum(value for key, value in counts.items() if key != "macros")
print(f"cells {cells}")
for key, value in counts.items():
    print(f"{key} {value}")
print(f"cell_area_um2 {area['cells']:.1f}")
print(f"macro_area_um2 {area['macros']:.1f}")
