# Slice GDS merge

import os
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
out_dir = os.environ["SLICE_OUT"]
design = "lmu_slice"
sram = "fakeram7_128x64"

tech_lef = f"{platform_dir}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [
    f"{platform_dir}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform_dir}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
sram_lef = f"{platform_dir}/lef/{sram}.lef"
cell_gds = [
    f"{platform_dir}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform_dir}/gds/asap7sc7p5t_28_SL_220121a.gds",
]
sram_gds = f"{out_dir}/{sram}.gds"
def_file = f"{out_dir}/final.def"
gds_file = f"{out_dir}/final.gds"

technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")

# Draw the SRAM from its LEF
# The kit ships no layout of this SRAM. Its pins are drawn on M4 and labelled, and its
# obstructions are left out, since they cover the whole macro and would short every pin.
print(f"GDS: drawing {sram} from {sram_lef}")
sram_layout = pya.Layout()
sram_options = technology.load_layout_options
sram_options.lefdef_config.lef_files = [tech_lef]
sram_layout.read(sram_lef, sram_options)
sram_cell = sram_layout.cell(sram)
if sram_cell is None:
    sys.exit(f"GDS: {sram_lef} holds no {sram}")
pin_layer = sram_layout.find_layer(pya.LayerInfo(40, 251))
if pin_layer is None:
    sys.exit(f"GDS: {sram} has no M4 pin shapes")
metal_layer = sram_layout.layer(pya.LayerInfo(40, 0))

# Start the supply bars 40 nm clear of the signal pins on the pin edge
# The LEF leaves 24 nm between a pin and the bar at its height, below the M4 end-to-end
# spacing of 40 nm. The vias from the grid land well inside the bars.
dbu = sram_layout.dbu
pin_column_right = round(0.024 / dbu)
bar_left = pin_column_right + round(0.040 / dbu)
trimmed = 0
for shape in list(sram_cell.shapes(pin_layer).each()):
    box = shape.bbox()
    if box.width() > 4 * pin_column_right and box.left < bar_left:
        shape.box = pya.Box(bar_left, box.bottom, box.right, box.top)
        trimmed += 1
sram_cell.shapes(metal_layer).insert(sram_cell.shapes(pin_layer))
pins = sram_cell.shapes(pin_layer).size()
print(f"GDS: {trimmed} supply bars start {bar_left * dbu:.3f} um from the pin edge")
sram_layout.write(sram_gds)
print(f"GDS: wrote {sram_gds} with {pins} pin shapes")

# Read the routed design, then replace each cell's LEF view by its layout
# Every LEF is named by its full path, because the technology file's own path counts from the DEF's folder.
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + [sram_lef]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"GDS: {def_file} holds no {design}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds + [sram_gds]:
    layout.read(path)

# Copy the design alone into the output, leaving the unused library cells behind
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Stop on a cell without layout or a stray top cell
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"GDS: error: {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"GDS: error: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"GDS: {errors} errors, {gds_file} not written")

merged.write(gds_file)
cells = sum(1 for _ in merged.each_cell())
print(f"GDS: wrote {gds_file}, {cells} cells, top {design}")
