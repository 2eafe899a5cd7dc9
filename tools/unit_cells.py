#!/usr/bin/env python3
# ==============================================================
# unit_cells.py   Cell count of a flat netlist by unit
# ==============================================================

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
MACRO = re.compile(r"^RM_IHPSG13_")

cells = Counter()
macros = Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        name = match.group(2).lstrip("\\")
        parts = name.split(".")
        if parts[0] == "u_core" and len(parts) > 2:
            unit = "u_core." + parts[1]
        elif parts[0] in ("u_core", "u_aon") and len(parts) > 1:
            unit = parts[0] + ("." + parts[1] if parts[0] == "u_aon" and len(parts) > 2 else "")
        else:
            unit = "top"
        if MACRO.match(match.group(1)):
            macros[unit] += 1
        else:
            cells[unit] += 1

print(f"{'unit':32} {'cells':>8} {'macros':>7}")
for unit in sorted(set(cells) | set(macros)):
    print(f"{unit:32} {cells[unit]:8d} {macros[unit]:7d}")
print(f"{'total':32} {sum(cells.values()):8d} {sum(macros.values()):7d}")
