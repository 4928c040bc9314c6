#!/usr/bin/env python3
# ============================================================================
# coverage.py
# Line and branch coverage of both levels
# ============================================================================

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# The kit has no clock gate model that Verilator reads, so this latch model
# is compiled with the bench. It is kept out of the coverage points.
CELL_MODELS = """\
/* verilator coverage_off */
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enabled;
  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end
  assign GCLK = CLK & enabled;
endmodule
"""

BRANCH_ARMS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}
BUILD_SECONDS = 1200
RUN_SECONDS = 300


def fail(message):
    print(f"coverage: {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def line_ranges(lines):
    ranges = []
    for line in sorted(lines):
        if ranges and line == ranges[-1][1] + 1:
            ranges[-1][1] = line
        else:
            ranges.append([line, line])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in ranges)


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Options and designs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--tile", required=True)
parser.add_argument("--tile-instance", required=True)
parser.add_argument("--tile-prefix", default="", help="folder that holds the top's copy of the tile's sources")
parser.add_argument("--top-line", type=float, required=True)
parser.add_argument("--top-branch", type=float, required=True)
parser.add_argument("--tile-line", type=float, required=True)
parser.add_argument("--tile-branch", type=float, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=4)
options = parser.parse_args()

for tool in ("verilator", "verilator_coverage"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")

top_design = load(options.top)
tile_design = load(options.tile)

# A patched top compiles a copy of the sources, which the tile's files then
# name.
tile_design["files"] = [options.tile_prefix + path for path in tile_design["files"]]
tile_design["bench"]["files"] = [options.tile_prefix + path for path in tile_design["bench"]["files"]]

# Both levels are measured in the top's bench, so the tile's bench must be
# the same one and its files part of the top's.
bench = top_design["bench"]
sources = top_design["files"] + bench["files"]
if tile_design["bench"]["top"] != bench["top"]:
    fail(f"the tile's bench {tile_design['bench']['top']} is not the top's {bench['top']}")
missing = set(tile_design["files"] + tile_design["bench"]["files"]) - set(sources)
if missing:
    fail(f"the tile's bench needs files that the top's does not compile: {' '.join(sorted(missing))}")
for path in sources:
    if not Path(path).is_file():
        fail(f"{path} is missing")

levels = [
    {"name": top_design["top"], "design": top_design, "instance": "dut",
     "line": options.top_line, "branch": options.top_branch},
    {"name": tile_design["top"], "design": tile_design, "instance": options.tile_instance,
     "line": options.tile_line, "branch": options.tile_branch},
]

# Each run gets the period of its design's first clock last, as in sign-off
runs = {}
for level in levels:
    design = level["design"]
    period = design["clocks"][0]["period_ns"]
    level["runs"] = []
    for plusargs in design["bench"]["plusargs"]:
        key = f"{plusargs} +period_ns={period}"
        runs.setdefault(key, run_name(key))
        level["runs"].append(key)
    if not level["runs"]:
        fail(f"{level['name']}: the bench lists no runs")

out = Path(options.out)
for folder in ("runs", "annotate"):
    shutil.rmtree(out / folder, ignore_errors=True)
    (out / folder).mkdir(parents=True)

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

cells = out / "cells.sv"
cells.write_text(CELL_MODELS)

includes = sorted({str(Path(path).parent) for path in sources} | set(top_design["inc"]) | set(bench["inc"]))
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--coverage-line",
           "--top-module", bench["top"], "-j", str(options.jobs),
           "--Mdir", str(out / "obj"), "-o", "bench"]
command += [f"-I{folder}" for folder in includes]
command += [str(cells)] + sources

started = time.time()
with open(out / "build.log", "w") as log:
    log.write(" ".join(command) + "\n")
    log.flush()
    try:
        build = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"the bench build took over {BUILD_SECONDS} s")
build_seconds = time.time() - started
if build.returncode != 0:
    fail(f"the bench does not build, see {out / 'build.log'}")

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

executable = out / "obj" / "bench"


def simulate(key):
    name = runs[key]
    data = out / "runs" / f"{name}.dat"
    log = out / "runs" / f"{name}.log"
    command = [str(executable), "+verilator+seed+1", f"+verilator+coverage+file+{data}"] + key.split()
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        text = f"time-out after {RUN_SECONDS} s\n"
        code = -1
    seconds = time.time() - started
    log.write_text(" ".join(command) + "\n" + text)

    # Verilator's own summary lines start with a dash
    printed = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (code == 0 and printed and printed[-1].strip() == "BENCH PASS"
              and not any("BENCH FAIL" in line or "%Error" in line for line in printed)
              and data.is_file())
    return key, passed, seconds


results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
    for key, passed, seconds in pool.map(simulate, runs):
        results[key] = (passed, seconds)

# ----------------------------------------------------------------------------
# Coverage points
# ----------------------------------------------------------------------------

# A record is C '<key and value pairs>' count, with \001 before each key and
# \002 between key and value. Verilator merges every instance of a module
# into one record, whose hierarchy holds a * where the instances differ.
record_pattern = re.compile(r"^C '(.*)' (\d+)$")


def read_points(path):
    points = []
    for text in path.read_text(errors="replace").splitlines():
        match = record_pattern.match(text)
        if not match:
            continue
        fields = dict(part.split("\x02", 1) for part in match.group(1).split("\x01")[1:])
        points.append((match.group(1), fields, int(match.group(2))))
    return points


