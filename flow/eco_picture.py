import sys

import klayout.db as db
import klayout.lay as lay

# CLASSES AND COLOURS
# Fill colour, frame colour and legend text of each class, in drawing order
CLASSES = [
    ("cell", 0xdcdcdc, 0xdcdcdc, "cells of release 1.0"),
    ("macro", 0xf4f1e8, 0x303030, "memories"),
    ("spare", 0x9ecae1, 0x9ecae1, "spare cells left"),
    ("wire", 0xff7f0e, 0xff7f0e, "wires of the rerouted nets"),
    ("added", 0xd62728, 0xd62728, "cells added by the ECO"),
    ("die", None, 0x000000, None),
    ("text", None, 0x000000, None),
]
WIRE_WIDTH = 0.3
ADDED_GROW = 0.3
WIDTH = 1200

data_path, image_path, title = sys.argv[1:4]
# Optional legend texts for the cells and the added (or used) cells
LEGEND = {"cell": sys.argv[4] if len(sys.argv) > 4 else None, "added": sys.argv[5] if len(sys.argv) > 5 else None}
CLASSES = [(name, fill, frame, LEGEND.get(name) or text) for name, fill, frame, text in CLASSES]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pbg")
layers = {name: layout.layer(index, 0) for index, (name, *_rest) in enumerate(CLASSES)}


def add_box(name, x0, y0, x1, y1):
    top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))


def add_text(text, x, y, size):
    label = db.DText(text, db.DTrans(db.DVector(x, y)))
    label.size = size
    label.halign = db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)


# LAYOUT DATA
die = None
rows = [line.rstrip("\n").split("\t") for line in open(data_path)]
for words in rows:
    if words[0] == "die":
        values = [float(value) for value in words[1:]]
        die = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
if die is None:
    sys.exit("eco picture: no die outline in " + data_path)
outline = db.DPolygon(die).bbox()
corners = [p for p in die if outline.left < p.x < outline.right and outline.bottom < p.y < outline.top]
notch = corners[0] if corners else db.DPoint(outline.right, outline.top)

present = set()
for words in rows:
    if words[0] == "die":
        continue
    present.add(words[0])
    x0, y0, x1, y1 = (float(value) for value in words[2:6])
    if words[0] == "wire":
        # Segments are drawn wider than they are, so that single nets read at this scale.
        grow = WIRE_WIDTH / 2
        add_box("wire", min(x0, x1) - grow, min(y0, y1) - grow, max(x0, x1) + grow, max(y0, y1) + grow)
    elif words[0] == "added":
        add_box("added", x0 - ADDED_GROW, y0 - ADDED_GROW, x1 + ADDED_GROW, y1 + ADDED_GROW)
        present.add("added")
        continue
    elif words[0] in layers:
        add_box(words[0], x0, y0, x1, y1)
top.shapes(layers["die"]).insert(db.DPolygon(die))

# LEGEND IN THE NOTCH
x = notch.x + 4.0
y = outline.top - 5.0
add_text(title, x, y, 3.0)
y -= 6.0
for name, fill, frame, text in CLASSES:
    # A class gets a legend line only where the picture has it.
    if text is None or name not in present:
        continue
    add_box(name, x, y - 1.4, x + 2.8, y + 1.4)
    add_text(text, x + 4.6, y, 2.4)
    y -= 4.6

# RENDERING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "2.4")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for order, (name, fill, frame, _text) in enumerate(CLASSES):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (order, index + 1)
    node.frame_color = frame
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    node.width = 2 if name in ("die", "macro") else 1
    view.insert_layer(view.end_layers(), node)

margin = 2.0
area = db.DBox(outline.left - margin, outline.bottom - margin, outline.right + margin, outline.top + margin)
height = round(WIDTH * area.height() / area.width())
view.zoom_box(area)
view.save_image_with_options(image_path, WIDTH, height, 0, 0, 0, area, False)
print("eco picture: %s, %d x %d px" % (image_path, WIDTH, height))
