#!/usr/bin/env python3
# ============================================================================
# power_groups.py
# Sign-off power by unit and group
# ============================================================================

import argparse
import csv
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib

GROUPS = [
    ("clock_tree", "clock tree", "Clock tree"),
    ("clock_gates", "clock gates", "Gates"),
    ("flop_clock", "flop clock pins", "Flop clock"),
    ("flop_data", "flop data", "Flop data"),
    ("logic", "combinational logic", "Logic"),
    ("sram_clock", "SRAM clock pins (estimate)", "SRAM clock"),
    ("sram_data", "SRAM other pins (estimate)", "SRAM other"),
    ("sram_access", "SRAM access estimates", "SRAM access"),
    ("blocks", "hardened tiles (own runs)", "Tiles"),
    ("leakage", "leakage", "Leakage"),
]
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
SRAM = re.compile(r"^(fakeram|fakeregfile)")
KINDS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
TOP_LEVEL = "top-level cells"


def fail(message):
    sys.exit(f"POWER GROUPS FAIL: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="sign-off power folder")
parser.add_argument("--odb")
parser.add_argument("--spef")
parser.add_argument("--run", required=True, help="run named in the tables")
parser.add_argument("--limits", help="limits file holding power.macro_mw")
parser.add_argument("--block", action="append", default=[], metavar="CELL=FOLDER",
                    help="sign-off folder of a hardened block")
parser.add_argument("--descend", help="first-level names split one level deeper")
parser.add_argument("--insert", help="insertion unit to break down by entry")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--reuse", action="store_true", help="keep earlier OpenROAD results in --work")
arguments = parser.parse_args()

power_folder = os.path.abspath(arguments.power)
level_folder = os.path.dirname(power_folder)
odb = arguments.odb or os.path.join(level_folder, "layout", "final.odb")
spef = arguments.spef or os.path.join(level_folder, "parasitics", "TT.spef")
activity_file = os.path.join(level_folder, "activity", "activity.tcl")
report_file = os.path.join(level_folder, "report.json")
for path in (odb, spef, activity_file, report_file,
             os.path.join(power_folder, "instances.tsv"),
             os.path.join(power_folder, "ports.sdc")):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lib_folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
descend = re.compile(arguments.descend) if arguments.descend else None


def read_report(path):
    with open(path) as handle:
        return json.load(handle)["figures"]


report = read_report(report_file)

macro_mw = {}
if arguments.limits:
    with open(arguments.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{arguments.limits} gives no power.macro_mw")

blocks = {}
for item in arguments.block:
    cell, _, folder = item.partition("=")
    if not folder or not os.path.isfile(os.path.join(folder, "report.json")):
        fail(f"--block {item}: no report.json in the folder")
    blocks[cell] = os.path.abspath(folder)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------


def cell_libs(corner):
    libs = []
    for kind in KINDS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(
                lib_folder, f"asap7sc7p5t_{kind}_{flavour}_{corner}_nldm_*.lib*")))
            if len(found) != 1:
                fail(f"{kind} {flavour} {corner}: {len(found)} libraries found")
            libs.append(found[0])
    return libs


def head_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read(200000)


def conditions(path):
    text = head_of(path)
    values = {}
    for key in ("temperature", "voltage"):
        match = re.search(rf"\bnom_{key}\s*:\s*([\d.]+)", text)
        values[key] = float(match.group(1)) if match else None
    return values["temperature"], values["voltage"]


macro_libs = sorted(glob.glob(os.path.join(power_folder, "macro*.lib")))

# ----------------------------------------------------------------------------
# OpenROAD runs
# ----------------------------------------------------------------------------


def run_openroad(folder, libs, odb_path, spef_path, split, out):
    os.makedirs(out, exist_ok=True)
    done = os.path.join(out, "done")
    if arguments.reuse and os.path.isfile(done):
        return
    if os.path.isfile(done):
        os.remove(done)
    environment = dict(os.environ,
                       POWER_GROUPS_LIBS=" ".join(libs),
                       POWER_GROUPS_ODB=odb_path,
                       POWER_GROUPS_SPEF=spef_path,
                       POWER_GROUPS_FOLDER=folder,
                       POWER_GROUPS_OUT=out,
                       POWER_GROUPS_SPLIT="1" if split else "0")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_groups.tcl")
    with open(os.path.join(out, "openroad.log"), "w") as log:
        result = subprocess.run(
            ["openroad", "-threads", str(arguments.threads), "-no_init", "-exit", script],
            env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(out, "openroad.log")) as log:
        finished = "POWER GROUPS DONE" in log.read()
    if result.returncode != 0 or not finished:
        fail(f"OpenROAD stopped, see {out}/openroad.log")
    open(done, "w").close()


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


