#!/usr/bin/env python3
"""Cells and area by unit from gatesyn's report_cell_usage of a build with every module kept."""

import re
import sys

LEFT_OUT = re.compile(r"^sg13g2_(buf|tiehi|tielo)_?")
MACRO = re.compile(r"^RM_IHPSG13_")

lines = open(sys.argv[1]).read().splitlines()
modules_named = {m.group(1) for m in map(lambda l: re.match(r"^=== (.+) ===$", l), lines) if m}
modules = {}
name = None
for line in lines:
    header = re.match(r"^=== (.+) ===$", line)
    if header:
        name = header.group(1)
        modules[name] = []
        continue
    entry = re.match(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)\s*$", line)
    if name and entry and entry.group(3) != "cells":
        modules[name].append((int(entry.group(1)), float(entry.group(2)), entry.group(3)))
    instance = re.match(r"^\s+(\d+)\s+-\s+(\S+)\s*$", line)
    if name and instance and instance.group(2) in modules_named:
        modules[name].append((int(instance.group(1)), 0.0, instance.group(2)))


def total(module):
    cells = logic = 0
    area = macro_area = 0.0
    for count, part_area, part in modules[module]:
        if part in modules:
            sub = total(part)
            cells += count * sub[0]
            logic += count * sub[1]
            area += sub[2] * count
            macro_area += sub[3] * count
        elif MACRO.match(part):
            macro_area += part_area
        else:
            cells += count
            area += part_area
            if not LEFT_OUT.match(part):
                logic += count
    return cells, logic, area, macro_area


top = sys.argv[2]
print(f"{'unit':<24} {'cells':>8} {'logic':>8} {'area um2':>12} {'macros um2':>12}")
sums = [0, 0, 0.0, 0.0]
for count, _, part in modules[top]:
    if part not in modules:
        continue
    figures = total(part)
    label = re.sub(r"(__[0-9a-f]+|\$\d+)$", "", part)
    print(f"{label:<24} {figures[0] * count:>8} {figures[1] * count:>8} {figures[2] * count:>12.0f} {figures[3] * count:>12.0f}")
    for i in range(4):
        sums[i] += figures[i] * count
own = [(c, a, p) for c, a, p in modules[top] if p not in modules]
modules["(top level)"] = own
rest = total("(top level)")
print(f"{'(top level)':<24} {rest[0]:>8} {rest[1]:>8} {rest[2]:>12.0f} {rest[3]:>12.0f}")
print(f"{'total':<24} {sums[0] + rest[0]:>8} {sums[1] + rest[1]:>8} {sums[2] + rest[2]:>12.0f} {sums[3] + rest[3]:>12.0f}")
print("logic: cells without buffers and tie cells")
