import re
import sys

import klayout.db as db
import klayout.lay as lay

# picture of a placed database: memories, and standard cells coloured by unit
# usage: python3 scripts/unit_map.py DESIGN.def TECH.lef CELLS.lef MACRO.lef... OUT.png
def_path = sys.argv[1]
lef_paths = sys.argv[2:-1]
image_path = sys.argv[-1]

sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

units = ["u_det_top", "u_dec_top", "u_loop_ctrl", "u_smp_buffer", "u_regfile"]
colours = ["#d62728", "#1f77b4", "#2ca02c", "#ff7f0e", "#9467bd", "#7f7f7f", "#303030"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("askeaton")
layers = [layout.layer(index + 1, 0) for index in range(len(colours))]

text = open(def_path).read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
x0, y0, x1, y1 = (int(value) / units_per_micron for value in die.groups())
outline = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 4.0)
top.shapes(layers[6]).insert(outline)

components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for statement in components.split(";"):
    match = pattern.search(statement)
    if not match:
        continue
    name, master, x, y, orientation = match.groups()
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    left = int(x) / units_per_micron
    bottom = int(y) / units_per_micron
    box = db.DBox(left, bottom, left + width, bottom + height)
    if master.startswith("RM_"):
        layer = layers[5]
    else:
        owner = next((index for index, unit in enumerate(units) if name.replace("\\", "").startswith(unit)), None)
        if owner is None:
            continue
        layer = layers[owner]
    top.shapes(layer).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer, colour in zip(layers, colours):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image_path, 720, 500)
print(f"{image_path} written, " + ", ".join(f"{unit} {top.shapes(layer).size()}" for unit, layer in zip(units + ["memories", "outline"], layers)))
