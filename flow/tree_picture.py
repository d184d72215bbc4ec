import sys

import klayout.db as db
import klayout.lay as lay

shapes, image = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("megrim_tag")

# LAYERS
# The view draws higher layer numbers on top, so the marks come after the
# lines and the text comes last.
density_steps = [0.3, 0.5, 0.7, 9.0]
density_colors = [0xf2f2f2, 0xe4e4e4, 0xd4d4d4, 0xc2c2c2]
leaf_colors = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x9467bd, 0x17becf, 0xe377c2, 0x8c564b, 0xbcbd22]
style = {}


def layer(number, fill, frame, pattern=0, width=1):
    style[number] = (fill, frame, pattern, width)
    return layout.layer(number, 0)


density = [layer(10 + index, color, color) for index, color in enumerate(density_colors)]
macro = layer(20, 0xfafafa, 0x202020, 0, 2)
outline = layer(21, 0x000000, 0x000000)
gate_lines = layer(30, 0x707070, 0x707070)
leaf_lines = [layer(31 + index, color, color) for index, color in enumerate(leaf_colors)]
upper_lines = layer(40, 0x000000, 0x000000, 0, 2)
sram_lines = layer(41, 0xd00000, 0xd00000, 0, 3)
gate_marks = layer(50, 0x404040, 0x000000)
leaf_marks = [layer(51 + index, color, 0x000000) for index, color in enumerate(leaf_colors)]
upper_marks = layer(60, 0xffffff, 0x000000, 1, 2)
sram_driver_marks = layer(61, 0xff2020, 0x000000, 0, 2)
sram_pin_marks = layer(62, 0xd00000, 0x600000)
port_marks = layer(63, 0x000000, 0x000000)
text = layer(70, 0x000000, 0x000000)
title = layer(71, 0x000000, 0x000000, 0, 2)
# The view puts a dot at every text origin, just left of the first letter.
# A white dot drawn over it hides it.
origin_cover = layer(72, 0xffffff, 0xffffff)


def square(x, y, size):
    return db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def diamond(x, y, size):
    half = size / 2
    return db.DPolygon([db.DPoint(x - half, y), db.DPoint(x, y + half), db.DPoint(x + half, y), db.DPoint(x, y - half)])


def triangle(x, y, size):
    half = size / 2
    return db.DPolygon([db.DPoint(x - half, y - half), db.DPoint(x + half, y - half), db.DPoint(x, y + half)])


def port(x, y):
    return db.DPolygon([db.DPoint(x - 1.6, y - 2.6), db.DPoint(x + 1.6, y - 2.6), db.DPoint(x, y)])


def write(string, x, y, size, layer=text, rotate=False):
    rotation = db.DTrans.R90 if rotate else db.DTrans.R0
    label = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
    label.size = size
    top.shapes(layer).insert(label)
    top.shapes(origin_cover).insert(square(x, y, 0.25))


# SHAPES
cells = {}
lines = []
stage = None
die = None
counts = None
for line in open(shapes):
    words = line.split()
    kind = words[0]
    if kind == "stage":
        stage = words[1]
    elif kind == "die":
        die = db.DBox(*map(float, words[1:5]))
        top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                             db.DPoint(die.left, die.top), die.p1], 0.3))
    elif kind == "macro":
        box = db.DBox(*map(float, words[2:6]))
        top.shapes(macro).insert(box)
        name = words[1].rsplit("/", 1)[0]
        tall = box.height() > box.width()
        length, across = (box.height(), box.width()) if tall else (box.width(), box.height())
        size = min(1.8, across * 0.25, 0.9 * length / (0.8 * len(name)))
        span = 0.8 * size * len(name)
        if tall:
            write(name, box.center().x + 0.35 * size, box.center().y - span / 2, size, rotate=True)
        else:
            write(name, box.center().x - span / 2, box.center().y - 0.35 * size, size)
    elif kind == "bin":
        x, y, size, value = map(float, words[1:5])
        step = next(index for index, limit in enumerate(density_steps) if value <= limit)
        top.shapes(density[step]).insert(db.DBox(x, y, x + size, y + size))
    elif kind == "port":
        cells["port"] = ("port", float(words[2]), float(words[3]))
    elif kind == "cell":
        cells[words[1]] = (words[2], float(words[3]), float(words[4]))
    elif kind == "line":
        lines.append((words[1], words[2], *map(float, words[3:7])))
    elif kind == "sram_pin":
        box = db.DBox(*map(float, words[2:6]))
        top.shapes(sram_pin_marks).insert(square(box.center().x, box.center().y, 1.4))
    elif kind == "counts":
        counts = dict(zip(("upper", "leaf", "gate", "sram_driver", "flops", "sram_pins", "macros"),
                          map(int, words[1:8])))
    else:
        sys.exit(f"unknown record in {shapes}: {line.strip()}")
