# Layout stream from the final DEF and the kit's cell layouts

import os
import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Read LEF for the cells and macros, and take each cell's layout from the kit's GDS where it has one.
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefdef.macro_layout_files = os.environ["CELL_GDS"].split() + os.environ.get("MACRO_GDS", "").split()
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
print(f"merge_gds: {top.name} with {layout.cells()} cells, {len(empty)} without a layout: {' '.join(sorted(empty)[:8])}")
layout.write(os.environ["FINAL_GDS"])
print(f"merge_gds: wrote {os.environ['FINAL_GDS']}")
