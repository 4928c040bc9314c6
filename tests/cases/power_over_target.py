#!/usr/bin/env python3
# ============================================================================
# power_over_target.py
# Deliberate bad input: tile power above its release 1.2 target
# ============================================================================

# Copies a tile sign-off folder's report.json and power/instances.tsv with
# power_mw raised to 9.60 mW, over the 9.46 mW target, so the power target
# check must fail. The target folder may be the source, to plant the fault in
# a copy of the project.
import json
import pathlib
import shutil
import sys

RAISED_MW = 9.60

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
report = json.loads((source / "report.json").read_text())
if report.get("top") != "oit_tile":
    sys.exit(f"{source}: not a sign-off run of oit_tile")

before = report["checks"]["power"]["figures"]["power_mw"]["value"]
report["checks"]["power"]["figures"]["power_mw"]["value"] = RAISED_MW
report["figures"]["power_mw"] = RAISED_MW

(target / "power").mkdir(parents=True, exist_ok=True)
if source.resolve() != target.resolve():
    shutil.copyfile(source / "power" / "instances.tsv", target / "power" / "instances.tsv")
(target / "report.json").write_text(json.dumps(report, indent=1) + "\n")
print(f"{target}: oit_tile power_mw {before:.2f} -> {RAISED_MW:.2f} mW")
