#!/usr/bin/env python3
# ============================================================================
# ir_report.py
# Static IR drop maps and worst instances per rail
# ============================================================================

import argparse
import json
import os
import re
import struct
import sys
import textwrap
import zlib

import numpy as np


def fail(message):
    sys.exit(f"ir_report: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--rst", required=True)
parser.add_argument("--level", nargs=3, action="append", required=True,
                    metavar=("FOLDER", "PNG", "RUN"))
parser.add_argument("--power-mw", nargs=2, action="append", default=[], metavar=("MODULE", "MW"),
                    help="scale a level's drops to this power from sign-off's virus power")
parser.add_argument("--scale", nargs=2, action="append", default=[], metavar=("MODULE", "FACTOR"),
                    help="scale a level's drops by this factor of sign-off's virus activity")
parser.add_argument("--limits", metavar="FOLDER",
                    help="judge each rail against ir_drop_pct of FOLDER/MODULE.limits.toml")
arguments = parser.parse_args()
supply = arguments.supply

scaling = {}
for module, value in arguments.power_mw + arguments.scale:
    if module in scaling:
        fail(f"{module} is scaled twice")
    try:
        scaling[module] = ("power" if [module, value] in arguments.power_mw else "factor", float(value))
    except ValueError:
        fail(f"{module}: {value} is not a number")
    if not scaling[module][1] > 0:
        fail(f"{module}: {value} is not positive")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Masters come from the netlist that sign-off wrote from the final layout.
# It leaves out fill, decap and tap cells, so instances found only in the
# voltage files are taken to be those.
cell = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_netlist(path):
    module, masters = None, {}
    try:
        with open(path) as netlist:
            for line in netlist:
                if line.startswith("module "):
                    module = line.split()[1].split("(")[0]
                    continue
                match = cell.match(line)
                if match and match.group(1) not in keywords:
                    masters[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not module or not masters:
        fail(f"{path}: no module or no cell instances")
    return module, masters


# ----------------------------------------------------------------------------
# Voltage files
# ----------------------------------------------------------------------------

header = "Instance,Terminal,Layer,X location,Y location,Voltage"


def read_voltages(path):
    names, values = [], []
    try:
        with open(path) as table:
            if table.readline().strip() != header:
                fail(f"{path}: header is not '{header}'")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").rsplit(",", 5)
                try:
                    values.append((float(fields[3]), float(fields[4]), float(fields[5])))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: expected instance, terminal, layer, x, y and voltage")
                names.append(fields[0].replace("\\", ""))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not names:
        fail(f"{path}: no instances")
    values = np.array(values)
    if not np.isfinite(values).all():
        fail(f"{path}: voltage or location not a number")
    return names, values


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

clock_tree = re.compile(r"(^|/)(clkbuf_|clkload|delaybuf_)")
flop = re.compile(r"^(S?DFF|SDF|ASYNC_DFF|DHL|DLL)")
sram = re.compile(r"^(fakeram|fakeregfile)")
classes = ["SRAM", "clock gate (ICG)", "clock buffer", "sorted-array flop", "other flop", "other"]


def classify(name, master):
    if sram.match(master):
        return "SRAM"
    if master.startswith("ICG"):
        return "clock gate (ICG)"
    if clock_tree.search(name):
        return "clock buffer"
    if flop.match(master):
        return "sorted-array flop" if name.startswith("u_insert/") else "other flop"
    return "other"


# ----------------------------------------------------------------------------
# PNG writing
# ----------------------------------------------------------------------------

# Viridis at ten points, low to high
ramp = np.array([
    [0x44, 0x01, 0x54], [0x48, 0x28, 0x78], [0x3e, 0x49, 0x89], [0x31, 0x68, 0x8e],
    [0x26, 0x82, 0x8e], [0x1f, 0x9e, 0x89], [0x35, 0xb7, 0x79], [0x6e, 0xce, 0x58],
    [0xb5, 0xde, 0x2b], [0xfd, 0xe7, 0x25]], dtype=float)


def colours(share):
    position = np.clip(share, 0.0, 1.0) * (len(ramp) - 1)
    low = np.minimum(position.astype(int), len(ramp) - 2)
    weight = (position - low)[..., None]
    return (ramp[low] * (1 - weight) + ramp[low + 1] * weight).round().astype(np.uint8)


# 5 x 7 pixel font, rows top to bottom
glyphs = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "m": "00000 00000 11010 10101 10101 10001 10001",
}
zoom = 2


