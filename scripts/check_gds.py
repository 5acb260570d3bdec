# GDS contents check

import os
import sys

import pya

gds_file = os.environ["GDS_FILE"]
top_name = os.environ["GDS_TOP"]
wanted = [item.split(":") for item in os.environ["GDS_CELLS"].split()]

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds_check: {gds_file}: {layout.cells()} cells, top cells {' '.join(tops)}")
failures = []
if tops != [top_name]:
    failures.append(f"top cells are {tops}, expected {top_name} alone")

top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_check: no cell {top_name}")
box = top.dbbox()
print(f"gds_check: {top_name} spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")


# Count a cell's placements under the top through its parents
counted = {}


def placements(index):
    if index == top.cell_index():
        return 1
    if index not in counted:
        counted[index] = sum(placements(parent.parent_cell_index()) * parent.inst().size()
                             for parent in layout.cell(index).each_parent_inst())
    return counted[index]


# Check each wanted cell's placements and the shapes of its own layout
for name, count in wanted:
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no cell {name}")
        continue
    placed = placements(cell.cell_index())
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    layers = sum(1 for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty())
    print(f"gds_check: {name}: {placed} placed under {top_name}, {shapes} shapes on {layers} layers")
    if placed != int(count):
        failures.append(f"{name} is placed {placed} times, expected {count}")
    if shapes == 0:
        failures.append(f"{name} has no geometry")

for line in failures:
    print(f"gds_check: FAIL {line}")
if failures:
    sys.exit(1)
print(f"gds_check: PASS {gds_file}")