work = os.path.abspath(arguments.work)
typical_out = os.path.join(work, "typical")
slow_out = os.path.join(work, "slow")
run_openroad(power_folder, cell_libs("TT") + macro_libs, odb, spef, True, typical_out)
run_openroad(power_folder, cell_libs("SS") + macro_libs, odb, "", False, slow_out)

block_slow_leakage = {}
for cell, folder in blocks.items():
    block_folder = os.path.join(folder, "power")
    out = os.path.join(work, f"slow_{cell}")
    run_openroad(block_folder, cell_libs("SS") + sorted(glob.glob(os.path.join(block_folder, "macro*.lib"))),
                 os.path.join(folder, "layout", "final.odb"), "", False, out)
    block_slow_leakage[cell] = sum(float(row["leakage_w"])
                                   for row in read_table(os.path.join(out, "cells.tsv"))) * 1e3

# ----------------------------------------------------------------------------
# Check against sign-off
# ----------------------------------------------------------------------------

signoff_rows = read_table(os.path.join(power_folder, "instances.tsv"))
cells = read_table(os.path.join(typical_out, "cells.tsv"))
slow_cells = {row["instance"]: row for row in read_table(os.path.join(slow_out, "cells.tsv"))}
signoff = {row["instance"]: row for row in signoff_rows}
if set(signoff) != {row["instance"] for row in cells} or set(signoff) != set(slow_cells):
    fail("the instances differ from sign-off's instances.tsv")
largest = 0.0
for row in cells:
    for field in ("internal_w", "switching_w", "leakage_w"):
        largest = max(largest, abs(float(row[field]) - float(signoff[row["instance"]][field])))
if largest > 1e-12:
    fail(f"instance power differs from sign-off by up to {largest:g} W")

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

block_instances = {row["instance"] for row in cells if row["cell"] in blocks}


def unit_of(name):
    parts = name.split("/")
    if name in block_instances:
        return name
    if len(parts) == 1:
        return TOP_LEVEL
    if descend and descend.fullmatch(parts[0]) and len(parts) > 2:
        return f"{parts[0]}/{parts[1]}"
    return parts[0]


activity = {}
line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(activity_file) as handle:
    for text in handle:
        match = line.match(text.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))


def pin_activity(instance, pin):
    key = f"{instance.replace('/', '.')}.{pin}"
    if key not in activity:
        fail(f"no activity for {instance}/{pin}")
    return activity[key]


sinks = read_table(os.path.join(typical_out, "sinks.tsv"))
cell_of = {row["instance"]: row["cell"] for row in cells}
clock_units = {}
flops = {}
for sink in sinks:
    path = sink["path"].split()
    unit = unit_of(sink["instance"])
    for element in path:
        if element in cell_of and BUFFER.match(cell_of[element]):
            clock_units.setdefault(element, set()).add(unit)
    if FLOP.match(cell_of.get(sink["instance"], "")):
        root = path[-1]
        if root.startswith("port:"):
            source = "root"
        elif root in cell_of and cell_of[root].startswith("ICG"):
            source = "gated"
        elif root in cell_of and cell_of[root].startswith("TIE"):
            source = "tied"
        else:
            fail(f"clock of {sink['instance']} comes from {root}")
        root_density = None
        if source != "tied":
            root_port = root[5:] if source == "root" else None
            if source == "gated":
                gate_path = next(s["path"].split() for s in sinks if s["instance"] == root)
                root_port = gate_path[-1][5:] if gate_path[-1].startswith("port:") else None
            if root_port is None or root_port not in activity:
                fail(f"no root clock activity for {sink['instance']}")
            root_density = activity[root_port][0]
        flops[sink["instance"]] = (source, root_density, pin_activity(sink["instance"], "CLK")[0])

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------


