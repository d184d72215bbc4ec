import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

SUPPLY_VOLTS = 0.7
DIE_WIDTH = 176.04
DIE_HEIGHT = 111.24
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
# ColorBrewer Reds, light to dark
STEP_COLORS = [0xfff5f0, 0xfee0d2, 0xfcbba1, 0xfc9272, 0xfb6a4a, 0xef3b2c, 0xcb181d, 0x99000d]


def fail(message):
    sys.exit(f"ir_picture: {message}")


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# MACRO BOXES FROM DEF AND LEF
def macro_boxes(def_path, lef_paths):
    sizes = {}
    for lef_path in lef_paths:
        name = None
        for line in read_lines(lef_path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    text = read_lines(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{def_path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    boxes = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[2].startswith("fake"):
            continue
        name, master = words[1].replace("\\", ""), words[2]
        if master not in sizes:
            fail(f"no LEF SIZE for {master} of {name}")
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (F?[NSEW])\b", statement)
        if not place:
            fail(f"unparsed placement of {name}")
        width, height = sizes[master]
        # DEF gives the lower-left corner of the placed box, so a 90 degree
        # orientation only swaps width and height.
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        boxes.append((name, x, y, x + width, y + height))
    if not boxes:
        fail(f"{def_path} places no fake* macro")
    return boxes


def read_boxes(path):
    boxes = []
    for number, line in enumerate(read_lines(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] != "macro" or len(words) != 6:
                raise ValueError
            boxes.append((words[1], *map(float, words[2:6])))
        except ValueError:
            fail(f"{path}:{number}: unparsed box line: {line!r}")
    if not boxes:
        fail(f"{path} holds no box")
    return boxes


# SUPPLY PIN VOLTAGES
def read_drops(path, net):
    text = read_lines(path)
    if not text:
        fail(f"{path} is empty")
    lines = text.split("\n")
    if lines[0].strip() != HEADER:
        fail(f"{path}:1: expected the header {HEADER!r}, found {lines[0]!r}")
    # A file cut off while being written ends without a newline.
    if lines[-1] != "":
        fail(f"{path}:{len(lines)}: last line has no newline, the file is truncated: {lines[-1]!r}")
    pins = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.rsplit(",", 5)
        try:
            if len(fields) != 6 or not fields[0]:
                raise ValueError
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            if not all(map(math.isfinite, (x, y, volts))):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed voltage line: {line!r}")
        if not (0 <= x <= DIE_WIDTH and 0 <= y <= DIE_HEIGHT):
            fail(f"{path}:{number}: pin at ({x}, {y}) is outside the die")
        drop = SUPPLY_VOLTS - volts if net == "VDD" else volts
        pins.append((x, y, drop * 1e3, fields[0]))
    if not pins:
        fail(f"{path} holds no supply pin")
    return pins


arguments = argparse.ArgumentParser()
arguments.add_argument("voltages", nargs="?")
arguments.add_argument("net", nargs="?", choices=["VDD", "VSS"])
arguments.add_argument("image", nargs="?")
arguments.add_argument("--boxes")
arguments.add_argument("--title")
arguments.add_argument("--write-boxes", nargs="+", metavar=("DEF", "LEF"),
                       help="print the fake* macro boxes of a DEF, sized from the LEFs, and exit")
options = arguments.parse_args()

if options.write_boxes:
    if len(options.write_boxes) < 2:
        fail("--write-boxes needs a DEF and at least one LEF")
    for name, x1, y1, x2, y2 in macro_boxes(options.write_boxes[0], options.write_boxes[1:]):
        print(f"macro {name} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}")
    sys.exit(0)
if not options.image:
    arguments.error("VOLTAGES NET IMAGE are required")

pins = read_drops(options.voltages, options.net)
boxes = read_boxes(options.boxes) if options.boxes else []

# TILES
columns = round(DIE_WIDTH)
rows = round(DIE_HEIGHT)
tile_width = DIE_WIDTH / columns
tile_height = DIE_HEIGHT / rows
tiles = {}
for x, y, drop, _ in pins:
    key = (min(int(x / tile_width), columns - 1), min(int(y / tile_height), rows - 1))
    tiles[key] = max(tiles.get(key, drop), drop)
worst_x, worst_y, worst_drop, worst_instance = max(pins, key=lambda pin: pin[2])
low = min(tiles.values())
high = max(tiles.values())
step = (high - low) / len(STEP_COLORS) or 1e-6
bounds = [low + step * index for index in range(len(STEP_COLORS) + 1)]

# LAYERS
# The view draws higher layer numbers on top, so outlines, marker and text
# come after the tiles.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("megrim_tag")
style = {}


def layer(number, fill, frame, pattern=0, width=1):
    style[number] = (fill, frame, pattern, width)
    return layout.layer(number, 0)


step_layers = [layer(10 + index, color, color) for index, color in enumerate(STEP_COLORS)]
empty = layer(9, 0xffffff, 0xc8c8c8, 1)
macro = layer(20, 0x000000, 0x303030, 1, 2)
outline = layer(21, 0x000000, 0x000000, 1, 2)
marker = layer(30, 0x0050ff, 0x0050ff, 0, 2)
text = layer(70, 0x000000, 0x000000)
title = layer(71, 0x000000, 0x000000, 0, 2)
# The view puts a dot at every text origin. A white dot drawn over it hides it.
origin_cover = layer(72, 0xffffff, 0xffffff)


def write(string, x, y, size, layer=text):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.size = size
    top.shapes(layer).insert(label)
    top.shapes(origin_cover).insert(db.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))


# SHAPES
for (column, row), drop in tiles.items():
    index = min(int((drop - low) / step), len(STEP_COLORS) - 1)
    x, y = column * tile_width, row * tile_height
    top.shapes(step_layers[index]).insert(db.DBox(x, y, x + tile_width, y + tile_height))

die = db.DBox(0, 0, DIE_WIDTH, DIE_HEIGHT)
top.shapes(outline).insert(die)
for _, x1, y1, x2, y2 in boxes:
    top.shapes(macro).insert(db.DBox(x1, y1, x2, y2))

# WORST DROP MARKER
# The ring and ticks stay clear of the worst tile itself, so its colour shows.
for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1)):
    top.shapes(marker).insert(db.DPath([db.DPoint(worst_x + 2.5 * dx, worst_y + 2.5 * dy),
                                        db.DPoint(worst_x + 5 * dx, worst_y + 5 * dy)], 0.35))
ring = [db.DPoint(worst_x + 2.5 * math.cos(angle * math.pi / 16), worst_y + 2.5 * math.sin(angle * math.pi / 16))
        for angle in range(33)]
top.shapes(marker).insert(db.DPath(ring, 0.35))

# LEGEND
left = DIE_WIDTH + 5
write(options.title or f"Megrim-TAG static IR drop on {options.net}", 0, DIE_HEIGHT + 3, 3.2, title)
write("Worst drop per", left, DIE_HEIGHT - 3, 2.2)
write(f"{tile_width:.2f} x {tile_height:.2f} um tile", left, DIE_HEIGHT - 6.5, 2.2)
for index in range(len(STEP_COLORS)):
    y = DIE_HEIGHT - 14 - (len(STEP_COLORS) - 1 - index) * 5
    top.shapes(step_layers[index]).insert(db.DBox(left, y - 1, left + 6, y + 3))
    top.shapes(outline).insert(db.DBox(left, y - 1, left + 6, y + 3))
    write(f"{bounds[index]:.2f} - {bounds[index + 1]:.2f} mV", left + 8, y, 2.2)
y = DIE_HEIGHT - 14 - len(STEP_COLORS) * 5 - 3
top.shapes(empty).insert(db.DBox(left, y - 1, left + 6, y + 3))
write("no supply pin", left + 8, y, 2.2)
y -= 9
top.shapes(marker).insert(db.DPath([db.DPoint(left + 1, y + 1), db.DPoint(left + 5, y + 1)], 0.35))
top.shapes(marker).insert(db.DPath([db.DPoint(left + 3, y - 1), db.DPoint(left + 3, y + 3)], 0.35))
write(f"worst {worst_drop:.2f} mV", left + 8, y, 2.2)
write(f"at ({worst_x:.2f}, {worst_y:.2f})", left + 8, y - 3.5, 2.2)
write(worst_instance.replace("\\", ""), left + 8, y - 7, 1.8)
write(f"{len(pins)} pins, {SUPPLY_VOLTS} V supply", left, 2, 2.2)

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

frame = db.DBox(-3, -3, DIE_WIDTH + 52, DIE_HEIGHT + 8)
width = 1200
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(options.image, width, height, 0, 1, 0, frame, False)