def inside(hierarchy, instance):
    # Literal parts before the first wildcard must agree
    head = hierarchy.split("*", 1)[0]
    scope = instance.split("*", 1)[0]
    return head.startswith(scope) or scope.startswith(head)


point_data = {key: read_points(out / "runs" / f"{runs[key]}.dat")
              for key in runs if results[key][0]}

for level in levels:
    files = set(level["design"]["files"])
    scope = f"{bench['top']}.{level['instance']}"
    merged = {}
    records = {}
    for key in level["runs"]:
        for text, fields, count in point_data.get(key, []):
            if fields.get("f") not in files or fields.get("t") not in ("line", "branch"):
                continue
            if not inside(fields.get("h", ""), scope):
                continue
            point = tuple(sorted((name, value) for name, value in fields.items() if name != "h"))
            merged[point] = merged.get(point, 0) + count
            records[point] = text
    level["points"] = merged

    # Lines from each point's span, covered when any point over them ran
    lines = {}
    branches = {}
    for point, count in merged.items():
        fields = dict(point)
        path = fields["f"]
        span = fields.get("S", "")
        for part in filter(None, span.split(",")):
            first, _, last = part.partition("-")
            for line in range(int(first), int(last or first) + 1):
                lines[(path, line)] = lines.get((path, line), 0) + count
        if fields["o"] in BRANCH_ARMS:
            branches[point] = count
    level["lines"] = lines
    level["branches"] = branches

    # Annotated sources of the level alone
    level_data = out / f"{level['name']}.dat"
    with open(level_data, "w") as handle:
        handle.write("# SystemC::Coverage-3\n")
        for point, count in merged.items():
            handle.write(f"C '{records[point]}' {count}\n")
    annotate = subprocess.run(["verilator_coverage", "--annotate", str(out / "annotate" / level["name"]),
                               "--annotate-all", "--annotate-min", "1", str(level_data)],
                              capture_output=True, text=True)
    level["annotated"] = annotate.returncode == 0

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

problems = []
report = []
report.append("Line and branch coverage of the RTL in the bench runs")
report.append("")
version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
report.append(f"{version}, bench build {build_seconds:.0f} s with {options.jobs} jobs.")
report.append("")
report.append(f"{'Run':36} {'Result':8} {'Seconds':>8}")
for key, name in runs.items():
    passed, seconds = results[key]
    report.append(f"{name:36} {'pass' if passed else 'FAIL':8} {seconds:8.1f}")
    if not passed:
        problems.append(f"run {name} failed, see {out / 'runs' / (name + '.log')}")
report.append("")

report.append(f"{'Level':10} {'Lines':>18} {'Branches':>18} {'Line floor':>11} {'Branch floor':>13}")
for level in levels:
    line_hit = sum(1 for count in level["lines"].values() if count)
    branch_hit = sum(1 for count in level["branches"].values() if count)
    level["line_percent"] = percent(line_hit, len(level["lines"]))
    level["branch_percent"] = percent(branch_hit, len(level["branches"]))
    lines = f"{line_hit}/{len(level['lines'])}"
    branches = f"{branch_hit}/{len(level['branches'])}"
    report.append(f"{level['name']:10} {lines:>10} {level['line_percent']:6.1f}% "
                  f"{branches:>10} {level['branch_percent']:6.1f}% "
                  f"{level['line']:10.1f}% {level['branch']:12.1f}%")
    if not level["lines"] or not level["branches"]:
        problems.append(f"{level['name']}: no coverage points from its runs")
        continue
    if not level["annotated"]:
        problems.append(f"{level['name']}: verilator_coverage could not annotate the sources")
    for metric in ("line", "branch"):
        if level[f"{metric}_percent"] < level[metric]:
            problems.append(f"{level['name']} {metric} coverage {level[metric + '_percent']:.1f}% "
                            f"is below the floor of {level[metric]:.1f}%")
report.append("")

for level in levels:
    report.append(f"{level['name']}, instance {level['instance']}, {len(level['runs'])} runs")
    report.append("")
    report.append(f"  {'File':28} {'Lines':>8} {'Branches':>9}  Uncovered lines")
    for path in level["design"]["files"]:
        lines = {line: count for (name, line), count in level["lines"].items() if name == path}
        arms = [count for point, count in level["branches"].items() if dict(point)["f"] == path]
        if not lines:
            continue
        missed = [line for line, count in lines.items() if not count]
        taken = f"{percent(sum(1 for count in arms if count), len(arms)):.1f}%" if arms else "-"
        report.append(f"  {path:28} {percent(len(lines) - len(missed), len(lines)):7.1f}% "
                      f"{taken:>9}  {line_ranges(missed) or '-'}")
    report.append("")
    report.append("  Branch arms never taken")
    missed = sorted((dict(point)["f"], int(dict(point)["l"]), dict(point)["o"])
                    for point, count in level["branches"].items() if not count)
    for path, line, arm in missed:
        report.append(f"    {path}:{line} {arm}")
    if not missed:
        report.append("    none")
    report.append("")

report.append(f"Annotated sources are in {out / 'annotate'}.")
report.append("")
report += [f"FAIL {problem}" for problem in problems] or ["PASS every run passed and every figure is at its floor"]
(out / "report.txt").write_text("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(1 if problems else 0)
