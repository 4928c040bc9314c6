#!/usr/bin/env python3
# ============================================================================
# design_period_stale.py
# Deliberate test bug: tile design file left at 943 ps
# ============================================================================

import json
import pathlib

path = pathlib.Path("designs/oit_tile.json")
design = json.loads(path.read_text())
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = 0.943
        clock["target_ns"] = 0.943
path.write_text(json.dumps(design, indent=2) + "\n")
