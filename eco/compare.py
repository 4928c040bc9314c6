#!/usr/bin/env python3
# ============================================================================
# compare.py
# Two ECO change lists, byte for byte
# ============================================================================

# The ECO applies the committed change list, eco/patch.txt. Each build also
# derives the list again from its own base layout and the new synthesis,
# and this script compares the two before the ECO stage. It also compares
# the lists of two derivations in different folders. A missing or empty list
# fails.
import difflib
import pathlib
import sys


def lines(path):
    file = pathlib.Path(path)
    if not file.is_file():
        sys.exit(f"eco: CHANGE LIST CHECK FAILED: {path} does not exist")
    text = file.read_text().splitlines(keepends=True)
    if not any(line.startswith("gate ") for line in text) or not any(line.startswith("point ") for line in text):
        sys.exit(f"eco: CHANGE LIST CHECK FAILED: {path} holds no gate or no changed point")
    return text


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare.py FIRST SECOND")
    first, second = sys.argv[1:]
    old, new = lines(first), lines(second)
    if old == new:
        gates = sum(line.startswith("gate ") for line in old)
        print(f"eco: {first} equals {second} ({gates} gates)")
        return
    print(f"eco: CHANGE LIST CHECK FAILED: {first} differs from {second}. The first differences:")
    difference = list(difflib.unified_diff(old, new, first, second, n=0))
    for line in difference[:24]:
        print("  " + line.rstrip("\n"))
    if len(difference) > 24:
        print(f"  ... {len(difference) - 24} more lines")
    sys.exit(1)


if __name__ == "__main__":
    main()
