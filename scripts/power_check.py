#!/usr/bin/env python3
# ============================================================================
# power_check.py
# Release 1.3 energy targets from sign-off's power figures
# ============================================================================

import argparse
import json
import pathlib
import sys
import tomllib

# Release 1.2 baselines, measured by run 32's sign-off (power check, bench
# test=virus, mode func, TT, clk_core at 943 ps). The tile's figure is its
# workload_energy_nj. The top's figure without the SRAMs is power_mw less the
# SRAM rows of power/instances.tsv and the macro_mw estimates of the 16
# SRAMs, over the same window.
RUN32_TILE_MW     = 5.8107398050207575
RUN32_TILE_NJ     = 1.5747104871606252
RUN32_TOP_MW      = 157.68697203575383
RUN32_SRAM_LIB_MW = 71.2736202403903
RUN32_SRAM_EST_MW = 30.4
RUN32_WINDOW_NS   = 271.0
RUN32_CORE_MW     = RUN32_TOP_MW - RUN32_SRAM_LIB_MW - RUN32_SRAM_EST_MW
RUN32_CORE_NJ     = RUN32_CORE_MW * RUN32_WINDOW_NS / 1e3

# Release 1.3 targets, at most 10% above run 32 per resolved screen tile
ENERGY_MARGIN  = 1.10
TILE_LIMIT_NJ  = ENERGY_MARGIN * RUN32_TILE_NJ
CORE_LIMIT_NJ  = ENERGY_MARGIN * RUN32_CORE_NJ

SRAM_CELLS     = ("fakeram_256x64", "fakeregfile_32x46")
SRAMS_PER_CELL = 8
TSV_HEADER     = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def positive_figure(path, figures, name):
    try:
        value = figures[name]["value"]
    except (KeyError, TypeError):
        raise CheckError(f"{path}: the power check has no {name} figure")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not value > 0:
        raise CheckError(f"{path}: {name} is {value!r}")
    return float(value)


def read_report(folder, top):
    path = folder / "report.json"
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: unreadable ({error})")
    if not isinstance(report, dict):
        raise CheckError(f"{path}: not a sign-off report")

    if report.get("top") != top:
        raise CheckError(f"{path}: a run of {report.get('top')!r}, not of {top}")
    verdict = report.get("verdict")
    not_run = report.get("not_run")
    if not_run is None or verdict is None:
        raise CheckError(f"{path}: no verdict or not_run")
    if not_run:
        raise CheckError(f"{path}: not a whole run (SIGNOFF {verdict}, {len(not_run)} checks not run,"
                         f" {', '.join(not_run[:4])}{', ...' if len(not_run) > 4 else ''})")
    if verdict not in ("PASS", "OPEN"):
        raise CheckError(f"{path}: SIGNOFF {verdict}, only whole PASS or OPEN runs are judged")

    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise CheckError(f"{path}: no power check")
    if power.get("status") != "pass":
        raise CheckError(f"{path}: the power check is {power.get('status')!r}, not pass")
    figures = power.get("figures")
    return {name: positive_figure(path, figures, name) for name in ("power_mw", "workload_ns", "workload_energy_nj")}


def read_macro_mw(path):
    try:
        limits = tomllib.loads(path.read_text())
    except FileNotFoundError:
        raise CheckError(f"{path}: missing")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{path}: unreadable ({error})")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    estimates = {}
    for cell in SRAM_CELLS:
        value = macro_mw.get(cell)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise CheckError(f"{path}: no power.macro_mw.{cell}")
        estimates[cell] = float(value)
    others = sorted(set(macro_mw) - set(SRAM_CELLS))
    if others:
        raise CheckError(f"{path}: power.macro_mw names other cells ({', '.join(others)})")
    return estimates


