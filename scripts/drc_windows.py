#!/usr/bin/env python3
"""Counts the distinct drc windows over several sign-off drc folders."""
import glob
import sys

import klayout.db as db

# Each window's GDS holds the die outline (layer 235), the shapes of one
# window plus a halo, and whole wires that cross it. A window is placed
# by the centre of the box around its layers of window size, which is the
# same for the same window in any draw.
OUTLINE = (235, 0)
WINDOW_SIZE = 20.0

windows = {}
for folder in sys.argv[1:]:
    files = sorted(glob.glob(f"{folder}/window*.gds"))
    if not files:
        sys.exit(f"no window GDS in {folder}")
    keys = set()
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
        keys.add(key)
        windows.setdefault(key, set()).add(folder)
    print(f"{folder}: {len(files)} windows, {len(keys)} distinct")

print(f"distinct windows over all folders: {len(windows)}")
