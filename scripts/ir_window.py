#!/usr/bin/env python3
# ============================================================================
# ir_window.py
# Top static IR drop solved over one power window
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sram_accesses  # noqa: E402

ROOT = sram_accesses.ROOT
SCOPE = "sram_probe/bench/dut"
NETS = ("VDD", "VSS")
OPENROAD_SECONDS = 3600
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def fail(message):
    print(f"ir_window: {message}", file=sys.stderr)
    print("IR WINDOW FAIL")
    sys.exit(1)


def read_toml(path):
    try:
        return tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path} ({error})")


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")


# ----------------------------------------------------------------------------
# Window and its power records
# ----------------------------------------------------------------------------

def find_window(record, path, phase, number):
    """The window of a power_workload.py record: the run's own, or one pass's resolve or append."""
    if phase == "run":
        return record["run"]
    found = [item for item in record.get("passes", []) if item["phase"] == phase and item["number"] == number]
    if len(found) != 1:
        fail(f"{path} holds no {phase} window of pass {number}")
    return found[0]


def window_records(arguments, period_ns, databases):
    label = re.sub(r"[^A-Za-z0-9]+", "_", arguments.plusargs).strip("_")
    record_name = re.sub(r"[^A-Za-z0-9]+", "_", arguments.plusargs.replace("+test=", "").replace("+seed=", ""))
    record_name = record_name.strip("_")
    windows = {}
    for level, folder in (("top", arguments.power_work), ("tile", arguments.tile_work)):
        path = Path(folder) / f"{record_name}.json"
        record = read_json(path)
        if record.get("level") != level or record.get("plusargs") != arguments.plusargs:
            fail(f"{path} holds level {record.get('level')!r} and run {record.get('plusargs')!r}, "
                 f"not {level} and {arguments.plusargs!r}")
        if abs(record.get("period_ns", 0.0) - period_ns) > 1e-9:
            fail(f"{path} was measured at {record.get('period_ns')} ns, not {period_ns:g} ns")
        if Path(record.get("odb", "")).resolve() != databases[level].resolve():
            fail(f"{path} was measured on {record.get('odb')}, not {databases[level]}")
        windows[level] = (record, find_window(record, path, arguments.phase, arguments.number))
    top, tile = windows["top"][1], windows["tile"][1]
    if (top["from_ns"], top["to_ns"]) != (tile["from_ns"], tile["to_ns"]):
        fail(f"the tile's window {tile['from_ns']:g} to {tile['to_ns']:g} ns differs from the top's "
             f"{top['from_ns']:g} to {top['to_ns']:g} ns")

    suffix = "" if arguments.phase == "run" else f"_{'pass' if arguments.phase == 'resolve' else 'append'}{arguments.number}"
    dump = Path(arguments.power_work) / f"top_{label}{suffix}.vcd"
    if not dump.is_file():
        fail(f"no translated dump {dump} for the window")
    return top, tile, dump


