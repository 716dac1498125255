import os
import re
import sys

import klayout.db as db

from check_gds import check_gds

# cells that the kit ships without a layout
ALLOW_EMPTY = re.compile(r"fakeram.*")

def_file, gds_file = sys.argv[1:]
platform = os.environ["PLATFORM_DIR"]
top_name = os.environ.get("DESIGN_NAME", "echo_validator")

# The kit's technology file names its LEF relative to the DEF's folder, and the DEF reader
# drops every via it can't resolve with a warning only. The LEFs are given here with
# absolute paths instead, in the reader's options, and the file itself is left alone.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["CELL_LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"error: {def_file} has no cell {top_name}")

# The abstracts from the LEFs are cleared and the cells' layouts are read over them. Vias
# are the DEF's own and stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
vt_tags = [vt[:-2] for vt in os.environ["PLACE_VT"].split()]
for tag in vt_tags:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(top)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if ALLOW_EMPTY.fullmatch(cell.name):
            print(f"note: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1

streamed.write(gds_file)
print(f"wrote {gds_file}")

errors += check_gds(gds_file, def_file, top_name)
sys.exit(1 if errors else 0)