def read_sram_rows(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    power = dict.fromkeys(SRAM_CELLS, 0.0)
    count = dict.fromkeys(SRAM_CELLS, 0)
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise CheckError(f"{path}:1: header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(TSV_HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                total_w = float(fields[5])
                [float(field) for field in fields[2:5]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            if fields[1] in power:
                power[fields[1]] += total_w * 1e3
                count[fields[1]] += 1

    for cell in SRAM_CELLS:
        if count[cell] != SRAMS_PER_CELL:
            raise CheckError(f"{path}: {count[cell]} rows of {cell}, not {SRAMS_PER_CELL}"
                             f" ({sum(count.values())} SRAM rows in all, not {SRAMS_PER_CELL * len(SRAM_CELLS)})")
    return power, count


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def change(measured, baseline):
    return f"{round(100.0 * (measured - baseline) / baseline, 1) + 0.0:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Judges the release 1.3 energy targets.")
    parser.add_argument("tile", nargs="?", default="build/signoff/oit_tile", type=pathlib.Path)
    parser.add_argument("top", nargs="?", default="build/signoff/oit_top", type=pathlib.Path)
    parser.add_argument("limits", nargs="?", default="signoff/oit_top.limits.toml", type=pathlib.Path)
    arguments = parser.parse_args()

    errors = []
    steps = [
        ("tile", lambda: read_report(arguments.tile, "oit_tile")),
        ("top", lambda: read_report(arguments.top, "oit_top")),
        ("sram_rows", lambda: read_sram_rows(arguments.top)),
        ("estimates", lambda: read_macro_mw(arguments.limits)),
    ]
    values = {}
    for name, step in steps:
        try:
            values[name] = step()
        except CheckError as error:
            errors.append(str(error))

    # The top counts each tile with its own run's power, so both runs must
    # cover the same window of the same bench run.
    if "tile" in values and "top" in values:
        tile_ns = values["tile"]["workload_ns"]
        top_ns = values["top"]["workload_ns"]
        if abs(tile_ns - top_ns) > 1e-6 * top_ns:
            errors.append(f"the windows differ, oit_tile {tile_ns:g} ns and oit_top {top_ns:g} ns")

    for error in errors:
        print(f"power_check: FAIL {error}")
    if errors:
        print("POWER TARGETS FAIL")
        return 1

    tile = values["tile"]
    top = values["top"]
    sram_power, sram_count = values["sram_rows"]
    estimates = values["estimates"]
    window_ns = top["workload_ns"]
    sram_lib_mw = sum(sram_power.values())
    sram_est_mw = sum(estimates[cell] * sram_count[cell] for cell in SRAM_CELLS)
    core_mw = top["power_mw"] - sram_lib_mw - sram_est_mw

    def energy(power_mw):
        return power_mw * window_ns / 1e3

    # Table
    print(f"tile {arguments.tile}, top {arguments.top}, macro_mw from {arguments.limits}")
    print(f"Energy per resolved screen tile, over sign-off's window of {window_ns:g} ns (run 32: {RUN32_WINDOW_NS:g} ns).")
    print(f"{'figure':<36} {'unit':<4} {'limit':>8} {'measured':>9} {'run 32':>8} {'change %':>9}  state")
    rows = [
        ("oit_tile workload_energy_nj", "nJ", TILE_LIMIT_NJ, tile["workload_energy_nj"], RUN32_TILE_NJ),
        ("oit_top without the 16 SRAMs", "nJ", CORE_LIMIT_NJ, energy(core_mw), RUN32_CORE_NJ),
        ("SRAMs, Liberty (estimate)", "nJ", None, energy(sram_lib_mw), RUN32_SRAM_LIB_MW * RUN32_WINDOW_NS / 1e3),
        ("SRAMs, macro_mw (estimate)", "nJ", None, energy(sram_est_mw), RUN32_SRAM_EST_MW * RUN32_WINDOW_NS / 1e3),
        ("oit_top workload_energy_nj", "nJ", None, top["workload_energy_nj"], RUN32_TOP_MW * RUN32_WINDOW_NS / 1e3),
        ("oit_tile power_mw", "mW", None, tile["power_mw"], RUN32_TILE_MW),
        ("oit_top without the 16 SRAMs", "mW", None, core_mw, RUN32_CORE_MW),
        ("window, workload_ns", "ns", None, window_ns, RUN32_WINDOW_NS),
    ]
    missed = []
    for label, unit, limit, measured, baseline in rows:
        state = ""
        if limit is not None:
            state = "met" if measured <= limit else "MISSED"
            if measured > limit:
                missed.append(f"{label} {measured:.3f} {unit} over the limit {limit:.3f} {unit}")
        limit_text = f"{limit:8.3f}" if limit is not None else f"{'':8}"
        print(f"{label:<36} {unit:<4} {limit_text} {measured:9.3f} {baseline:8.3f} "
              f"{change(measured, baseline):>9}  {state}".rstrip())
    print("SRAM figures rest on typical-only views and are estimates.")

    for line in missed:
        print(f"power_check: FAIL {line}")
    print("POWER TARGETS FAIL" if missed else "POWER TARGETS PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
