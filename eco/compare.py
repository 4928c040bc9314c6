#!/usr/bin/env python3
# ============================================================================
# compare.py
# The committed change list against the one derived from the base just built
# ============================================================================

# The ECO applies the committed change list, eco/patch.txt. Each build also
# derives the list again from its own base layout and the new synthesis;
# the two must be equal byte for byte, or the build stops before sign-off.
import difflib
import pathlib
import sys


def lines(path):
    file = pathlib.Path(path)
    if not file.is_file():
        sys.exit(f"eco: CHANGE LIST CHECK FAILED: {path} does not exist")
    text = file.read_text()
    if not any(line.startswith("gate ") for line in text.splitlines()) or \
       not any(line.startswith("point ") for line in text.splitlines()):
        sys.exit(f"eco: CHANGE LIST CHECK FAILED: {path} holds no gate or no changed point")
    return text.splitlines(keepends=True)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare.py COMMITTED DERIVED")
    committed, derived = sys.argv[1:]
    old, new = lines(committed), lines(derived)
    if old == new:
        gates = sum(line.startswith("gate ") for line in old)
        print(f"eco: the committed change list {committed} equals the list derived from this base ({gates} gates)")
        return
    print(f"eco: CHANGE LIST CHECK FAILED: the committed change list {committed} differs from the list")
    print(f"derived from the base that this build made ({derived}). Nothing is applied or signed off.")
    print("If the base or the new RTL changed on purpose, derive the list again ('make eco-list'),")
    print("read the difference, apply and sign it off, and commit the list. The first differences:")
    difference = list(difflib.unified_diff(old, new, "committed", "derived", n=0))
    for line in difference[:24]:
        print("  " + line.rstrip("\n"))
    if len(difference) > 24:
        print(f"  ... {len(difference) - 24} more lines")
    sys.exit(1)


if __name__ == "__main__":
    main()
