# ============================================================================
# unit_picture.py
# Layout picture with standard cells coloured by unit
# ============================================================================

# Run by klayout -zz -r, with design, lefs, png, width and title given by
# -rd. The title defaults to the design's name.

import re
import pya

width = int(globals().get("width", "640"))

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The first pattern that matches an instance name picks the cell's unit.
# Clock tree cells come first, because their names carry the net they drive
# (clkbuf_leaf_3_u_insert/gclk) and would otherwise fall into that unit.
clock_tree  = r"(^|/)(clkbuf_|clkload|delaybuf_)"
physical    = re.compile(r"^(FILLER|DECAP|TAPCELL)")
fill_colour = 0xe6e6e6

units = {
    "oit_tile": [
        ("clock tree",               clock_tree,                         0x000000),
        ("spare cells",              r"^spare_",                         0xbcbd22),
        ("insertion unit",           r"^u_insert/",                      0xd62728),
        ("slot 0",                   r"^g_slot\[0\]\.u_slot/",           0x08519c),
        ("slot 1",                   r"^g_slot\[1\]\.u_slot/",           0x3182bd),
        ("slot 2",                   r"^g_slot\[2\]\.u_slot/",           0x6baed6),
        ("slot 3",                   r"^g_slot\[3\]\.u_slot/",           0x9ecae1),
        ("blender",                  r"^u_blend/",                       0x2ca02c),
        ("output FIFO",              r"^u_fifo/",                        0x9467bd),
        ("input registers, buffers", r"",                                0x5a5a5a),
    ],
    "oit_top": [
        ("clock tree",               clock_tree,                         0x000000),
        ("spare cells",              r"^spare_",                         0xbcbd22),
        ("walker",                   r"^g_lane\[\d+\]\.u_lane/u_walker", 0x1f77b4),
        ("append",                   r"^g_lane\[\d+\]\.u_lane/u_append", 0xff7f0e),
        ("lane, other",              r"^g_lane\[\d+\]\.u_lane/",         0x17becf),
        ("pixel arbiter",            r"^u_pixel_arbiter/",               0x2ca02c),
        ("registers, control, BIST", r"^u_(registers|register_port|control|bist|\w+_reset_sync)/",
                                                                         0x9467bd),
        ("port registers",           r"^u_port_register/",               0xd62728),
        ("top-level buffers",        r"",                                0x5a5a5a),
    ],
}

# Macros by master: legend label, colour and whether filled. Tiles are drawn
# as outlines and named by lane.
macros = {
    "fakeram_256x64":    ("node bank SRAM",  0x5b3a29, True),
    "fakeregfile_32x46": ("head table SRAM", 0xe377c2, True),
    "oit_tile":          ("tile",            0x404040, False),
}

# ----------------------------------------------------------------------------
# Cell sizes from the LEFs
# ----------------------------------------------------------------------------

sizes = {}
for path in lefs.split():
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None

# ----------------------------------------------------------------------------
# Placed components from the DEF
# ----------------------------------------------------------------------------

placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
level, scale, die, components = None, None, None, []
inside = False
with open(design) as text:
    for line in text:
        if inside:
            if line.startswith("END COMPONENTS"):
                break
            match = placed.match(line)
            if match:
                components.append(match.groups())
        elif line.startswith("DESIGN "):
            level = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS "):
            inside = True

if level not in units or not scale or not die or not components:
    raise RuntimeError(f"no design, units, die area or placed components in {design}")

missing = sorted({master for _, master, *_ in components if master not in sizes})
if missing:
    raise RuntimeError(f"no LEF size for {', '.join(missing[:5])}")

# ----------------------------------------------------------------------------
# Layout of boxes, one layer per unit
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell(level)

rules = [(label, re.compile(pattern), colour) for label, pattern, colour in units[level]]
layers = {label: layout.layer(index, 0) for index, (label, _, _) in enumerate(rules)}
fill_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
macro_layers = {master: layout.layer(110 + index, 0) for index, master in enumerate(macros)}


def write(label, point, halign):
    text = pya.Text(label, pya.Trans(point))
    text.halign = halign
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)


counts = dict.fromkeys(layers, 0)
for name, master, x, y, orientation in components:
    name = name.replace("\\", "")
    x, y = int(x), int(y)
    w, h = (round(value * scale) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.Box(x, y, x + w, y + h)
    if master in macros:
        top.shapes(macro_layers[master]).insert(box)
        if master == "oit_tile":
            lane = re.search(r"\[(\d+)\]", name)
            label = f"tile {lane.group(1)}" if lane else name
            write(label, box.center(), pya.Text.HAlignCenter)
        continue
    if physical.match(master):
        top.shapes(fill_layer).insert(box)
        continue
    for label, pattern, _ in rules:
        if pattern.search(name):
            top.shapes(layers[label]).insert(box)
            counts[label] += 1
            break

die_box = pya.Box(*die)
top.shapes(outline_layer).insert(die_box)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

# The legend column has a fixed width in pixels, since the view draws its
# text at a fixed size whatever the zoom.
legend_width = 230
margin = 8
pixel = die_box.width() / (width - legend_width - 2 * margin)

entries = [(label, colour, True, layers[label]) for label, _, colour in rules if counts[label]]
entries.append(("fill, decap and tap cells", fill_colour, True, fill_layer))
present = {master for _, master, *_ in components}
entries += [(label, colour, filled, macro_layers[master])
            for master, (label, colour, filled) in macros.items() if master in present]

swatch = round(10 * pixel)
left = die_box.right + round(2 * margin * pixel)
title = globals().get("title") or level
write(title, pya.Point(left, die_box.top - round(5 * pixel)), pya.Text.HAlignLeft)
for index, (label, colour, filled, layer) in enumerate(entries):
    y = die_box.top - round(18 * pixel * (index + 2))
    top.shapes(layer).insert(pya.Box(left, y, left + swatch, y + swatch))
    write(label, pya.Point(left + round(16 * pixel), y + swatch // 2), pya.Text.HAlignLeft)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(layer, colour, filled, line=1):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = line
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)


show(fill_layer, fill_colour, True)
for label, _, colour in rules:
    show(layers[label], colour, True)
for master, (_, colour, filled) in macros.items():
    show(macro_layers[master], colour, filled)
show(outline_layer, 0x000000, False)
show(text_layer, 0x000000, False, line=0)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0")

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

box = pya.Box(die_box.left - round(margin * pixel), die_box.bottom - round(margin * pixel),
              die_box.right + round((legend_width + margin) * pixel), die_box.top + round(margin * pixel))
box = box.to_dtype(layout.dbu)
height = round(width * box.height() / box.width())
view.resize(width, height)
view.max_hier()
view.zoom_box(box)
view.save_image(png, width, height)
for label, count in counts.items():
    print(f"{label:32s} {count:7d}")
print(f"Wrote {png}, {width} x {height} pixels")