def draw_text(image, text, left, top):
    for index, character in enumerate(text):
        rows = glyphs.get(character, glyphs[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * zoom
                    x = left + (index * 6 + column) * zoom
                    image[y:y + zoom, x:x + zoom] = 0


def text_width(text):
    return (len(text) * 6 - 1) * zoom


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

# Each rail gets a panel, with the largest drop in each bin on one colour
# scale from 0 to the worst drop of either rail. Bins are at least 1 um
# and 2 pixels wide. The worst netlist instance of each rail is framed in red.
panel_width = 290
gap = 20
title_height = 26
bar_height = 14


def drop_map(path, rails, extent):
    x0, y0, x1, y1 = extent
    if x1 <= x0 or y1 <= y0:
        fail(f"{path}: instances span no area")
    panel_height = round(panel_width * (y1 - y0) / (x1 - x0))
    columns = max(1, min(panel_width // 2, round(x1 - x0)))
    rows = max(1, min(panel_height // 2, round(y1 - y0)))
    scale = max(rail["worst"] for rail in rails)

    width = len(rails) * panel_width + (len(rails) + 1) * gap
    height = title_height + panel_height + gap + bar_height + 4 + 7 * zoom + gap
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    for index, rail in enumerate(rails):
        left = gap + index * (panel_width + gap)
        x, y, drop = rail["x"], rail["y"], rail["drop"]
        column = np.clip(((x - x0) / (x1 - x0) * columns).astype(int), 0, columns - 1)
        row = np.clip(((y1 - y) / (y1 - y0) * rows).astype(int), 0, rows - 1)
        bins = np.full((rows, columns), -1.0)
        np.maximum.at(bins, (row, column), drop)

        pixel_row = np.arange(panel_height) * rows // panel_height
        pixel_column = np.arange(panel_width) * columns // panel_width
        values = bins[pixel_row[:, None], pixel_column[None, :]]
        panel = colours(values / scale)
        panel[values < 0] = 255
        image[title_height:title_height + panel_height, left:left + panel_width] = panel
        image[[title_height - 1, title_height + panel_height], left - 1:left + panel_width + 1] = 160
        image[title_height - 1:title_height + panel_height + 1, [left - 1, left + panel_width]] = 160

        worst_x = left + int((rail["worst_x"] - x0) / (x1 - x0) * (panel_width - 1))
        worst_y = title_height + int((y1 - rail["worst_y"]) / (y1 - y0) * (panel_height - 1))
        for size in (5, 6):
            top, bottom = max(worst_y - size, 0), min(worst_y + size, height - 1)
            first, last = max(worst_x - size, 0), min(worst_x + size, width - 1)
            image[top:bottom + 1, [first, last]] = (255, 0, 0)
            image[[top, bottom], first:last + 1] = (255, 0, 0)

        title = f"{rail['net']} {rail['worst'] / supply * 100:.2f}% {rail['worst'] * 1000:.1f} mV"
        draw_text(image, title, left, (title_height - 7 * zoom) // 2)

    bar_top = title_height + panel_height + gap
    bar_width = width - 2 * gap
    bar = colours(np.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + bar_height, gap:gap + bar_width] = bar[None, :, :]
    label_top = bar_top + bar_height + 4
    draw_text(image, "0%", gap, label_top)
    label = f"{scale / supply * 100:.2f}%"
    draw_text(image, label, gap + bar_width - text_width(label), label_top)

    write_png(path, image)
    return width, height, (x1 - x0) / columns


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

power_groups = ["power", "clock_power", "sequential_power", "combinational_power",
                "macro_power", "leakage_power"]
power_names = ["total", "clock network", "sequential", "combinational",
               "macros and tiles", "leakage (part of the above)"]

levels = []
for folder, png, run in arguments.level:
    module, masters = read_netlist(os.path.join(folder, "layout", "final.v"))

    rails, extent = [], [np.inf, np.inf, -np.inf, -np.inf]
    for net in arguments.nets:
        path = os.path.join(folder, "ir", f"{net}.voltage.csv")
        names, values = read_voltages(path)
        x, y, voltage = values.T

        # A ground rail sits near 0 V and rises with drop, a supply rail
        # near the supply and falls with it.
        ground = np.median(voltage) < supply / 2
        drop = voltage if ground else supply - voltage

        row_of = {}
        for row, name in enumerate(names):
            if name not in row_of or drop[row] > drop[row_of[name]]:
                row_of[name] = row
        absent = [name for name in masters if name not in row_of]
        if absent:
            fail(f"{path}: {len(absent)} netlist instances have no voltage, first {absent[0]}")

        worst = sorted(masters, key=lambda name: -drop[row_of[name]])[:10]
        first = row_of[worst[0]]
        rails.append({
            "net": net, "x": x, "y": y, "drop": drop, "worst": drop.max(),
            "worst_x": x[first], "worst_y": y[first],
            "instances": len(row_of), "physical": len(row_of) - len(masters),
            "table": [(name, masters[name], classify(name, masters[name]), drop[row_of[name]])
                      for name in worst],
        })
        extent = [min(extent[0], x.min()), min(extent[1], y.min()),
                  max(extent[2], x.max()), max(extent[3], y.max())]

    # Power by group comes from the figures of the same sign-off run.
    report = os.path.join(folder, "report.json")
    try:
        with open(report) as file:
            figures = json.load(file)["figures"]
        power = {group: figures[f"{group}_mw"] for group in power_groups}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report}: no power figures ({error})")

    # Static drop is linear in current, so a level's drops scale with its
    # power when every instance draws in the same proportion.
    kind, value = scaling.pop(module, ("factor", 1.0))
    factor = value / power["power"] if kind == "power" else value
    if factor != 1.0:
        for rail in rails:
            rail["drop"] = rail["drop"] * factor
            rail["worst"] *= factor
            rail["table"] = [(name, master, group, drop * factor) for name, master, group, drop in rail["table"]]

    width, height, bin_size = drop_map(png, rails, extent)
    estimate = any(sram.match(master) for master in masters.values())
    levels.append({"module": module, "run": run, "png": png, "width": width, "bin": bin_size,
                   "rails": rails, "estimate": estimate, "power": power, "factor": factor})
    print(f"Wrote {png}, {width} x {height} pixels")

if scaling:
    fail(f"no level of module {', '.join(scaling)}")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

plurals = {
    "clock buffer":      "clock buffers",
    "clock gate (ICG)":  "clock gates (ICG)",
    "sorted-array flop": "sorted-array flops",
    "other flop":        "other flops",
    "SRAM":              "SRAMs",
    "other":             "other cells",
}


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def heading(text, rule):
    return [text, rule * len(text), ""]


def grid_table(head, rows):
    widths = [max(len(text) for text in column) for column in zip(head, *rows)]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, "| " + " | ".join(text.ljust(width) for text, width in zip(head, widths)) + " |",
             rule.replace("-", "=")]
    for row in rows:
        lines.append("| " + " | ".join(text.ljust(width) for text, width in zip(row, widths)) + " |")
        lines.append(rule)
    return lines + [""]


def volts(value):
    return f"{value * 1000:.2f} mV ({value / supply * 100:.3f}%)"


def counted(tally):
    parts = [f"{count} {plurals[kind] if count > 1 else kind}" for kind, count in tally.items() if count]
    return parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1]


banner = "   " + "=" * 76
out = ["..", banner, f"   {os.path.basename(arguments.rst)}",
       "   Static IR drop hot spots of the signed-off levels", banner, ""]
title = "Static IR Drop Hot Spots"
out += ["=" * len(title), title, "=" * len(title), ""]

runs = " and ".join(f"``{level['module']}`` {level['run']}" for level in levels)
out += paragraph(
    "This file is generated by ``scripts/ir_report.py`` (``make ir-report``) from the "
    f"voltage files of sign-off's static IR check, {runs}. Each instance's drop is read at "
    f"its supply terminal, from {supply:g} V on a supply rail and from 0 V on a ground "
    f"rail, and is given in percent of {supply:g} V. Masters are taken from the netlist "
    "that sign-off wrote from the final layout. Fill, decap and tap cells are not in that "
    "netlist, so they are drawn on the maps but left out of the tables.")
out += paragraph(
    "Each map shows the largest drop in each bin on one colour scale, from 0 (dark blue) "
    "to the level's worst drop (yellow). White bins hold no instance, as over the macros. "
    "The worst netlist instance of each rail is framed in red.")
out += paragraph("Each instance falls in the first class of the table below that it matches.")
out += grid_table(["Class", "Rule"], [
    ["SRAM", "master ``fakeram*`` or ``fakeregfile*``"],
    ["clock gate (ICG)", "master ``ICG*``"],
    ["clock buffer", "name begins with ``clkbuf_``, ``clkload`` or ``delaybuf_``"],
    ["sorted-array flop", "flop or latch of the tile's insertion unit (``u_insert/``)"],
    ["other flop", "master ``DFF*``, ``SDF*``, ``ASYNC_DFF*``, ``DHL*`` or ``DLL*``"],
    ["other", "every other cell, and the tiles at the top"],
])

for number, level in enumerate(levels, 1):
    rails = level["rails"]
    out += heading(f"{number} ``{level['module']}``, {level['run'][:1].upper()}{level['run'][1:]}", "=")
    worst = " and ".join(f"{volts(rail['worst'])} on {rail['net']}" for rail in rails)
    text = (f"The worst drop is {worst}. Sign-off read {rails[0]['instances']:,} instances, "
            f"{rails[0]['physical']:,} of them fill, decap and tap cells. The map bins are "
            f"{level['bin']:.1f} um wide.")
    if level["factor"] != 1.0:
        text += (f" Every drop is sign-off's times {level['factor']:.4f}, which is "
                 f"{level['factor'] * level['power']['power']:.2f} mW against sign-off's "
                 f"{level['power']['power']:.2f} mW, as if every instance drew in that proportion.")
    if level["estimate"]:
        text += " The SRAMs' power rests on their typical-only views, so these figures are estimates."
    out += paragraph(text)
    out += [f".. image:: {os.path.relpath(level['png'], os.path.dirname(arguments.rst) or '.')}",
            f"   :width: {level['width'] // 2}", ""]
    for rail in rails:
        tally = dict.fromkeys(classes, 0)
        for row in rail["table"]:
            tally[row[2]] += 1
        out += paragraph(f"The ten worst instances on {rail['net']} are listed below: "
                         f"{counted(tally)}.")
        rows = [[str(rank), f"``{name}``", master, kind, f"{value * 1000:.2f}", f"{value / supply * 100:.3f}"]
                for rank, (name, master, kind, value) in enumerate(rail["table"], 1)]
        out += grid_table(["Rank", "Instance", "Master", "Class", "Drop (mV)", "Drop (%)"], rows)
    out += paragraph("Sign-off's power in the virus window, by group, is given below.")
    out += grid_table(["Group", "Power (mW)"],
                      [[name, f"{level['power'][group]:.2f}"] for group, name in zip(power_groups, power_names)])

# The levels' drops add on each rail, against the specification's 3% at 1.25
# times the virus power, which is 2.4% at the power analysed here.
if len(levels) > 1:
    out += heading(f"{len(levels) + 1} Sum of the Levels", "=")
    out += paragraph("The drops of the levels add on each rail. The specification allows 3% at "
                     "1.25 times the virus power, which is 2.4% at the power analysed here.")
    rows = []
    for index, net in enumerate(arguments.nets):
        shares = [level["rails"][index]["worst"] / supply * 100 for level in levels]
        rows.append([net] + [f"{share:.2f}%" for share in shares] + [f"{sum(shares):.2f}%", "2.4%"])
    out += grid_table(["Rail"] + [f"``{level['module']}``" for level in levels] + ["Sum", "Limit"], rows)

# Each rail against its level's limit
verdicts = []
if arguments.limits:
    import tomllib
    out += heading(f"{len(levels) + (2 if len(levels) > 1 else 1)} Limits", "=")
    out += paragraph("Each rail's worst drop is set against the limit of its level below.")
    rows = []
    for level in levels:
        path = os.path.join(arguments.limits, f"{level['module']}.limits.toml")
        try:
            with open(path, "rb") as file:
                limit = float(tomllib.load(file)["limits"]["ir_drop_pct"])
        except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
            fail(f"{path}: no ir_drop_pct ({error})")
        for rail in level["rails"]:
            share = rail["worst"] / supply * 100
            verdict = "PASS" if share <= limit else "FAIL"
            verdicts.append(verdict)
            print(f"IR {level['module']} {rail['net']} {share:.3f}% at {level['factor']:.4f} times "
                  f"the virus power, limit {limit:g}%: {verdict}")
            rows.append([f"``{level['module']}``", rail["net"], f"{level['factor']:.4f}",
                         f"{share:.3f}%", f"{limit:g}%", verdict.lower()])
    out += grid_table(["Level", "Rail", "Power factor", "Drop", "Limit", "Result"], rows)

out += heading(f"{len(levels) + (2 if len(levels) > 1 else 1) + bool(verdicts)} Not Checked", "=")
out += paragraph(
    "The voltage files hold static drop under sign-off's power-virus activity only. "
    "Dynamic drop was not analysed, and the segment currents (``ir/*.current.csv``) were "
    "not read. At the top each tile is one instance with one supply node, so the drop "
    "inside the tiles is only that of the tile's own run.")
if any(level["factor"] != 1.0 for level in levels):
    out += paragraph(
        "A scaled level was not solved again at its new power. Its drops assume that every "
        "instance changes its current in the same proportion, so a workload that moves power "
        "between units can put its worst drop elsewhere.")

try:
    with open(arguments.rst, "w") as rst:
        rst.write("\n".join(out).rstrip("\n") + "\n")
except OSError as error:
    fail(f"cannot write {arguments.rst}: {error.strerror}")
print(f"Wrote {arguments.rst}")
if "FAIL" in verdicts:
    sys.exit("ir_report: a rail is over its limit")