def display(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def mw(value):
    return float(value) * 1e3 if value else 0.0


table = {}
slow_table = {}
repeated = {}
parts_of_total = {"own cells": 0.0, "tiles": 0.0, "SRAM views": 0.0, "SRAM estimates": 0.0}
block_power = {cell: read_report(os.path.join(folder, "report.json")) for cell, folder in blocks.items()}


def add(unit, group, value):
    table.setdefault(display(unit), {key: 0.0 for key, *_ in GROUPS})[group] += value
    match = re.match(r"[^/\[]+\[\d+\]", unit)
    if match:
        repeated[match.group(0)] = repeated.get(match.group(0), 0.0) + value


for row in cells:
    name, cell = row["instance"], row["cell"]
    internal, switching, leakage = mw(row["internal_w"]), mw(row["switching_w"]), mw(row["leakage_w"])
    unit = unit_of(name)
    if name in clock_units:
        units = clock_units[name]
        unit = next(iter(units)) if len(units) == 1 else TOP_LEVEL
    slow_table[display(unit)] = slow_table.get(display(unit), 0.0) + mw(slow_cells[name]["leakage_w"])
    if cell in blocks:
        add(unit, "blocks", block_power[cell]["power_mw"])
        parts_of_total["tiles"] += block_power[cell]["power_mw"]
        continue
    if SRAM.match(cell):
        parts_of_total["SRAM views"] += internal + switching + leakage
        parts_of_total["SRAM estimates"] += float(macro_mw.get(cell, 0.0))
    else:
        parts_of_total["own cells"] += internal + switching + leakage
    add(unit, "leakage", leakage)
    if SRAM.match(cell):
        add(unit, "sram_clock", mw(row["clock_internal_w"]))
        add(unit, "sram_data", internal + switching - mw(row["clock_internal_w"]))
        if cell not in macro_mw and macro_mw:
            fail(f"no power.macro_mw for {cell}")
        add(unit, "sram_access", float(macro_mw.get(cell, 0.0)))
    elif FLOP.match(cell):
        add(unit, "flop_clock", mw(row["clock_internal_w"]))
        add(unit, "flop_data", internal + switching - mw(row["clock_internal_w"]))
    elif cell.startswith("ICG"):
        add(unit, "clock_gates", internal + switching)
    elif name in clock_units:
        add(unit, "clock_tree", internal + switching)
    else:
        add(unit, "logic", internal + switching)

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def grid(header, rows, align=None):
    columns = [header] + rows
    widths = [max(len(str(row[i])) for row in columns) for i in range(len(header))]

    def rule(mark):
        return "+" + "+".join(mark * (width + 2) for width in widths) + "+"

    def cells_of(row):
        return "|" + "|".join(f" {str(value):<{width}} " for value, width in zip(row, widths)) + "|"

    lines = [rule("-"), cells_of(header), rule("=")]
    for row in rows:
        lines += [cells_of(row), rule("-")]
    return "\n".join(lines)


def f2(value):
    return f"{value:.2f}"


def f3(value):
    return f"{value:.3f}"


def order(unit):
    return (unit == TOP_LEVEL, unit)


total = sum(sum(groups.values()) for groups in table.values())
used = [(key, title, short) for key, title, short in GROUPS if any(groups[key] for groups in table.values())]
level = os.path.basename(level_folder)
print(f"{level}, {arguments.run}, virus window {report['workload_ns']:.0f} ns, TT")
print()
print(f"Reproduced sign-off's instances.tsv: {len(cells)} instances, every figure equal. "
      f"Total {total:.2f} mW against sign-off's {report['power_mw']:.2f} mW.")
if blocks or macro_mw:
    counts = {cell: sum(1 for row in cells if row["cell"] == cell) for cell in blocks}
    tiles = " + ".join(f"{counts[cell]} x {block_power[cell]['power_mw']:.2f} ({cell})" for cell in blocks)
    print(f"Sign-off total = {parts_of_total['own cells']:.2f} (own cells) + {tiles} "
          f"+ {parts_of_total['SRAM views']:.2f} (SRAM views) + {parts_of_total['SRAM estimates']:.2f} "
          f"(power.macro_mw) = {sum(parts_of_total.values()):.2f} mW.")
print()

# by group
rows = []
for key, title, _ in used:
    value = sum(groups[key] for groups in table.values())
    rows.append([title, f2(value), f"{100 * value / total:.1f}"])
rows.append(["total", f2(total), "100.0"])
print(grid(["Group", "Power (mW)", "Share (%)"], rows))
print()

# by unit
rows = []
for unit in sorted(table, key=order):
    groups = table[unit]
    rows.append([unit] + [f2(groups[key]) for key, *_ in used] + [f2(sum(groups.values()))])
rows.append(["total"] + [f2(sum(groups[key] for groups in table.values())) for key, *_ in used] + [f2(total)])
print(grid(["Unit"] + [short for *_, short in used] + ["Total"], rows))
print()

# per instance of a repeated unit
if repeated:
    rows = [[name, f2(value)] for name, value in sorted(repeated.items())]
    print(grid(["Instance", "Power (mW)"], rows))
    print()

# gating
rows = []
all_flops = all_gated = 0
all_toggles = all_possible = 0.0
per_unit = {}
for name, (source, root_density, density) in flops.items():
    if source == "tied":
        continue
    entry = per_unit.setdefault(display(unit_of(name)), [0, 0, 0.0, 0.0])
    entry[0] += 1
    entry[1] += source == "gated"
    entry[2] += density
    entry[3] += root_density
for unit in sorted(per_unit, key=order):
    count, gated, toggles, possible = per_unit[unit]
    all_flops, all_gated = all_flops + count, all_gated + gated
    all_toggles, all_possible = all_toggles + toggles, all_possible + possible
    rows.append([unit, count, gated, f"{100 * gated / count:.1f}", f"{100 * (1 - toggles / possible):.1f}"])
rows.append(["total", all_flops, all_gated, f"{100 * all_gated / all_flops:.1f}",
             f"{100 * (1 - all_toggles / all_possible):.1f}"])
tied = sum(1 for source, _, _ in flops.values() if source == "tied")
print(f"Flops with a clock (spare flops with a tied clock left out: {tied})")
print()
print(grid(["Unit", "Flops", "Gated", "Gated (%)", "Clock toggles removed (%)"], rows))
print()

rows = []
for sink in sinks:
    if not cell_of.get(sink["instance"], "").startswith("ICG"):
        continue
    clock = pin_activity(sink["instance"], "CLK")[0]
    gated = pin_activity(sink["instance"], "GCLK")[0]
    enable = pin_activity(sink["instance"], "ENA")[1]
    fed = sum(1 for other in sinks if other["path"].split()[-1] == sink["instance"])
    rows.append([display(sink["instance"]), fed, f"{enable:.3f}", f"{100 * gated / clock:.1f}"])
merged = {}
for name, fed, enable, share in rows:
    merged.setdefault(name, []).append((fed, enable, share))
rows = []
for name, values in merged.items():
    feds = sorted({value[0] for value in values})
    enables = sorted(value[1] for value in values)
    shares = sorted(value[2] for value in values)
    span = (lambda items: items[0] if items[0] == items[-1] else f"{items[0]} to {items[-1]}")
    rows.append([name, span(feds), span(enables), span(shares)])
print(grid(["Clock gate", "Flops", "Enable high (share of time)", "Clock edges passed (%)"], rows))
print()

# leakage at both corners
typical_temperature, typical_voltage = conditions(cell_libs("TT")[0])
slow_temperature, slow_voltage = conditions(cell_libs("SS")[0])
for path in cell_libs("TT") + cell_libs("SS"):
    if conditions(path) not in {(typical_temperature, typical_voltage), (slow_temperature, slow_voltage)}:
        fail(f"{path}: operating conditions differ from the other libraries of its corner")
sram_libs = [path for path in macro_libs if re.search(r'cell\s*\(\s*"?(fakeram|fakeregfile)', head_of(path))]
sram_used = any(SRAM.match(row["cell"]) for row in cells)
macro_conditions = sorted({conditions(path) for path in sram_libs}) if sram_used else []
rows = []
typical_sum = slow_sum = 0.0
for unit in sorted(table, key=order):
    typical_leakage = table[unit]["leakage"]
    slow_leakage = slow_table[unit]
    for cell in blocks:
        count = sum(1 for row in cells if row["cell"] == cell and display(unit_of(row["instance"])) == unit)
        typical_leakage += count * block_power[cell]["leakage_power_mw"]
        slow_leakage += count * block_slow_leakage[cell]
    typical_sum += typical_leakage
    slow_sum += slow_leakage
    rows.append([unit, f3(typical_leakage), f3(slow_leakage)])
rows.append(["total", f3(typical_sum), f3(slow_sum)])
note = (f"Leakage: TT libraries at {typical_temperature:g} C and {typical_voltage:g} V, "
      f"SS libraries at {slow_temperature:g} C and {slow_voltage:g} V. "
      + (f"Each hardened tile adds the leakage of its own level at the same corner. " if blocks else "")
      + (f"SRAM views at {', '.join(f'{t:g} C and {v:g} V' for t, v in macro_conditions)} "
         "only, used at both corners." if macro_conditions else ""))
print(note.rstrip())
print()
print(grid(["Unit", "Leakage TT (mW)", "Leakage SS (mW)"], rows))
print()

# ----------------------------------------------------------------------------
# Insertion unit by part and entry
# ----------------------------------------------------------------------------

if arguments.insert:
    prefix = arguments.insert + "/"
    depth = 1 + max(int(match.group(1)) for row in cells
                    for match in [re.match(re.escape(prefix) + r"g_shift\[(\d+)\]", row["instance"])] if match)

    def part(name):
        local = name[len(prefix):]
        shift = re.match(r"g_shift\[(\d+)\]\.behind_(color|depth)", local)
        if shift:
            index = int(shift.group(1))
            return ("insertion register", None) if index == 0 else ("working array entries", index - 1)
        if re.match(r"work_(color|depth)\[", local):
            return ("working array entries", depth - 1)
        if re.match(r"work_(valid|index)\[", local):
            return ("working array valid and index", None)
        if re.match(r"(insert_|live|nearer|behind_near|behind_triple)", local):
            return ("insertion register", None)
        if re.match(r"(copy_|merge\$)", local):
            return ("hand-off flops", None)
        over = re.match(r"g_merge\[\d+\]\.(u_over_front|u_over_behind)/", local)
        if over:
            return (f"g_merge[*].{over.group(1)}", None)
        if local.startswith("u_gate/"):
            return ("clock gate", None)
        return ("compare, select and shift logic", None)

    parts = {}
    entries = {}
    columns = ["flop_clock", "flop_data", "clock_gates", "clock_tree", "logic", "leakage"]
    for row in cells:
        name = row["instance"]
        internal, switching, leakage = mw(row["internal_w"]), mw(row["switching_w"]), mw(row["leakage_w"])
        if name in clock_units:
            if clock_units[name] != {arguments.insert}:
                continue
            label, entry = "clock tree of the gated clock", None
        elif name.startswith(prefix):
            label, entry = part(name)
        else:
            continue
        values = dict.fromkeys(columns, 0.0)
        values["leakage"] = leakage
        if FLOP.match(row["cell"]):
            values["flop_clock"] = mw(row["clock_internal_w"])
            values["flop_data"] = internal + switching - values["flop_clock"]
        elif row["cell"].startswith("ICG"):
            values["clock_gates"] = internal + switching
        elif name in clock_units:
            values["clock_tree"] = internal + switching
        else:
            values["logic"] = internal + switching
        target = parts.setdefault(label, dict.fromkeys(columns + ["cells"], 0.0))
        for key in columns:
            target[key] += values[key]
        target["cells"] += 1
        if entry is not None:
            target = entries.setdefault(entry, dict.fromkeys(columns + ["cells"], 0.0))
            for key in columns:
                target[key] += values[key]
            target["cells"] += 1

    titles = {"flop_clock": "Flop clock pins", "flop_data": "Flop data", "clock_gates": "Clock gate",
              "clock_tree": "Clock tree", "logic": "Logic", "leakage": "Leakage"}
    shown = [key for key in columns if any(values[key] for values in parts.values())]
    rows = []
    for label in sorted(parts, key=lambda label: -sum(parts[label][key] for key in columns)):
        values = parts[label]
        rows.append([label, int(values["cells"])] + [f3(values[key]) for key in shown]
                    + [f3(sum(values[key] for key in columns))])
    rows.append(["total", int(sum(values["cells"] for values in parts.values()))]
                + [f3(sum(values[key] for values in parts.values())) for key in shown]
                + [f3(sum(values[key] for values in parts.values() for key in columns))])
    print(f"{arguments.insert} by part (mW)")
    print()
    print(grid(["Part", "Cells"] + [titles[key] for key in shown] + ["Total"], rows))
    print()

    rows = []
    for entry in sorted(entries):
        values = entries[entry]
        flop_name = "work_color, work_depth" if entry == depth - 1 else f"g_shift[{entry + 1}].behind_*"
        rows.append([entry, flop_name, int(values["cells"]), f3(values["flop_clock"]),
                     f3(values["flop_data"]), f3(values["leakage"]),
                     f3(values["flop_clock"] + values["flop_data"] + values["leakage"])])
    print(f"{arguments.insert} working array by entry (mW)")
    print()
    print(grid(["Entry", "Flops named", "Flops", "Clock pins", "Data", "Leakage", "Total"], rows))
    print()
