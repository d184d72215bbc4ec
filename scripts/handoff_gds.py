import re
import sys

import klayout.db as db

gds, def_file = sys.argv[1], sys.argv[2]


def fail(message):
    print(f"FAIL handoff: megrim_tag.gds: {message}")
    sys.exit(1)


# DIE AND PINS FROM THE DEF
units = die = None
pins = []
in_pins = False
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and re.match(r"\s+- ", line):
            pins.append(line.split()[1])
if units is None or die is None or len(die) != 4 or not pins:
    fail(f"{def_file}: UNITS, DIEAREA or PINS not found")
die_um = [value / units for value in die]

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["megrim_tag"]:
    fail(f"top cells {tops}, not megrim_tag alone")
top = layout.top_cell()

box = top.dbbox()
found = [box.left, box.bottom, box.right, box.top]
if any(abs(a - b) > layout.dbu for a, b in zip(found, die_um)):
    fail(f"extent {box}, DEF die {die_um}")

# PIN LABELS
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text.string)
missing = sorted(set(pins) - labels)
extra = sorted(labels - set(pins))
if missing or extra:
    fail(f"{len(labels)} labels, DEF {len(pins)} pins, missing {missing[:10]}, extra {extra[:10]}")

print(f"PASS megrim_tag.gds: one top cell megrim_tag, {box.width():.2f} x {box.height():.2f} um as the DEF die, "
      f"{len(labels)} pin labels with the DEF's pin names, {layout.cells()} cells")

# EMPTY CELLS
# Listed only. The kit's SRAMs are abstracts without layout.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"NOTE megrim_tag.gds: cells without shapes: {' '.join(empty) if empty else 'none'}")
