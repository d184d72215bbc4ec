import sys

import klayout.db as db
import klayout.lay as lay

shapes, image, title = sys.argv[1], sys.argv[2], sys.argv[3]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trial_top")

# LAYERS
outline = layout.layer(1, 0)
block = layout.layer(2, 0)
obstruction = layout.layer(3, 0)
pin = layout.layer(4, 0)
port = layout.layer(5, 0)
label = layout.layer(6, 0)
frame = layout.layer(7, 0)
strap = layout.layer(8, 0)
wires = {name: layout.layer(10 + index, 0) for index, name in enumerate(["M2", "M3", "M4", "M5", "M6", "M7"])}
colors = {"M2": 0x2080ff, "M3": 0x20a040, "M4": 0xff8000, "M5": 0xc00000, "M6": 0x8040c0, "M7": 0x008080}

boxes = []
for line in open(shapes):
    words = line.split()
    kind = words[0]
    if kind == "die":
        x1, y1, x2, y2 = map(float, words[1:5])
        die = db.DBox(x1, y1, x2, y2)
        boxes.append((outline, die))
    elif kind == "block":
        box = db.DBox(*map(float, words[2:6]))
        boxes.append((block, box))
        text = db.DText(words[1], box.center().x, box.center().y)
        text.halign = db.HAlign.HAlignCenter
        text.size = 8
        top.shapes(label).insert(text)
    elif kind == "obs":
        boxes.append((obstruction, db.DBox(*map(float, words[2:6]))))
    elif kind == "pin":
        boxes.append((strap if words[1] == "M9" else pin, db.DBox(*map(float, words[2:6]))))
    elif kind == "port":
        boxes.append((port, db.DBox(*map(float, words[2:6]))))
    elif kind == "wire" and words[1] in wires:
        boxes.append((wires[words[1]], db.DBox(*map(float, words[2:6]))))

for layer, box in boxes:
    if layer == outline:
        top.shapes(layer).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                           db.DPoint(box.left, box.top), box.p1], 0.4))
    else:
        top.shapes(layer).insert(box)

# DETAIL
# A 6 x 2 um patch at the south edge of the first copy, drawn 20 times larger
# below the die, shows the pins, their windows and the wires that land on them.
blocks = [box for layer, box in boxes if layer == block]
first = min(blocks, key=lambda box: box.left)
pins = sorted((box for layer, box in boxes if layer == pin and first.contains(box.center())), key=lambda box: box.left)
anchor = pins[len(pins) // 4] if pins else db.DBox(first.left, first.bottom, first.left, first.bottom)
patch = db.DBox(anchor.left - 3.0, first.bottom - 1.0, anchor.left + 3.0, first.bottom + 1.0)
scale = 20.0
shift = db.DCplxTrans(scale, 0, False, die.center().x - patch.center().x * scale,
                      die.bottom - 30.0 - patch.top * scale)
for layer, box in boxes:
    if layer in (outline, block, label, strap):
        continue
    clipped = box & patch
    if not clipped.empty() and clipped.area() > 0:
        top.shapes(layer).insert(shift * clipped)
top.shapes(block).insert(shift * (first & patch))
top.shapes(frame).insert(db.DPath([shift * point for point in (patch.p1, db.DPoint(patch.right, patch.bottom),
                                                              patch.p2, db.DPoint(patch.left, patch.top), patch.p1)], 0.3))
top.shapes(frame).insert(db.DPath([patch.p1, db.DPoint(patch.right, patch.bottom), patch.p2,
                                   db.DPoint(patch.left, patch.top), patch.p1], 0.3))
for text, y in ((title, die.top + 6.0),
                (f"detail x{scale:.0f}: {patch.left:.2f} {patch.bottom:.2f} to {patch.right:.2f} {patch.top:.2f} um, "
                 "light red M5 obstruction, dark red pins, purple M9 supply pins, wires by layer", die.bottom - 24.0)):
    caption = db.DText(text, die.center().x, y)
    caption.halign = db.HAlign.HAlignCenter
    caption.size = 5
    top.shapes(label).insert(caption)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "5")
view.show_layout(layout, False)
view.max_hier()

style = {1: (0x000000, 0x000000, 1), 2: (0xd8d8d8, 0x606060, 0), 3: (0xf4b0b0, 0xf4b0b0, 0),
         4: (0x700000, 0x700000, 0), 5: (0x000000, 0x000000, 0), 6: (0x000000, 0x000000, 0),
         7: (0x000000, 0x000000, 1), 8: (0x9060c0, 0x9060c0, 5)}
for name, layer in wires.items():
    style[layout.get_info(layer).layer] = (colors[name], colors[name], 0)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    fill, frame_color, pattern = style[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = pattern
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 1600, 1100)