def openroad(script, environment, log, prefix, threads):
    """One OpenROAD step. Returns its lines, or stops on a failure it prints or an exit without its last line."""
    command = ["openroad", "-threads", str(threads), "-no_init", "-exit", str(ROOT / "scripts" / script)]
    print(f"running {script}, log {log}", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=OPENROAD_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{script} ran over {OPENROAD_SECONDS} s, see {log}")
    lines = Path(log).read_text().splitlines()
    for line in lines:
        if line.startswith(f"{prefix} FAIL"):
            fail(f"{line[len(prefix) + 6:]} (see {log})")
    if result.returncode != 0 or f"{prefix} DONE" not in lines:
        fail(f"{script} stopped with code {result.returncode}, see {log}")
    return lines


# ----------------------------------------------------------------------------
# Voltage files
# ----------------------------------------------------------------------------

def read_voltages(path):
    """Voltage of every instance terminal, keyed by instance, terminal and place."""
    voltages = {}
    try:
        with open(path) as table:
            if table.readline().strip() != HEADER:
                fail(f"{path}: header is not '{HEADER}'")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").rsplit(",", 5)
                try:
                    voltages[(fields[0], fields[1], fields[3], fields[4])] = float(fields[5])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: expected instance, terminal, layer, x, y and voltage")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not voltages:
        fail(f"{path}: no instances")
    return voltages


def drops(voltages, net, supply):
    """Drop of every terminal in volts, from the supply on VDD and from ground on VSS."""
    if net == "VDD":
        return {key: supply - value for key, value in voltages.items()}
    return dict(voltages)


def worst(values):
    key = max(values, key=values.get)
    return key, values[key]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top solved over one power window")
    parser.add_argument("--build", default=str(ROOT / "build"),
                        help="build folder that holds the final databases and the tile's views")
    parser.add_argument("--period-ns", type=float, help="core period, else read from constraints/core_period.tcl")
    parser.add_argument("--plusargs", default="+test=virus", help="bench run whose power records are used")
    parser.add_argument("--phase", choices=("run", "resolve", "append"), default="run",
                        help="the run's own window (the resolve window for the virus), or a pass's")
    parser.add_argument("--number", type=int, default=0, help="pass number for --phase resolve or append")
    parser.add_argument("--power-work", help="folder of the top's records and dumps from power_passes.py, "
                                             "else build/power_passes/top_PERIOD")
    parser.add_argument("--tile-work", help="the tile's folder at the same period, else build/power_passes/tile_PERIOD")
    parser.add_argument("--sources", default=str(ROOT / "signoff" / "oit_top.power.toml"))
    parser.add_argument("--limits", default=str(ROOT / "signoff"), help="folder of the levels' limits files")
    parser.add_argument("--tile-signoff", default=str(ROOT / "build" / "signoff" / "oit_tile"),
                        help="the tile's whole sign-off run, whose drop is added to the top's")
    parser.add_argument("--reference", help="a whole sign-off run of the top to compare the drops with")
    parser.add_argument("--source-size", type=float, default=0.1, help="side of each feed point's square, um")
    parser.add_argument("--power-table", help="instance power in W by database name, in place of the window's")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every instance's power")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", help="folder of the solve, else build/ir_window/NAME")
    arguments = parser.parse_args()

    if not arguments.scale > 0 or not arguments.source_size > 0:
        fail("--scale and --source-size must be positive")
    period_ns, origin = sram_accesses.core_period_ns(arguments.period_ns)
    picoseconds = round(period_ns * 1000)
    folder = ROOT / "build" / "power_passes"
    arguments.power_work = arguments.power_work or str(folder / f"top_{picoseconds}")
    arguments.tile_work = arguments.tile_work or str(folder / f"tile_{picoseconds}")
    name = re.sub(r"[^A-Za-z0-9]+", "_", arguments.plusargs).strip("_")
    if arguments.phase != "run":
        name += f"_{arguments.phase}{arguments.number}"
    name += f"_{picoseconds}"
    if arguments.scale != 1.0:
        name += f"_x{arguments.scale:g}"
    if arguments.power_table:
        name += "_table"
    out = Path(arguments.out or ROOT / "build" / "ir_window" / name)
    out.mkdir(parents=True, exist_ok=True)
    for net in NETS:
        (out / f"{net}.voltage.csv").unlink(missing_ok=True)

    build = Path(arguments.build)
    odb = build / "oit_top" / "stages" / "8_final.odb"
    spef = build / "oit_top" / "stages" / "8_final.spef"
    tile_lib = build / "oit_tile" / "views" / "oit_tile_typical.lib"
    for path in (odb, spef, tile_lib):
        if not path.is_file():
            fail(f"missing input {path}")

    top, tile, dump = window_records(arguments, period_ns,
                                     {"top": odb, "tile": build / "oit_tile" / "stages" / "8_final.odb"})
    print(f"core period {period_ns:g} ns ({origin}), database {odb}")
    print(f"window {arguments.plusargs} {arguments.phase}"
          f"{'' if arguments.phase == 'run' else f' of pass {arguments.number}'}: "
          f"{top['from_ns']:g} to {top['to_ns']:g} ns, dump {dump}")
    print(f"records: top figure {top['total_mw']:.3f} mW, tile {tile['total_mw']:.4f} mW")

    # Limits and the SRAM estimates
    top_limits = read_toml(Path(arguments.limits) / "oit_top.limits.toml")
    tile_limits = read_toml(Path(arguments.limits) / "oit_tile.limits.toml")
    try:
        top_limit = float(top_limits["limits"]["ir_drop_pct"])
        tile_limit = float(tile_limits["limits"]["ir_drop_pct"])
        estimates = {master: float(value) for master, value in top_limits["power"]["macro_mw"].items()}
    except (KeyError, TypeError, ValueError) as error:
        fail(f"limits files in {arguments.limits}: no drop limit or SRAM estimate ({error})")
    # The specification allows 3% at 1.25 times the virus power for both
    # levels together, which is 2.4% at the power solved here.
    summed_limit = 3.0 / 1.25

    # Feed points, one source file per rail
    try:
        points = read_toml(arguments.sources)["power"]["sources"]
    except KeyError:
        fail(f"{arguments.sources}: no [power] sources")
    source_files = {}
    for net, voltage in (("VDD", arguments.supply), ("VSS", 0.0)):
        if not points.get(net):
            fail(f"{arguments.sources}: no feed points for {net}")
        source_files[net] = out / f"{net}.vsrc"
        with open(source_files[net], "w") as sources:
            for point in points[net]:
                if len(point) != 3 or point[0] != "M9":
                    fail(f"{arguments.sources}: {net} feed point {point} is not on M9 as layer, x and y")
                sources.write(f"{float(point[1]):.3f},{float(point[2]):.3f},{arguments.source_size:g},{voltage:g}\n")
    print(f"feed points: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS on M9, "
          f"{arguments.source_size:g} um each")

    # Instance power of the window, then the solve of both rails
    table = Path(arguments.power_table) if arguments.power_table else out / "instances.tsv"
    if arguments.power_table:
        print(f"instance power from {table}, not from the window's records")
    else:
        table.unlink(missing_ok=True)
        lines = openroad("ir_window_power.tcl", {
            "IR_ODB": str(odb), "IR_SPEF": str(spef), "IR_TILE_LIB": str(tile_lib), "IR_VCD": str(dump),
            "IR_SCOPE": SCOPE, "IR_PERIOD_NS": f"{period_ns:g}", "IR_TILE_MW": f"{tile['total_mw']:.6f}",
            "IR_MACRO_MW": " ".join(f"{master} {value:g}" for master, value in estimates.items()),
            "IR_POWER_TABLE": str(table)}, out / "power.log", "IR POWER", arguments.threads)
        power = {}
        for line in lines:
            match = re.match(r"IR POWER (\w+)_mw (\S+)$", line)
            if match:
                power[match.group(1)] = float(match.group(2))
            if line.startswith(("IR ANNOTATED", "IR POWER ")) and "DONE" not in line:
                print(line)
        if set(power) != {"cells", "tiles", "views", "estimates", "total"}:
            fail(f"no power of each group in {out / 'power.log'}")
        # The cells and SRAM views must draw what the window's record holds.
        if abs(power["cells"] + power["views"] - top["total_mw"]) > 1e-3 * top["total_mw"]:
            fail(f"the cells and SRAM views draw {power['cells'] + power['views']:.3f} mW, "
                 f"where the record holds {top['total_mw']:.3f} mW")

    lines = openroad("ir_window.tcl", {
        "IR_ODB": str(odb), "IR_POWER_TABLE": str(table), "IR_SCALE": f"{arguments.scale:g}",
        "IR_SUPPLY": f"{arguments.supply:g}", "IR_SOURCES_VDD": str(source_files["VDD"]),
        "IR_SOURCES_VSS": str(source_files["VSS"]), "IR_OUT": str(out)}, out / "solve.log", "IR WINDOW",
        arguments.threads)
    given = [float(line.split()[-1]) for line in lines if line.startswith("IR GIVEN")]
    solved = {}
    for line in lines:
        match = re.match(r"IR SOLVED (\w+) total_mw (\S+)$", line)
        if match:
            solved[match.group(1)] = float(match.group(2))
    if len(given) != 1 or set(solved) != set(NETS):
        fail(f"no given power or no solve of each rail in {out / 'solve.log'}")
    given = given[0]
    # PSM prints its total to three digits.
    for net in NETS:
        if abs(solved[net] - given) > 6e-3 * given:
            fail(f"{net} was solved at {solved[net]:.1f} mW, not the {given:.3f} mW given")
    print(f"power solved: {given:.3f} mW ({arguments.scale:g} times the table)")

    # Tile drop for the sum: sign-off's, raised in proportion where the
    # window's tile draws more than sign-off's, and never lowered.
    tile_report = read_json(Path(arguments.tile_signoff) / "report.json")
    try:
        tile_signoff_mw = float(tile_report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        fail(f"{arguments.tile_signoff}/report.json: no power figure")
    tile_factor = max(1.0, arguments.scale * tile["total_mw"] / tile_signoff_mw)

    # Verdicts per rail
    failures = 0
    reference = Path(arguments.reference) if arguments.reference else None
    print()
    for net in NETS:
        path = out / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"no voltage file {path}")
        top_drops = drops(read_voltages(path), net, arguments.supply)
        key, top_drop = worst(top_drops)
        top_pct = 100.0 * top_drop / arguments.supply
        tile_drop = worst(drops(read_voltages(Path(arguments.tile_signoff) / "ir" / f"{net}.voltage.csv"),
                                net, arguments.supply))[1]
        tile_pct = 100.0 * tile_drop * tile_factor / arguments.supply
        summed = top_pct + tile_pct
        verdicts = [("oit_top", top_pct, top_limit), ("oit_tile", tile_pct, tile_limit), ("summed", summed, summed_limit)]
        for level, share, limit in verdicts:
            verdict = "PASS" if share <= limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"IR WINDOW {level:8s} {net} {share:.3f}% of {arguments.supply:g} V, limit {limit:g}%: {verdict}")
        print(f"  worst at {key[0].replace(chr(92), '')} ({key[2]}, {key[3]}), {1000 * top_drop:.3f} mV; "
              f"tile {1000 * tile_drop:.3f} mV at sign-off times {tile_factor:.4f}")

        if reference:
            signoff_drops = drops(read_voltages(reference / "ir" / f"{net}.voltage.csv"), net, arguments.supply)
            shared = [key for key in signoff_drops if key in top_drops]
            if len(shared) < 0.99 * len(signoff_drops):
                fail(f"only {len(shared)} of {len(signoff_drops)} terminals of {reference} were solved here")
            signoff_key, signoff_drop = worst(signoff_drops)
            difference = max(abs(top_drops[key] - signoff_drops[key]) for key in shared)
            print(f"  reference {reference}: worst {100.0 * signoff_drop / arguments.supply:.3f}% "
                  f"({1000 * signoff_drop:.3f} mV at {signoff_key[0].replace(chr(92), '')}), "
                  f"here {top_drop / signoff_drop:.4f} times; largest difference of a terminal "
                  f"{1000 * difference:.3f} mV over {len(shared)} terminals")

    print("IR WINDOW FAIL" if failures else "IR WINDOW PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
