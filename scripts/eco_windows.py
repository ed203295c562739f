#!/usr/bin/env python3
"""Lists which drc windows of several sign-off draws hold the ECO's cells.

Usage: eco_windows.py DEF PREFIX FOLDER...

DEF is the ECO's final DEF, PREFIX the name prefix of the added cells
(eco_clamp_), each FOLDER a sign-off drc folder. A window's extent is
taken as drc_windows.py takes it: the box around its layers of window
size. A cell counts as covered when its origin lies inside that box.
Exits 1 if a DEF, a folder or the cells cannot be read.
"""
import glob
import re
import sys

import klayout.db as db

OUTLINE = (235, 0)
WINDOW_SIZE = 20.0

if len(sys.argv) < 4:
    sys.exit(__doc__)
def_name, prefix, folders = sys.argv[1], sys.argv[2], sys.argv[3:]

units = None
cells = {}
place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(def_name) as file:
    for line in file:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = place.match(line)
        if match and match.group(1).startswith(prefix):
            cells[match.group(1)] = (int(match.group(3)), int(match.group(4)))
if units is None or not cells:
    sys.exit(f"{def_name}: no units or no cell named {prefix}*")

covered = {name: set() for name in cells}
windows = {}
for folder in folders:
    files = sorted(glob.glob(f"{folder}/window*.gds"))
    if not files:
        sys.exit(f"no window GDS in {folder}")
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        shared = None
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            box = top.dbbox_per_layer(index)
            if (info.layer, info.datatype) == OUTLINE or box.empty():
                continue
            if box.width() > WINDOW_SIZE or box.height() > WINDOW_SIZE:
                continue
            shared = box if shared is None else shared + box
        if shared is None or shared.empty():
            sys.exit(f"{name}: no layer of window size")
        key = (round(shared.center().x), round(shared.center().y))
        for cell, (x, y) in cells.items():
            if shared.contains(db.DPoint(x / units, y / units)):
                covered[cell].add(folder)
                windows.setdefault(key, set()).add(cell)

for cell in sorted(cells):
    x, y = cells[cell]
    where = ", ".join(sorted(covered[cell])) or "no window"
    print(f"{cell} at ({x / units:.3f}, {y / units:.3f}): {where}")
held = sum(1 for cell in cells if covered[cell])
print(f"cells in a drawn window: {held} of {len(cells)}, "
      f"in {len(windows)} distinct windows")
