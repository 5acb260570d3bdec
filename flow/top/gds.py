# lmu_top GDS merge

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
slice_lef = os.environ["SLICE_LEF"]
slice_gds = os.environ["SLICE_GDS"]
out_file = os.environ["GDS_OUT"]
top_name = "lmu_top"

# Read the routed DEF with the platform's layer map; cells and slices come in as their LEF views
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# Threshold flavors of the kit's cells in the design: the release uses L and SL, and the power
# recovery ECO adds R
flavors = os.environ.get("GDS_FLAVORS", "L SL").split()
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors
] + [slice_lef]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}", flush=True)

# Empty the LEF views, then fill the kit cells from the kit's layouts
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA"):
        cell.clear()
for source in [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]:
    layout.read(source)
    print(f"gds: merged {source}", flush=True)

# The slice GDS brings its own copies of the kit cells, which are the same layouts: take its cells whole
if not os.path.exists(slice_gds):
    sys.exit(f"gds: {slice_gds} is missing")
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(slice_gds, overwrite)
print(f"gds: merged {slice_gds}", flush=True)

# Copy the design alone, leaving the unused kit cells behind
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name}")
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Stop on a cell that no layout filled
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

merged.write(out_file)
print(f"gds: written {out_file}, {sum(1 for _ in merged.each_cell())} cells under {top_name}", flush=True)
