#!/usr/bin/env python3
"""Draws a placed DEF as a small PNG: macros, and standard cells coloured by unit."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_front", "#2b8cbe"),
    ("u_fft", "#e34a33"),
    ("u_track", "#31a354"),
    ("u_chest", "#fd8d3c"),
    ("u_demap", "#756bb1"),
    ("u_packer", "#c51b8a"),
    ("u_gate_ctrl", "#636363"),
    ("u_ring", "#636363"),
]
OTHER = "#bdbdbd"
MACRO = "#08306b"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main(def_path, png_path, *lef_paths):
    sizes = lef_sizes(lef_paths)
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    block = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.S)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("top")
    layers = {}
    for index, (_, colour) in enumerate(UNITS + [("other", OTHER), ("macro", MACRO), ("die", "#000000")]):
        layers[colour] = layout.layer(index + 1, 0)

    top.shapes(layers["#000000"]).insert(db.Box(*die))
    for name, master, x, y, orient in pattern.findall(block):
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if master.startswith("fake"):
            colour = MACRO
        else:
            colour = next((c for prefix, c in UNITS if name.lstrip("\\").startswith(prefix)), OTHER)
        top.shapes(layers[colour]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for colour, layer in layers.items():
        props = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 1 if colour == "#000000" else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 720, 610)


if __name__ == "__main__":
    main(*sys.argv[1:])
