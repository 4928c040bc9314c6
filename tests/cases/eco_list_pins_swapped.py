#!/usr/bin/env python3
# ============================================================================
# eco_list_pins_swapped.py
# Deliberate bad input: a change list with two pins of one gate swapped
# ============================================================================

# Writes a copy of the committed change list in which the first gate with
# two inputs takes them in the other order, and no other change. The change
# list check must reject it against the committed list.
import pathlib
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
lines = source.read_text().splitlines(keepends=True)
for index, line in enumerate(lines):
    fields = line.split()
    if fields and fields[0] == "gate" and len(fields) >= 6:
        first, second = fields[3].split("=", 1), fields[4].split("=", 1)
        if first[1] != second[1]:
            fields[3], fields[4] = f"{first[0]}={second[1]}", f"{second[0]}={first[1]}"
            lines[index] = " ".join(fields) + "\n"
            print(f"swapped in {fields[1]}: {first[0]}={first[1]} {second[0]}={second[1]}"
                  f" -> {fields[3]} {fields[4]}")
            break
else:
    sys.exit("no gate with two different inputs")
target.write_text("".join(lines))
