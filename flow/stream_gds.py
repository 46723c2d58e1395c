# GDS of the final DEF: kit cells from the kit's GDS, SRAMs as black boxes
# Usage: klayout -zz -r flow/stream_gds.py -rd flow_dir=build/flow -rd platform_dir=PATH -rd top=NAME
import os
import sys

import pya

lef_dir = os.path.join(platform_dir, "lef")
lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + ["fakeram_256x64.lef"]
cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# The platform's layer map and options, with the LEFs given by absolute path. The technology file
# names its LEF relative to the DEF's folder, and a DEF read from anywhere else loses its vias
# with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(flow_dir, "final.def"), options)
top_cell = layout.cell(top)
if top_cell is None:
    # KLayout returns 0 from sys.exit with a message, so errors exit with a code
    print(f"stream: no cell {top} in the DEF")
    sys.exit(1)

# Cells: the LEF views are emptied and the kit's layouts read over them. Vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)

# Every cell but the SRAM must have a layout, and nothing may hang outside the top
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != "fakeram_256x64":
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    print(f"stream: {errors} errors")
    sys.exit(1)

stream.write(os.path.join(flow_dir, "final.gds"))
print(f"stream: {os.path.join(flow_dir, 'final.gds')} with {stream.cells()} cells")
