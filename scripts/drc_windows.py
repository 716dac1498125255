"""Print which of the die's DRC windows a signoff run drew.

Usage: $PYTHON_EXE scripts/drc_windows.py [--die WIDTH,HEIGHT] build/signoff [build/signoff_seed3 ...]

The die defaults to echo_validator's 168.48 x 129.60 um.

signoff cuts the die into 17 x 13 windows and runs the deck on a drawn subset, each as
drc/windowN.gds. A window is named by its column and row from the south-west corner, found
from the centre of its well shapes (layer 1).
"""
import glob
import re
import sys

import klayout.db as db

DIE = (168.48, 129.60)
GRID = (17, 13)


def windows(folder):
    files = glob.glob(f"{folder}/drc/window*.gds")
    if not files:
        sys.exit(f"FAIL  no window GDS in {folder}/drc")
    drawn = []
    for name in sorted(files, key=lambda path: int(re.findall(r"window(\d+)", path)[-1])):
        layout = db.Layout()
        layout.read(name)
        cell = layout.top_cell()
        box = None
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == 1:
                box = cell.dbbox_per_layer(index)
        if box is None or box.empty():
            sys.exit(f"FAIL  {name} has no shape on layer 1")
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        drawn.append((int(x // (DIE[0] / GRID[0])), int(y // (DIE[1] / GRID[1]))))
    return drawn


arguments = sys.argv[1:]
if arguments[:1] == ["--die"]:
    if len(arguments) < 2:
        sys.exit("FAIL  usage: drc_windows.py [--die WIDTH,HEIGHT] FOLDER...")
    DIE = tuple(float(value) for value in arguments[1].split(","))
    arguments = arguments[2:]
if not arguments or len(DIE) != 2:
    sys.exit("FAIL  usage: drc_windows.py [--die WIDTH,HEIGHT] FOLDER...")
union = set()
for folder in arguments:
    drawn = windows(folder)
    union |= set(drawn)
    print(f"{folder}: {len(drawn)} windows ({len(set(drawn))} distinct)")
    print("  " + " ".join(f"{x},{y}" for x, y in sorted(drawn)))
print(f"together: {len(union)} of {GRID[0] * GRID[1]} windows")
