# GDS of a routed DEF, with the kit's cell layouts in place of the LEF views
import sys

import pya

# KLayout takes sys.exit with a message for a clean exit, so a failure
# prints its message and exits with a status of 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# The block's top cell and its macros, whose layouts the block's GDS leaves out
for name in ("top", "macros", "platform", "def_file", "gds_file"):
    if name not in globals():
        fail(f"merge_gds: give -rd {name}=...")
TOP = globals()["top"]
BLACK_BOXES = globals()["macros"].split()
VTS = ["L", "SL"]

platform = globals()["platform"]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
lefs += [f"{platform}/lef/{name}.lef" for name in BLACK_BOXES]

# The layer map is the platform's. Its LEF paths count from the DEF's folder,
# so we name the LEFs ourselves.
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def_file"], options)
top = layout.cell(TOP)
if top is None:
    fail(f"merge_gds: no cell {TOP} in the DEF")

# Cells from the LEF views are emptied, and the kit's layouts fill them again.
# Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in VTS:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# Unused library cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = sorted(
    cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in BLACK_BOXES
)
if empty:
    fail(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

layout.write(globals()["gds_file"])
count = sum(1 for _ in top.each_inst())
print(f"merge_gds: {layout.cells()} cells, {count} instances at the top, wrote {globals()['gds_file']}")
