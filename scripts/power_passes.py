#!/usr/bin/env python3
# ============================================================================
# power_passes.py
# Power of every bench pass against the virus window
# ============================================================================

import argparse
import json
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sram_accesses  # noqa: E402

ROOT = sram_accesses.ROOT
WORKLOAD = ROOT / "scripts" / "power_workload.py"
TOP_LIMITS = ROOT / "signoff" / "oit_top.limits.toml"


def fail(message):
    print(f"power_passes: {message}", file=sys.stderr)
    print("POWER PASSES FAIL")
    sys.exit(1)


def recorded(path, level, plusargs, period_ns, build):
    """Figures of an earlier measurement, checked against what is asked for."""
    try:
        figures = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"no record {path} ({error})")
    wanted = {"level": level, "plusargs": plusargs}
    for key, value in wanted.items():
        if figures.get(key) != value:
            fail(f"{path} holds {key} {figures.get(key)!r}, not {value!r}")
    if abs(figures.get("period_ns", 0.0) - period_ns) > 1e-9:
        fail(f"{path} was measured at {figures.get('period_ns')} ns, not {period_ns:g} ns")
    if not Path(figures.get("odb", "")).resolve().is_relative_to(Path(build).resolve()):
        fail(f"{path} was measured on {figures.get('odb')}, outside {build}")
    return figures


def measure(arguments, plusargs, label):
    """One run of power_workload.py, pass by pass. Returns its figures, or stops the table."""
    work = Path(arguments.work)
    record = work / f"{label}.json"
    if not arguments.records:
        record.unlink(missing_ok=True)
        command = [sys.executable, str(WORKLOAD), "--level", arguments.level, "--plusargs", plusargs,
                   "--build", arguments.build, "--period-ns", str(arguments.period_ns), "--per-pass",
                   "--threads", str(arguments.threads), "--work", str(work), "--json", str(record)]
        if arguments.scope:
            command += ["--scope", arguments.scope]
        log = work / f"{label}.log"
        print(f"running {plusargs}, log {log}", flush=True)
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not record.is_file():
            tail = log.read_text().splitlines()[-3:]
            fail(f"'{plusargs}' was not measured (exit {result.returncode}): " + " / ".join(tail))
    figures = recorded(record, arguments.level, plusargs, arguments.period_ns, arguments.build)
    if not figures["passes"]:
        fail(f"'{plusargs}' gave no pass")
    return figures


def table_rows(figures, workload):
    """The run's window (the virus window for the virus) and every pass in both phases."""
    if workload == "virus":
        rows = [{"workload": "virus", "pass": "", "phase": "window", "fragments": None, **figures["run"]}]
        return rows + [{"workload": "virus", "pass": str(item["number"]), **item}
                       for item in figures["passes"] if item["phase"] == "append"]
    rows = [{"workload": workload, "pass": "", "phase": "whole run", "fragments": None, **figures["run"]}]
    return rows + [{"workload": workload, "pass": str(item["number"]), **item} for item in figures["passes"]]


