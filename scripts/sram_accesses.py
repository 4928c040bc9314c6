#!/usr/bin/env python3
# ============================================================================
# sram_accesses.py
# SRAM reads, writes and idle cycles per lane
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "scripts" / "sram_probe.sv"
CELLS = ROOT / "tb" / "gate" / "asap7_sequential_cells.sv"
TRACE_SCOPE = ROOT / "scripts" / "sram_probe.vlt"
CORE_PERIOD = ROOT / "constraints" / "core_period.tcl"
LANES = 8
BUILD_SECONDS = 1800
RUN_SECONDS = 600


def fail(message):
    print(f"sram_accesses: {message}", file=sys.stderr)
    sys.exit(1)


def core_period_ns(given=None):
    """The core period in ns and where it came from. A given period stands in for the
    constraints file, which is read only when none is given."""
    name = str(CORE_PERIOD.relative_to(ROOT))
    if given is not None:
        if not given > 0:
            fail(f"core period {given} ns is not positive")
        return given, f"--period-ns, in place of {name}" if CORE_PERIOD.is_file() else "--period-ns"
    if not CORE_PERIOD.is_file():
        fail(f"no {name} and no --period-ns, so no core period")
    found = re.findall(r"^\s*set\s+core_period\s+([0-9.]+)\s*(?:;\s*#.*)?$", CORE_PERIOD.read_text(), re.MULTILINE)
    if len(found) != 1:
        fail(f"{name} has no single line 'set core_period <ps>'")
    return float(found[0]) / 1000.0, name


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(work, threads=4):
    design = json.loads((ROOT / "designs" / "oit_top.json").read_text())
    sources = [TRACE_SCOPE, CELLS] + [ROOT / name for name in design["files"] + design["bench"]["files"]] + [PROBE]
    for source in sources:
        if not source.is_file():
            fail(f"missing source {source}")
    if shutil.which("verilator") is None:
        fail("verilator is not on the path")

    binary = work / "obj" / "probe"
    if binary.is_file() and all(binary.stat().st_mtime > source.stat().st_mtime for source in sources):
        return binary

    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "--trace-vcd", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--top-module", "sram_probe", "--Mdir", str(work / "obj"), "-o", "probe"]
    command += [str(source) for source in sources]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                timeout=BUILD_SECONDS)
    if result.returncode != 0 or not binary.is_file():
        fail(f"verilator build failed, see {work / 'build.log'}")
    return binary


def run(binary, plusargs, log_path, period_ns, extra=()):
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period_ns:g}", "+sram_trace"] + list(extra)
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                timeout=RUN_SECONDS)
    lines = Path(log_path).read_text().splitlines()
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not verdict or verdict[-1] != "BENCH PASS":
        fail(f"bench run '{plusargs}' did not pass, see {log_path}")
    return lines


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def parse(lines):
    edges, beats, pixels, figures = [], [], [], {}

    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SRAM" and len(fields) == 6:
            edges.append((int(fields[1]),) + tuple(int(field, 16) for field in fields[2:]))
        elif fields[0] == "BEAT" and len(fields) == 4:
            beats.append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] == "PIXEL" and len(fields) == 2:
            pixels.append(int(fields[1]))
        elif fields[0] == "FIGURE" and len(fields) == 3:
            figures[fields[1]] = int(fields[2])
        elif fields[0] == "MODEL" and len(fields) == 5:
            figures["model"] = tuple(int(field) for field in fields[1:])
        elif fields[0] in ("SRAM", "BEAT", "PIXEL", "MODEL"):
            fail(f"unparsed line: {line}")
    if not edges:
        fail("no clk_core edge traced")
    if "model" not in figures:
        fail("the models' access sums were not printed")
    return edges, beats, pixels, figures


def cross_check(table, model):
    """The whole run's counts against the sums that the macro models keep."""
    node = sum(row["node_read"] + row["node_write"] for row in table)
    reads = sum(row["head_read"] for row in table)
    writes = sum(row["head_write"] for row in table)
    both = sum(row["head_both"] for row in table)
    if (node, reads, writes, both) != model:
        fail(f"trace gives node {node}, head reads {reads}, writes {writes}, both {both}; "
             f"the models count {model}")
    print(f"models' own sums agree: node {node}, head reads {reads}, writes {writes}, both {both}")


def passes(beats, pixels):
    """Each pass's fragments and beats, its append span from its first beat to its frag_last,
    and its resolve span from there to its last pixel."""
    lasts = [time for time, _, last in beats if last]
    result = []
    fragments = 0
    count_beats = 0
    first = None
    index = 0
    for number, (time, count, last) in enumerate(beats):
        fragments += count
        count_beats += 1
        first = time if first is None else first
        if last:
            following = lasts[index + 1] if index + 1 < len(lasts) else None
            own = [pixel for pixel in pixels if pixel >= time and (following is None or pixel < following)]
            result.append({"first_ps": first, "last_ps": time, "fragments": fragments, "beats": count_beats,
                           "end_ps": own[-1] if own else time, "pixels": len(own)})
            fragments = 0
            count_beats = 0
            first = None
            index += 1
    return result


