#!/usr/bin/env python3
# ============================================================================
# power_over_target.py
# Deliberate bad input: tile energy above its release 1.3 limit
# ============================================================================

# Copies a tile sign-off folder's report.json and power/instances.tsv with
# workload_energy_nj raised to 1.80 nJ, over the 1.732 nJ limit (1.10 times
# run 32's 1.575 nJ), and power_mw raised to match over the same window, so
# the energy target check must fail. The target folder may be the source, to
# plant the fault in a copy of the project.
import json
import pathlib
import shutil
import sys

RAISED_NJ = 1.80

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
report = json.loads((source / "report.json").read_text())
if report.get("top") != "oit_tile":
    sys.exit(f"{source}: not a sign-off run of oit_tile")

figures = report["checks"]["power"]["figures"]
window_ns = figures["workload_ns"]["value"]
before = figures["workload_energy_nj"]["value"]
raised_mw = RAISED_NJ * 1e3 / window_ns
for name, value in (("workload_energy_nj", RAISED_NJ), ("power_mw", raised_mw)):
    figures[name]["value"] = value
    report["figures"][name] = value

(target / "power").mkdir(parents=True, exist_ok=True)
if source.resolve() != target.resolve():
    shutil.copyfile(source / "power" / "instances.tsv", target / "power" / "instances.tsv")
(target / "report.json").write_text(json.dumps(report, indent=1) + "\n")
print(f"{target}: oit_tile workload_energy_nj {before:.3f} -> {RAISED_NJ:.3f} nJ"
      f" (power_mw {raised_mw:.2f} mW over {window_ns:g} ns)")
