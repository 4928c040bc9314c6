#!/usr/bin/env python3
# ============================================================================
# power_check.py
# Release 1.2 power targets from sign-off's power figures
# ============================================================================

import argparse
import json
import pathlib
import sys
import tomllib

# Release 1.1.1 baselines, measured by run 19's sign-off (power check,
# bench test=virus, mode func, TT). The top's figure without the SRAMs is
# power_mw 195.019 less the SRAM rows of power/instances.tsv (71.253) and
# the macro_mw estimates of the 16 SRAMs (30.4).
RUN19_TILE_MW     = 10.512
RUN19_TOP_MW      = 195.019
RUN19_SRAM_LIB_MW = 71.253
RUN19_SRAM_EST_MW = 30.4
RUN19_CORE_MW     = RUN19_TOP_MW - RUN19_SRAM_LIB_MW - RUN19_SRAM_EST_MW

# Release 1.2 targets, 10% below run 19
TILE_TARGET_MW = 9.46
CORE_TARGET_MW = 84.0

# Not judged. This target counts the macro_mw estimates as tile power,
# because its baseline subtracts only the SRAMs' Liberty power.
LIBERTY_ONLY_TARGET_MW = 0.9 * (RUN19_TOP_MW - RUN19_SRAM_LIB_MW)

SRAM_CELLS     = ("fakeram_256x64", "fakeregfile_32x46")
SRAMS_PER_CELL = 8
TSV_HEADER     = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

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
    try:
        value = power["figures"]["power_mw"]["value"]
    except (KeyError, TypeError):
        raise CheckError(f"{path}: the power check has no power_mw figure")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not value > 0:
        raise CheckError(f"{path}: power_mw is {value!r}")
    return float(value)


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
    parser = argparse.ArgumentParser(description="Judges the release 1.2 power targets.")
    parser.add_argument("tile", nargs="?", default="build/signoff/oit_tile", type=pathlib.Path)
    parser.add_argument("top", nargs="?", default="build/signoff/oit_top", type=pathlib.Path)
    parser.add_argument("limits", nargs="?", default="signoff/oit_top.limits.toml", type=pathlib.Path)
    arguments = parser.parse_args()

    errors = []
    steps = [
        ("tile_mw", lambda: read_report(arguments.tile, "oit_tile")),
        ("top_mw", lambda: read_report(arguments.top, "oit_top")),
        ("sram_rows", lambda: read_sram_rows(arguments.top)),
        ("estimates", lambda: read_macro_mw(arguments.limits)),
    ]
    values = {}
    for name, step in steps:
        try:
            values[name] = step()
        except CheckError as error:
            errors.append(str(error))
    for error in errors:
        print(f"power_check: FAIL {error}")
    if errors:
        print("POWER TARGETS FAIL")
        return 1

    tile_mw = values["tile_mw"]
    top_mw = values["top_mw"]
    sram_power, sram_count = values["sram_rows"]
    estimates = values["estimates"]
    sram_lib_mw = sum(sram_power.values())
    sram_est_mw = sum(estimates[cell] * sram_count[cell] for cell in SRAM_CELLS)
    core_mw = top_mw - sram_lib_mw - sram_est_mw

    # Table
    print(f"tile {arguments.tile}, top {arguments.top}, macro_mw from {arguments.limits}")
    print(f"{'figure':<34} {'target':>8} {'measured':>9} {'run 19':>8} {'change %':>9}  state")
    rows = [
        ("oit_tile power_mw", TILE_TARGET_MW, tile_mw, RUN19_TILE_MW, True),
        ("oit_top without the 16 SRAMs", CORE_TARGET_MW, core_mw, RUN19_CORE_MW, True),
        ("oit_top, Liberty SRAMs only", LIBERTY_ONLY_TARGET_MW, core_mw + sram_est_mw,
         RUN19_TOP_MW - RUN19_SRAM_LIB_MW, False),
        ("SRAMs, Liberty (estimate)", None, sram_lib_mw, RUN19_SRAM_LIB_MW, False),
        ("SRAMs, macro_mw (estimate)", None, sram_est_mw, RUN19_SRAM_EST_MW, False),
        ("oit_top power_mw", None, top_mw, RUN19_TOP_MW, False),
    ]
    missed = []
    for label, target, measured, baseline, judged in rows:
        if judged:
            state = "met" if measured <= target else "MISSED"
            if measured > target:
                missed.append(f"{label} {measured:.2f} mW over the target {target:.2f} mW")
        else:
            state = "reference" if target is not None else ""
        target_text = f"{target:8.2f}" if target is not None else f"{'':8}"
        print(f"{label:<34} {target_text} {measured:9.2f} {baseline:8.2f} "
              f"{change(measured, baseline):>9}  {state}".rstrip())
    print("SRAM power rests on typical-only views and is an estimate.")

    for line in missed:
        print(f"power_check: FAIL {line}")
    print("POWER TARGETS FAIL" if missed else "POWER TARGETS PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