for record, value in (("stage", stage), ("die", die), ("counts", counts)):
    if value is None:
        sys.exit(f"no {record} record in {shapes}")

# LEAF COLOURS
# Each leaf takes the colour least used among the leaves already coloured
# within 14 um, so that neighbouring clusters stand apart.
leaves = sorted((x, y, key) for key, (role, x, y) in cells.items() if role == "leaf")
colour = {}
for x, y, key in leaves:
    near = [colour[other] for other_x, other_y, other in leaves
            if other in colour and abs(other_x - x) < 14 and abs(other_y - y) < 14]
    colour[key] = min(range(len(leaf_colors)), key=lambda index: (near.count(index), index))

# TREE
for role, owner, x1, y1, x2, y2 in lines:
    edge = db.DEdge(x1, y1, x2, y2)
    if role == "leaf":
        top.shapes(leaf_lines[colour[owner]]).insert(edge)
    elif role == "upper":
        top.shapes(upper_lines).insert(edge)
    elif role == "sram":
        top.shapes(sram_lines).insert(edge)
    elif role == "gate":
        top.shapes(gate_lines).insert(edge)
    else:
        sys.exit(f"unknown line kind {role} in {shapes}")

for key, (role, x, y) in cells.items():
    if role == "leaf":
        top.shapes(leaf_marks[colour[key]]).insert(square(x, y, 1.4))
    elif role == "upper":
        top.shapes(upper_marks).insert(square(x, y, 2.4))
    elif role == "gate":
        top.shapes(gate_marks).insert(triangle(x, y, 1.4))
    elif role == "sram_driver":
        top.shapes(sram_driver_marks).insert(diamond(x, y, 3.4))
    elif role == "port":
        top.shapes(port_marks).insert(port(x, y))
    else:
        sys.exit(f"unknown cell kind {role} in {shapes}")

# TITLE AND LEGEND
write(f"megrim_tag core_clk clock tree over the placement, {stage} database", die.left, die.top + 2.5, 2.6, title)
row_height = 3.4
legend = [
    ([(upper_marks, square(0, 0, 2.4))], f"buffer above the leaves and its net ({counts['upper']})"),
    ([(leaf_marks[index], square(1.8 * index - 1.8, 0, 1.4)) for index in range(3)],
     f"leaf buffer and lines to its sinks ({counts['leaf']}, with {counts['flops']} flops)"),
    ([(gate_marks, triangle(0, 0, 1.4))], f"ICG clock gate and lines to its loads ({counts['gate']})"),
    ([(sram_driver_marks, diamond(0, 0, 3.2))], f"SRAM clock driver and line to its pin ({counts['sram_driver']})"),
    ([(sram_pin_marks, square(0, 0, 1.4))], f"SRAM clock pin ({counts['sram_pins']} on {counts['macros']} macros)"),
    ([(macro, db.DBox(-2.2, -1.2, 2.2, 1.2))], "SRAM macro"),
    ([(port_marks, port(0, 1.3))], "core_clk port"),
    ([(density[index], square(1.8 * index - 3.6, 0, 1.8)) for index in range(1, 4)],
     "standard-cell density over 4 um bins"),
]
for index, (samples, label) in enumerate(legend):
    column, row = divmod(index, 4)
    x = die.left + 4 + column * die.width() * 0.55
    y = die.bottom - 4 - row * row_height
    for number, shape in samples:
        top.shapes(number).insert(shape.moved(x, y))
    write(label, x + 4.5, y - 0.55, 1.6)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    fill, frame, pattern, width = style[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.set_layer_properties(iterator, properties)
    iterator.next()

frame = db.DBox(die.left - 3, die.bottom - 6 - 4 * row_height, die.right + 3, die.top + 7)
width = 1200
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(image, width, height, 0, 1, 0, frame, False)
