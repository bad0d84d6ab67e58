import os
import sys

import klayout.db as kdb
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import save_picture  # noqa: E402

# run as: openroad -python -exit -no_splash scripts/unit_picture.py DESIGN.odb OUT.png [START.odb]
# With a start database, the logic cells that it lacks (an ECO's) are also marked by squares.
GROUPS = [
    ("u_det_top", "detector (u_det_top)", "#d62728"),
    ("u_dec_top", "decoder (u_dec_top)", "#1f77b4"),
    ("u_loop_ctrl", "outer loop (u_loop_ctrl)", "#2ca02c"),
    ("u_regfile", "register file (u_regfile)", "#9467bd"),
    ("u_smp_buffer", "sample buffer (u_smp_buffer)", "#ff7f0e"),
    ("top", "wrappers and top level", "#8c564b"),
    ("buffers", "buffers and clock cells", "#b0b0b0"),
]
MEMORY_COLOUR = "#303030"
NEW_COLOUR = "#000000"
NEW_MARK_UM = 24
UNITS = {name for name, _, _ in GROUPS[:5]}
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_antennanp")
SKIPPED = ("sg13g2_fill", "sg13g2_decap")
WIDTH, HEIGHT = 900, 500


def group_of(inst):
    master = inst.getMaster().getName()
    if master.startswith(BUFFERS) or inst.getName().startswith("clkbuf"):
        return "buffers"
    head = inst.getName().replace("\\", "").split("/", 1)[0]
    return head if head in UNITS else "top"


if len(sys.argv) not in (3, 4):
    sys.exit("usage: unit_picture.py DESIGN.odb OUT.png [START.odb]")
odb_path, image_path = sys.argv[1:3]


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"unit_picture: {path} holds no design")
    return database, database.getChip().getBlock()


database, block = read_block(odb_path)
start_names = None
if len(sys.argv) == 4:
    start_database, start_block = read_block(sys.argv[3])
    start_names = {inst.getName() for inst in start_block.getInsts()}
scale = block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("askeaton")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(GROUPS)}
memory_layer = layout.layer(20, 0)
new_layer = layout.layer(22, 0)
text_layer = layout.layer(21, 0)


def box(rect):
    return kdb.DBox(rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


die = box(block.getDieArea())
top.shapes(memory_layer).insert(kdb.DPath([die.p1, kdb.DPoint(die.right, die.bottom), die.p2,
                                           kdb.DPoint(die.left, die.top), die.p1], 3.0))

# cells by unit
counts = {name: 0 for name, _, _ in GROUPS}
new_cells = 0
memories = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    if master.isBlock():
        memories.append(inst)
        continue
    if master.getName().startswith(SKIPPED):
        continue
    group = group_of(inst)
    top.shapes(layers[group]).insert(box(inst.getBBox()))
    counts[group] += 1
    if start_names is not None and inst.getName() not in start_names:
        centre = box(inst.getBBox()).center()
        half = NEW_MARK_UM / 2
        corners = [kdb.DPoint(centre.x + dx * half, centre.y + dy * half)
                   for dx, dy in ((-1, -1), (1, -1), (1, 1), (-1, 1), (-1, -1))]
        top.shapes(new_layer).insert(kdb.DPath(corners, 3.0))
        new_cells += 1
if sum(counts.values()) == 0:
    sys.exit(f"unit_picture: no placed cells in {odb_path}")

# memories outlined and named
text_size = die.height() / 28
for inst in memories:
    outline = box(inst.getBBox())
    corners = [outline.p1, kdb.DPoint(outline.right, outline.bottom), outline.p2,
               kdb.DPoint(outline.left, outline.top), outline.p1]
    top.shapes(memory_layer).insert(kdb.DPath(corners, 4.0))
    name = inst.getName().split(".")[0].split("/")[0]
    text = kdb.DText(name, kdb.DTrans(outline.center()))
    text.size = text_size
    text.halign = kdb.HAlign.HAlignCenter
    text.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# legend east of the die
step = die.height() / len(GROUPS)
for index, (name, label, _) in enumerate(GROUPS):
    y = die.top - (index + 0.5) * step
    x = die.right + 40
    top.shapes(layers[name]).insert(kdb.DBox(x, y - step * 0.25, x + step * 0.5, y + step * 0.25))
    text = kdb.DText(f"{label} {counts[name]}", kdb.DTrans(kdb.DPoint(x + step * 0.7, y)))
    text.size = text_size * 0.8
    text.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
if start_names is not None:
    y = die.bottom - step * 0.3
    x = die.right + 40
    top.shapes(new_layer).insert(kdb.DPath([kdb.DPoint(x, y - step * 0.25), kdb.DPoint(x + step * 0.5, y - step * 0.25),
                                            kdb.DPoint(x + step * 0.5, y + step * 0.25), kdb.DPoint(x, y + step * 0.25),
                                            kdb.DPoint(x, y - step * 0.25)], 3.0))
    text = kdb.DText(f"cells new since the start {new_cells}", kdb.DTrans(kdb.DPoint(x + step * 0.7, y)))
    text.size = text_size * 0.8
    text.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

styles = [(layers[name], colour, colour, 1) for name, _, colour in GROUPS]
styles += [(memory_layer, MEMORY_COLOUR, MEMORY_COLOUR, 1), (new_layer, NEW_COLOUR, NEW_COLOUR, 1)]
styles += [(text_layer, "#000000", "#000000", 1)]
box = kdb.DBox(die.left - 20, die.bottom - 20, die.right + die.width() * 0.62, die.top + 20)
save_picture(layout, styles, box, image_path, WIDTH, HEIGHT, text_size)

size = os.path.getsize(image_path)
print(f"unit_picture: {image_path} {size} bytes from {odb_path}; "
      + ", ".join(f"{name} {count}" for name, count in counts.items())
      + (f"; {new_cells} new cells marked" if start_names is not None else ""))
if size > 200_000:
    sys.exit("unit_picture: picture larger than 200 kB")
