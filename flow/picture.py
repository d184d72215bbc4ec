import sys

import klayout.db as db
import klayout.lay as lay

shapes, image = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("megrim_tag")

# LAYERS
# Placement density in six steps, light to dark, under the macros and pins.
density_steps = [0.4, 0.55, 0.65, 0.75, 0.85, 9.0]
density_colors = [0xe8eff8, 0xc3d6ee, 0x93b6e0, 0x5f8fcc, 0x2f63a8, 0x0f3466]
density_layers = [layout.layer(10 + index, 0) for index in range(len(density_steps))]
outline = layout.layer(1, 0)
macro = layout.layer(2, 0)
blockage = layout.layer(3, 0)
pin = layout.layer(4, 0)
label = layout.layer(5, 0)
# The view draws higher layer numbers on top, so the straps come last.
straps = {"M8": layout.layer(20, 0), "M9": layout.layer(21, 0)}
region = layout.layer(22, 0)
spare_cluster = layout.layer(23, 0)
spare_flop = layout.layer(24, 0)

for line in open(shapes):
    words = line.split()
    kind = words[0]
    if kind in ("die", "core"):
        x1, y1, x2, y2 = map(float, words[1:5])
        top.shapes(outline).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                             db.DPoint(x1, y2), db.DPoint(x1, y1)], 0.2))
    elif kind == "macro":
        name, orientation = words[1], words[2]
        x1, y1, x2, y2 = map(float, words[3:7])
        top.shapes(macro).insert(db.DBox(x1, y1, x2, y2))
        name = name.replace("\\", "")
        index = name.split("[")[1].split("]")[0] if "[" in name else ""
        short = next(word for key, word in (("layer_bank", "B" + index), ("weight_ram", "WR"),
                                            ("feature_buf", "FB"), ("dense_ram", "DR"), ("", "M"))
                     if key in name)
        text = db.DText(f"{short} {orientation}", (x1 + x2) / 2, (y1 + y2) / 2)
        text.halign = db.HAlign.HAlignCenter
        text.size = 1.6
        top.shapes(label).insert(text)
    elif kind == "blockage":
        top.shapes(blockage).insert(db.DBox(*map(float, words[1:5])))
    elif kind == "pin":
        x1, y1, x2, y2 = map(float, words[2:6])
        centre = (x1 + x2) / 2
        top.shapes(pin).insert(db.DBox(centre - 0.15, y1 - 1.5, centre + 0.15, y2))
    elif kind == "region":
        x1, y1, x2, y2 = map(float, words[2:6])
        top.shapes(region).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2),
                                            db.DPoint(x1, y2), db.DPoint(x1, y1)], 0.4))
    elif kind == "strap":
        top.shapes(straps[words[1]]).insert(db.DBox(*map(float, words[2:6])))
    elif kind == "spare_cluster":
        # A cluster spans about 4 x 0.5 um, so it is drawn 1 um larger all round.
        x1, y1, x2, y2 = map(float, words[1:5])
        top.shapes(spare_cluster).insert(db.DBox(x1 - 1.0, y1 - 1.0, x2 + 1.0, y2 + 1.0))
    elif kind == "spare_flop":
        top.shapes(spare_flop).insert(db.DBox(*map(float, words[1:5])))
    elif kind == "bin":
        x, y, size, density = map(float, words[1:5])
        step = next(index for index, limit in enumerate(density_steps) if density <= limit)
        top.shapes(density_layers[step]).insert(db.DBox(x, y, x + size, y + size))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "1.6")
view.show_layout(layout, False)
view.max_hier()

style = {1: (0x000000, 0x000000, 1), 2: (0x9a9a9a, 0x303030, 0), 3: (0xffb000, 0xc07000, 5),
         4: (0xd00000, 0xd00000, 0), 5: (0x000000, 0x000000, 0),
         20: (0x20a040, 0x20a040, 9), 21: (0xa040c0, 0xa040c0, 10), 22: (0xe06000, 0xe06000, 0),
         23: (0xff00ff, 0xa000a0, 0), 24: (0x00d0d0, 0x007070, 0)}
for index, color in enumerate(density_colors):
    style[10 + index] = (color, color, 0)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    fill, frame, pattern = style[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 1800, 1200)
