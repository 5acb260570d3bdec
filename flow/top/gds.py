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

# Read the routed DEF with the platform's layer map; cells and slices come in as empty ghosts
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    slice_lef,
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}", flush=True)

# Fill the ghosts from the kit's cell layouts, then the slice from its own GDS.
# An existing cell is kept, so the kit cells inside the slice GDS are not read twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
sources = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
    slice_gds,
]
for source in sources:
    if not os.path.exists(source):
        sys.exit(f"gds: {source} is missing")
    layout.read(source, merge)
    print(f"gds: merged {source}", flush=True)

# Drop the kit cells that nothing places
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Stop on a cell that no layout filled
empty = sorted(layout.cell(index).name for index in top.each_child_cell()
               if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell())
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

layout.write(out_file)
print(f"gds: written {out_file} with {sum(1 for _ in top.each_child_cell())} cell kinds under {top_name}", flush=True)