def window(plusargs, beats, pixels, figures):
    """The bench's printed window, else from the first frag_last to the last pixel."""
    if "resolve_start_ns" in figures and "resolve_end_ns" in figures:
        return float(figures["resolve_start_ns"]), float(figures["resolve_end_ns"]), "printed by the bench"
    lasts = [time for time, _, last in beats if last]
    if not lasts or not pixels:
        fail(f"run '{plusargs}' has no frag_last or no pixel, so no window")
    # Truncated and rounded up as the bench does for the virus window
    return float(lasts[0] // 1000), float(-(-pixels[-1] // 1000)), "first frag_last to last pixel"


def count(edges, from_ns=None, to_ns=None):
    """Per lane: node reads, node writes, node idle, head reads, head writes, both, head idle."""
    # Edges are counted when from < t <= to, as sign-off counts toggles.
    chosen = [edge for edge in edges
              if (from_ns is None or edge[0] > from_ns * 1000) and (to_ns is None or edge[0] <= to_ns * 1000)]
    table = []
    for lane in range(LANES):
        bit = 1 << lane
        row = dict.fromkeys(("node_read", "node_write", "node_idle",
                             "head_read", "head_write", "head_both", "head_idle"), 0)
        for _, node_enable, node_write, head_read, head_write in chosen:
            if node_enable & bit:
                row["node_write" if node_write & bit else "node_read"] += 1
            else:
                row["node_idle"] += 1
            read, write = bool(head_read & bit), bool(head_write & bit)
            row["head_read"] += read
            row["head_write"] += write
            row["head_both"] += read and write
            row["head_idle"] += not (read or write)
        table.append(row)
    return len(chosen), table


def print_table(title, cycles, table):
    print(f"{title}: {cycles} clk_core cycles")
    print(f"{'lane':>4} {'node rd':>8} {'node wr':>8} {'node idle':>9} "
          f"{'head rd':>8} {'head wr':>8} {'rd+wr':>6} {'head idle':>9}")
    for lane, row in enumerate(table):
        print(f"{lane:>4} {row['node_read']:>8} {row['node_write']:>8} {row['node_idle']:>9} "
              f"{row['head_read']:>8} {row['head_write']:>8} {row['head_both']:>6} {row['head_idle']:>9}")
    for row in table:
        if row["node_read"] + row["node_write"] + row["node_idle"] != cycles:
            fail("node bank counts do not add up to the cycles")
        if row["head_read"] + row["head_write"] - row["head_both"] + row["head_idle"] != cycles:
            fail("head table counts do not add up to the cycles")
    print()


def main():
    parser = argparse.ArgumentParser(description="SRAM accesses of one bench run, per lane")
    parser.add_argument("--plusargs", default="+test=virus")
    parser.add_argument("--work", default=str(ROOT / "build" / "sram_probe"))
    parser.add_argument("--json", help="write the counts and the window here")
    parser.add_argument("--period-ns", type=float, help="core period, else read from constraints/core_period.tcl")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    period_ns, source = core_period_ns(arguments.period_ns)
    print(f"core period {period_ns:g} ns ({source})")
    work = Path(arguments.work)
    binary = build(work, arguments.threads)
    name = re.sub(r"[^A-Za-z0-9]+", "_", arguments.plusargs).strip("_")
    lines = run(binary, arguments.plusargs, work / f"{name}.log", period_ns)
    edges, beats, pixels, figures = parse(lines)
    from_ns, to_ns, origin = window(arguments.plusargs, beats, pixels, figures)

    print(f"run {arguments.plusargs}: window {from_ns:.0f} to {to_ns:.0f} ns ({origin})")
    for number, item in enumerate(passes(beats, pixels)):
        print(f"  pass {number + 1}: {item['fragments']} fragments, {item['fragments'] / 256:.2f} per pixel, "
              f"frag_last {item['last_ps'] / 1000:.3f} ns, last pixel {item['end_ps'] / 1000:.3f} ns")
    print()
    window_cycles, window_table = count(edges, from_ns, to_ns)
    run_cycles, run_table = count(edges)
    print_table(f"window {from_ns:.0f} to {to_ns:.0f} ns", window_cycles, window_table)
    print_table("whole run", run_cycles, run_table)
    cross_check(run_table, figures["model"])

    if arguments.json:
        Path(arguments.json).write_text(json.dumps({
            "plusargs": arguments.plusargs, "from_ns": from_ns, "to_ns": to_ns, "origin": origin,
            "passes": passes(beats, pixels),
            "window": {"cycles": window_cycles, "lanes": window_table},
            "run": {"cycles": run_cycles, "lanes": run_table}}, indent=1))


if __name__ == "__main__":
    main()
