#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_gds.py  final GDS read back in KLayout
# ---------------------------------------------------------------------------

import re
import sys

import klayout.db as db

gds_path, lef_path = sys.argv[1], sys.argv[2]
faults = []

# ---------------------------------------------------------------------------
# Outline from the abstract
# ---------------------------------------------------------------------------

lef = open(lef_path).read()
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
corners = re.search(r"LAYER OVERLAP ;\s*POLYGON ([^;]+);", lef).group(1).split()
points = [(float(corners[i]), float(corners[i + 1])) for i in range(0, len(corners), 2)]
notch_x = max(x for x, y in points if 0 < x < width)
notch_y = max(y for x, y in points if 0 < y < height)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "avp_slice":
    sys.exit(f"{gds_path}: top cells {[cell.name for cell in tops]}, not avp_slice alone")
top = tops[0]
dbu = layout.dbu
box = top.dbbox()
print(f"top cell avp_slice, {layout.cells()} cells, bounding box "
      f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    faults.append(f"bounding box {box.width():.3f} x {box.height():.3f} um, the LEF has {width} x {height}")

# Metal and via layers of the kit's stream map
metals = {f"M{level}": layer for level, layer in enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], start=1)}
vias = {f"V{level}": layer for level, layer in enumerate([21, 25, 35, 45, 55, 65, 75, 85, 95], start=1)}

# ---------------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------------

notch = db.Region(db.Box(int(round(notch_x / dbu)), int(round(notch_y / dbu)),
                         int(round(width / dbu)), int(round(height / dbu))))
for name, number in {**metals, **vias}.items():
    index = layout.find_layer(number, 0)
    if index is None:
        if name in metals:
            faults.append(f"no shapes on {name} ({number}/0)")
        continue
    inside = db.Region(top.begin_shapes_rec_overlapping(index, notch.bbox())) & notch
    if not inside.is_empty():
        faults.append(f"{name} has {inside.count()} shapes in the notch")
print(f"notch {notch_x:.3f} {notch_y:.3f} {width:.3f} {height:.3f} um: "
      f"{'empty on M1 to M9 and V1 to V9' if not any('notch' in fault for fault in faults) else 'NOT EMPTY'}")

# ---------------------------------------------------------------------------
# Cells without layout
# ---------------------------------------------------------------------------

# The SRAM macros have only LEF abstracts in the kit, so their cells are
# empty and the top merges their layout
empty = {cell.cell_index(): cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.bbox().empty()}
placed = {}
for instance in top.each_inst():
    if instance.cell_index in empty:
        name = empty[instance.cell_index]
        placed[name] = placed.get(name, 0) + 1
for name in sorted(placed):
    print(f"empty cell {name}: {placed[name]} instances")
if sum(placed.values()) != 15:
    faults.append(f"{sum(placed.values())} instances of empty cells, 15 SRAM macros expected")

# ---------------------------------------------------------------------------
# Pin labels
# ---------------------------------------------------------------------------

pins = set(re.findall(r"^  PIN (\S+)$", lef, re.M))
labels = set()
for number in metals.values():
    for datatype in (2, 251):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
missing = sorted(pins - labels)
print(f"pin labels: {len(pins & labels)} of the {len(pins)} LEF pins")
if missing:
    faults.append(f"{len(missing)} LEF pins have no label, first {missing[:5]}")

# ---------------------------------------------------------------------------
# Density
# ---------------------------------------------------------------------------

# The kit's only density rule for a block is on M5: 15% to 90% in 20 um
# windows stepped by 10 um (technology LEF). No fill is streamed.
outline = db.Region(db.Polygon([db.Point(int(round(x / dbu)), int(round(y / dbu))) for x, y in points]))
for name, number in metals.items():
    index = layout.find_layer(number, 0)
    region = db.Region(top.begin_shapes_rec(index)).merged()
    share = region.area() / outline.area()
    line = f"{name} density {100 * share:5.1f}% of the L"
    if name == "M5":
        window = int(round(20 / dbu))
        step = int(round(10 / dbu))
        densities = []
        for x in range(0, int(round(width / dbu)) - window + 1, step):
            for y in range(0, int(round(height / dbu)) - window + 1, step):
                tile = db.Region(db.Box(x, y, x + window, y + window))
                if (tile - outline).is_empty():
                    densities.append((region & tile).area() / tile.area())
        low, high = min(densities), max(densities)
        below = sum(1 for value in densities if value < 0.15)
        line += (f", {len(densities)} windows of 20 um: {100 * low:.1f}% to {100 * high:.1f}%, "
                 f"{below} under the rule's 15%")
    print(line)

for fault in faults:
    print(f"FAULT {fault}")
if faults:
    sys.exit(f"{gds_path}: {len(faults)} faults")
print(f"read back clean: {gds_path}")
