#!/usr/bin/env python3
# ============================================================================
# design_period.py
# Core clock period into the design files
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

PERIOD_FILE = pathlib.Path("constraints/core_period.tcl")
DESIGNS     = [pathlib.Path("designs/oit_tile.json"), pathlib.Path("designs/oit_top.json")]
CLOCK       = "clk_core"


def fail(message):
    print(f"design_period: {message}")
    print("DESIGN PERIOD FAIL")
    sys.exit(1)


def core_period_ns():
    try:
        text = PERIOD_FILE.read_text()
    except OSError as error:
        fail(f"{PERIOD_FILE}: {error}")
    lines = re.findall(r"^set core_period (\d+)$", text, re.MULTILINE)
    if len(lines) != 1:
        fail(f"{PERIOD_FILE}: {len(lines)} lines 'set core_period PS', not one")
    return round(int(lines[0]) / 1000.0, 3)


def updated(path, period):
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CLOCK]
    if len(clocks) != 1:
        fail(f"{path}: {len(clocks)} entries of {CLOCK}, not one")
    stale = [f"{key} {clocks[0].get(key)}" for key in ("period_ns", "target_ns") if clocks[0].get(key) != period]
    for key in ("period_ns", "target_ns"):
        clocks[0][key] = period
    return json.dumps(design, indent=2) + "\n", stale


def main():
    parser = argparse.ArgumentParser(description="Writes the core period into the design files, or checks them.")
    parser.add_argument("--check", action="store_true", help="only compare the committed files")
    arguments = parser.parse_args()

    period = core_period_ns()
    stale_files = []
    for path in DESIGNS:
        text, stale = updated(path, period)
        if not stale:
            continue
        if arguments.check:
            stale_files.append(f"{path}: {', '.join(stale)}, not {period}")
        else:
            path.write_text(text)
            print(f"{path}: {CLOCK} at {period} ns")
    for line in stale_files:
        print(f"design_period: {line}")
    if arguments.check:
        print("DESIGN PERIOD FAIL" if stale_files else f"DESIGN PERIOD PASS {period} ns")
    return 1 if stale_files else 0


if __name__ == "__main__":
    sys.exit(main())
