#!/usr/bin/env python3
"""Cells and flops of each unit, from the hierarchical map of a level (yosys stat -json)."""
import json
import sys
from collections import defaultdict

modules = json.load(open(sys.argv[1]))["modules"]
units = defaultdict(lambda: {"copies": 0, "cells": 0, "buffers": 0, "flops": 0, "macros": 0})
for name, module in modules.items():
    unit = units[name.lstrip("\\").split("$")[0]]
    unit["copies"] += 1
    for cell, count in module.get("num_cells_by_type", {}).items():
        if cell.startswith("$") or "$" in cell or cell.startswith("\\"):
            continue
        if cell.startswith("fakeregfile"):
            unit["macros"] += count
        elif cell.startswith(("DFF", "SDF")):
            unit["flops"] += count
            unit["cells"] += count
        elif cell.startswith(("BUF", "HB")):
            unit["buffers"] += count
            unit["cells"] += count
        else:
            unit["cells"] += count

print(f"{'unit':32} {'copies':>6} {'cells':>8} {'buffers':>8} {'flops':>7} {'macros':>6}")
total = defaultdict(int)
for name in sorted(units, key=lambda n: -units[n]["cells"]):
    unit = units[name]
    print(f"{name:32} {unit['copies']:6} {unit['cells']:8} {unit['buffers']:8} {unit['flops']:7} {unit['macros']:6}")
    for key in ("cells", "buffers", "flops", "macros"):
        total[key] += unit[key]
print(f"{'total':32} {'':6} {total['cells']:8} {total['buffers']:8} {total['flops']:7} {total['macros']:6}")
