import sys

import klayout.db as db
import klayout.lay as lay

# CLASSES AND COLOURS
# Fill colour, frame colour and legend text of each class, in drawing order
CLASSES = [
    ("cell", 0xdcdcdc, 0xdcdcdc, "other cells"),
    ("register", 0x8c8c8c, 0x8c8c8c, "other registers"),
    ("u_cg_chain0", 0x1f77b4, 0x1f77b4, "behind the chain 0 gate"),
    ("u_cg_chain1", 0x2ca02c, 0x2ca02c, "behind the chain 1 gate"),
    ("u_cg_chain2", 0xff7f0e, 0xff7f0e, "behind the chain 2 gate"),
    ("u_cg_chain3", 0x9467bd, 0x9467bd, "behind the chain 3 gate"),
    ("u_cg_common", 0x17a2b8, 0x17a2b8, "behind the common gate"),
    ("spare", 0xe60099, 0xe60099, "spare cells"),
    ("macro", 0xf4f1e8, 0x303030, "memories"),
    ("wire", 0x000000, 0x000000, "clk_tx trunk and lane branch wires"),
    ("lane", 0xd62728, 0xd62728, "lane registers"),
    ("trunk", 0x000000, 0x000000, "trunk and lane branch buffers"),
    ("gate", 0xffff00, 0x000000, "regional clock gates"),
    ("region", None, 0xb00000, "placement regions"),
    ("die", None, 0x000000, None),
    ("backing", 0xffffff, 0xffffff, None),
    ("text", None, 0x000000, None),
]
WIRE_WIDTH = 0.5
LANE_GROW = 0.25
MARK = 1.6
CHARACTER = 1.0
WIDTH = 1200

data_path, image_path = sys.argv[1:3]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pbg")
layers = {name: layout.layer(index, 0) for index, (name, *_rest) in enumerate(CLASSES)}


def add_box(name, x0, y0, x1, y1):
    top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))


def add_text(text, x, y, size, vertical=False, halign=db.HAlign.HAlignCenter):
    label = db.DText(text, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)


# A label over the cells gets a white box behind it.
def add_backed_text(text, x, y, size, right=False):
    width = len(text) * size * CHARACTER
    x0 = x - width if right else x
    add_box("backing", x0 - 0.4, y - size * 0.6, x0 + width + 0.4, y + size * 0.6)
    add_text(text, x, y, size, halign=db.HAlign.HAlignRight if right else db.HAlign.HAlignLeft)


def mark(name, x0, y0, x1, y1):
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    add_box(name, x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2)
    return x, y


# LAYOUT DATA
die = None
rows = [line.rstrip("\n").split("\t") for line in open(data_path)]
for words in rows:
    if words[0] == "die":
        values = [float(value) for value in words[1:]]
        die = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
if die is None:
    sys.exit("place picture: no die outline in " + data_path)
outline = db.DPolygon(die).bbox()
corners = [p for p in die if outline.left < p.x < outline.right and outline.bottom < p.y < outline.top]
notch = corners[0] if corners else db.DPoint(outline.right, outline.top)


# A label that would run into the notch goes to the left of its mark.
def side_label(text, x, y, size):
    right = x + 1.6 + len(text) * size * CHARACTER > notch.x and y > notch.y - 4.0
    add_backed_text(text, x - 1.6 if right else x + 1.6, y, size, right)


regions = {}
for words in rows:
    kind = words[0]
    if kind == "die":
        continue
    x0, y0, x1, y1 = (float(value) for value in words[3:7])
    if kind == "wire":
        # Routed segments are drawn wider than they are, so that the trunk reads at this scale.
        grow = WIRE_WIDTH / 2
        add_box("wire", min(x0, x1) - grow, min(y0, y1) - grow, max(x0, x1) + grow, max(y0, y1) + grow)
    elif kind == "lane":
        add_box("lane", x0 - LANE_GROW, y0 - LANE_GROW, x1 + LANE_GROW, y1 + LANE_GROW)
    elif kind == "macro":
        add_box("macro", x0, y0, x1, y1)
        label = words[1].replace("u_common.", "").replace("u_", "").replace(".macro", "").replace(".", " ")
        label = label.replace("delay_env", "envelope").replace("delay_phase", "phase").replace("fifo", "FIFO")
        vertical = (y1 - y0) > 1.5 * (x1 - x0)
        add_text(label, (x0 + x1) / 2, (y0 + y1) / 2, 2.4 if vertical else 2.0, vertical)
    elif kind == "trunk":
        x, y = mark("trunk", x0, y0, x1, y1)
        if words[1] == "root":
            add_backed_text("root", x - 1.4, y - 2.4, 2.4, True)
        elif words[1] in ("north", "south"):
            add_backed_text(words[1] + " arm", x + 1.4, y + 2.0, 2.4)
    elif kind == "region":
        regions.setdefault(words[1], []).append(db.DBox(x0, y0, x1, y1))
    elif kind == "gate":
        x, y = mark("gate", x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6)
        side_label(words[1].replace("u_cg_", "gate "), x, y - 2.4, 2.4)
    elif kind in layers:
        add_box(kind, x0, y0, x1, y1)

top.shapes(layers["die"]).insert(db.DPolygon(die))

# Each region is drawn as the outline of its merged boxes, named at the corner of its largest box.
for name, boxes in sorted(regions.items()):
    region = db.Region()
    for box in boxes:
        region.insert(box.to_itype(layout.dbu))
    region.merge()
    top.shapes(layers["region"]).insert(region)
    largest = max(boxes, key=lambda box: box.area())
    add_backed_text(name.replace("chain", "region chain "), largest.left + 1.0, largest.top - 2.0, 2.4)

# LEGEND IN THE NOTCH
# The notch holds the PLL and serializer, so the block has nothing there.
x = notch.x + 4.0
y = outline.top - 5.0
add_text("PBG placement, final layout", x, y, 3.0, halign=db.HAlign.HAlignLeft)
y -= 6.0
present = {words[0] for words in rows}
entries = [entry for entry in CLASSES
           if entry[3] is not None and (entry[0] not in ("spare", "region") or entry[0] in present)]
# Entries stand 4.6 um apart, closer only where the notch is too low for them.
step = 4.6 if y - 4.6 * len(entries) >= notch.y else (y - notch.y - 6.0) / len(entries)
for name, fill, frame, text in entries:
    if name == "wire":
        add_box(name, x, y - WIRE_WIDTH / 2, x + 2.8, y + WIRE_WIDTH / 2)
    else:
        add_box(name, x, y - 1.4, x + 2.8, y + 1.4)
    add_text(text, x + 4.6, y, 2.4, halign=db.HAlign.HAlignLeft)
    y -= step
add_text("notch: PLL and serializer", x, notch.y + 3.0, 2.4, halign=db.HAlign.HAlignLeft)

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
    node.width = 2 if name in ("die", "macro", "region") else 1
    view.insert_layer(view.end_layers(), node)

margin = 2.0
area = db.DBox(outline.left - margin, outline.bottom - margin, outline.right + margin, outline.top + margin)
height = round(WIDTH * area.height() / area.width())
view.zoom_box(area)
view.save_image_with_options(image_path, WIDTH, height, 0, 0, 0, area, False)
print("place picture: %s, %d x %d px" % (image_path, WIDTH, height))