def main():
    parser = argparse.ArgumentParser(description="Power of the virus window and of every pass of random runs")
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--build", default=str(ROOT / "build"),
                        help="build folder that holds the final databases and the tile's views")
    parser.add_argument("--period-ns", type=float, help="core period, else read from constraints/core_period.tcl")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--tests", nargs="+", default=["random"],
                        help="bench tests measured pass by pass, each with every seed")
    parser.add_argument("--scope", help="passed on to power_workload.py")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder of the logs and figures, else build/power_passes/LEVEL_PERIOD")
    parser.add_argument("--tile-work", help="the tile's folder at the same period, for the whole top "
                                            "(else build/power_passes/tile_PERIOD)")
    parser.add_argument("--records", action="store_true", help="make the table from the records in --work")
    parser.add_argument("--json", help="write the table here")
    arguments = parser.parse_args()

    period_ns, origin = sram_accesses.core_period_ns(arguments.period_ns)
    arguments.period_ns = period_ns
    folder = ROOT / "build" / "power_passes"
    if arguments.work is None:
        arguments.work = str(folder / f"{arguments.level}_{round(period_ns * 1000)}")
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    print(f"level {arguments.level}, core period {period_ns:g} ns ({origin}), build {arguments.build}")

    # Virus window and its own append, then every pass of each run
    runs = [("virus", "+test=virus", "virus")]
    runs += [(f"{test} {seed}", f"+test={test} +seed={seed}", f"{test}_{seed}")
             for test in arguments.tests for seed in arguments.seeds]
    rows = []
    for workload, plusargs, label in runs:
        figures = measure(arguments, plusargs, label)
        if workload == "virus":
            virus = figures
        rows += table_rows(figures, workload)

    # At the top, the own cells apart from the macros (SRAM views and tiles,
    # whose view carries no power), and the whole top: the top's figure, the
    # specification's SRAM estimates and the tile of the same window in every
    # lane. Both levels simulate the same cycles, so the windows must agree.
    top = arguments.level == "top"
    if top:
        tile_work = Path(arguments.tile_work or folder / f"tile_{round(period_ns * 1000)}")
        tile_rows = []
        for workload, plusargs, label in runs:
            tile_rows += table_rows(recorded(tile_work / f"{label}.json", "tile", plusargs, period_ns,
                                             arguments.build), workload)
        try:
            estimates = tomllib.loads(TOP_LIMITS.read_text())["power"]["macro_mw"]
            sram_estimate_mw = sum(float(value) * sram_accesses.LANES for value in estimates.values())
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            fail(f"{TOP_LIMITS}: no SRAM estimates ({error})")
        keys = ("workload", "pass", "phase", "from_ns", "to_ns")
        if [[row[key] for key in keys] for row in rows] != [[row[key] for key in keys] for row in tile_rows]:
            fail(f"the tile's windows in {tile_work} differ from the top's")
        for row, tile in zip(rows, tile_rows):
            row["own_mw"] = row["total_mw"] - row["macros_mw"]
            row["tile_mw"] = tile["total_mw"]
            row["whole_mw"] = row["total_mw"] + sram_estimate_mw + sram_accesses.LANES * tile["total_mw"]

    # Table
    head = ["Workload", "Pass", "Phase", "Fragments", "Window (ns)", "Length (ns)", "Power (mW)", "Energy (nJ)",
            "Ratio"]
    if top:
        head += ["Own cells (mW)", "Ratio", "Tile (mW)", "Whole top (mW)", "Ratio"]
    reference = rows[0]
    lines = []
    for row in rows:
        length = row["to_ns"] - row["from_ns"]
        row["length_ns"] = length
        row["energy_nj"] = row["total_mw"] * length / 1000.0
        row["ratio"] = row["total_mw"] / reference["total_mw"]
        lines.append([row["workload"], row["pass"], row["phase"],
                      "" if row["fragments"] is None else str(row["fragments"]),
                      f"{row['from_ns']:.0f}-{row['to_ns']:.0f}", f"{length:.0f}", f"{row['total_mw']:.3f}",
                      f"{row['energy_nj']:.3f}", f"{row['ratio']:.3f}"])
        if top:
            row["own_ratio"] = row["own_mw"] / reference["own_mw"]
            row["whole_ratio"] = row["whole_mw"] / reference["whole_mw"]
            lines[-1] += [f"{row['own_mw']:.3f}", f"{row['own_ratio']:.3f}", f"{row['tile_mw']:.3f}",
                          f"{row['whole_mw']:.2f}", f"{row['whole_ratio']:.3f}"]
    widths = [max(len(text) for text in column) for column in zip(head, *lines)]
    print()
    print(f"{arguments.level}, {virus['odb']}, core period {period_ns:g} ns")
    for line in [head] + lines:
        print("  ".join(text.rjust(width) if index > 2 else text.ljust(width)
                        for index, (text, width) in enumerate(zip(line, widths))))
    print()

    def named(row):
        return " ".join(text for text in (row["workload"], row["pass"], row["phase"]) if text)

    # Highest of every other window by each measure
    others = rows[1:]
    measures = [("total_mw", "power")]
    if top:
        measures += [("own_mw", "own cells"), ("whole_mw", "whole top")]
    for key, title in measures:
        worst = max(others, key=lambda row: row[key])
        over = [named(row) for row in others if row[key] > reference[key]]
        print(f"highest {title}: {named(worst)} at {worst[key]:.3f} mW, "
              f"{worst[key] / reference[key]:.3f} times the virus window's {reference[key]:.3f} mW; "
              f"{len(over)} of {len(others)} windows above the virus window{': ' if over else ''}{', '.join(over)}")

    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"level": arguments.level, "period_ns": period_ns,
                                                    "odb": virus["odb"], "rows": rows}, indent=1) + "\n")
    print("POWER PASSES DONE")


if __name__ == "__main__":
    main()
