#!/usr/bin/env python3
# ============================================================================
# coverage_virus_only.py
# Deliberate test bug: top bench cut to the virus run
# ============================================================================

# The virus run leaves the register port, BIST and resets idle, so the top's
# coverage must fall under its floors.
import json
import sys

path = sys.argv[1]
with open(path) as handle:
    design = json.load(handle)

design["bench"]["plusargs"] = ["+test=virus"]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
