# ==============================================================================
# congestion_map.py : picture of the gcells over routing capacity
# ==============================================================================

import re

import pya

# Usage over capacity from which each colour is drawn
BANDS = [(1.00, "#f2d94e"), (1.25, "#f29a3a"), (1.50, "#e0522d"), (2.00, "#a3162c")]

# ------------------------------------------------------------------------------
# Outline and macros from the DEF
# ------------------------------------------------------------------------------

with open(def_file) as stream:
    text = stream.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

sizes = {}
for lef in lef_files.split():
    with open(lef) as stream:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.S):
            sizes[name] = (round(float(width) * units), round(float(height) * units))

macros = []
for master, x, y, orientation in re.findall(r"^\s*- \S+ (\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    if master in sizes:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x), int(y), int(x) + width, int(y) + height))

# ------------------------------------------------------------------------------
# Gcells over capacity from the global router's report
# ------------------------------------------------------------------------------

with open(report) as stream:
    entries = re.findall(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                         stream.read(), re.S)

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
frame = layout.layer(1, 0)
blocks = layout.layer(2, 0)
bands = [layout.layer(10 + index, 0) for index in range(len(BANDS))]

top.shapes(frame).insert(pya.Box(*die))
for box in macros:
    top.shapes(blocks).insert(pya.Box(*box))

counts = [0] * len(BANDS)
for capacity, usage, x1, y1, x2, y2 in entries:
    ratio = int(usage) / max(int(capacity), 1)
    band = max(index for index, (low, _) in enumerate(BANDS) if ratio >= low or index == 0)
    counts[band] += 1
    box = [round(float(value) * units) for value in (x1, y1, x2, y2)]
    top.shapes(bands[band]).insert(pya.Box(*box))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
colours = {frame: ("#000000", False), blocks: ("#9a9a9a", True)}
colours.update({layer: (colour, True) for layer, (_, colour) in zip(bands, BANDS)})
for layer, (colour, filled) in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(out, 800, round(800 * (die[3] - die[1]) / (die[2] - die[0])))

print(f"wrote {out}: {len(entries)} gcells over capacity, by band {counts}")
