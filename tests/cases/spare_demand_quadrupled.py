#!/usr/bin/env python3
# ============================================================================
# spare_demand_quadrupled.py
# Deliberate bad input: a change list four times too large
# ============================================================================

# Writes a copy of the committed change list with every gate line four
# times, each copy under a name of its own. Release 1.1's change then needs
# 48 NAND2 near the register block, more than the top's spares hold there,
# so the spare stage's demand check must stop on it.
import pathlib
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
lines = []
for line in source.read_text().splitlines(keepends=True):
    fields = line.split()
    if fields and fields[0] == "gate":
        for copy in range(4):
            lines.append(" ".join([fields[0], f"{fields[1]}{copy}"] + fields[2:]) + "\n")
    else:
        lines.append(line)
target.write_text("".join(lines))
