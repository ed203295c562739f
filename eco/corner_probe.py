#!/usr/bin/env python3
"""Corner-to-corner pairs between the held route's new wires and held wires.

    corner_probe.py SCRATCH_DEF CHANGED TECH_LEF KEEPOUTS

The detailed router keeps its spacing to special wiring, but not the
technology LEF's corner-to-corner rule on M2 and M3 (LEF58_CORNERSPACING,
20 nm): run17's first held route left eight such pairs, which the sign-off
routing check found. This probe reads the scratch DEF after the held route
(eco/route_held.tcl), takes every M2 and M3 box of the changed nets'
regular wiring (segments, via enclosures, patches) and every M2 and M3 box
of the held signal nets' special wiring around them, and lists each pair
of boxes of two nets that are diagonal to each other (no overlap in x or
in y) and closer than 20 nm corner to corner. For each pair it appends to
KEEPOUTS a 2 nm square at the held box's corner, on the side of the new
wire ("NET LAYER X1 Y1 X2 Y2"), which the next scratch route adds to that
held net's special wiring, so that the router keeps the new wire away.

It prints the number of pairs and exits 3 when it wrote keepouts (pairs
offset by at most NEAR_ALIGNED in one axis, which the router's diagonal
spacing misses), 0 otherwise. It is a probe that steers the ECO's route, not a check of
record: the sign-off command's routing and drc checks judge the result.
Power and ground nets, and vias defined by a rule in the DEF, are not
read (none of run17's pairs involved them).
"""
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import def_wires  # noqa: E402

LAYERS = ("M2", "M3")
CORNER = 20      # nm, LEF58_CORNERSPACING SPACING 0.02 on M2 and M3
KEEPOUT = 2      # nm
BIN = 1000       # nm
# With the scratch LEF's diagonal spacing of 20 nm (eco/route_held.tcl)
# the router keeps the rule where two corners are offset in both axes,
# but not where they are offset by a few nanometres in one (run18's two
# pairs sat 18 nm and 2 nm apart). Keepouts go only there.
NEAR_ALIGNED = 4  # nm


def read_lef(path, units):
    """Default widths of routing layers and the boxes of each via, in DEF units."""
    widths, vias = {}, {}
    layer = via = via_layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) >= 2 and words[1] != "LEF58_CORNERSPACING":
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths and via is None:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "VIA" and len(words) >= 2:
            via, via_layer = words[1], None
            vias[via] = []
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT" and via_layer:
            x1, y1, x2, y2 = (round(float(v) * units) for v in words[1:5])
            vias[via].append((via_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] == "END" and len(words) >= 2:
            if via and words[1] == via:
                via = via_layer = None
            elif layer and words[1] == layer:
                layer = None
    return widths, vias


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise SystemExit(f"no {name} section")
    return text[text.find(";", start) + 1:end]


def def_vias(text, units):
    """Vias of the DEF's VIAS section written as RECTs (others are skipped)."""
    vias = {}
    start = text.find("\nVIAS ")
    if start < 0:
        return vias
    body = section(text, "VIAS")
    for entry in body.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or "VIARULE" in words:
            continue
        boxes = []
        for i, word in enumerate(words):
            if word == "RECT":
                layer = words[i + 1]
                x1, y1, x2, y2 = (int(words[i + k]) for k in (3, 4, 7, 8))
                boxes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        vias[words[1]] = boxes
    return vias


def regular_boxes(paths, widths, vias):
    boxes = []
    for layer, items in paths:
        x = y = None
        ext_prev = None
        current = layer
        for item in items:
            kind = item[0]
            if kind == "point":
                px, py = item[1], item[2]
                ext = item[3] if len(item) == 4 else None
                if x is not None and (px, py) != (x, y):
                    w = widths[current]
                    e1 = w // 2 if ext_prev is None else ext_prev
                    e2 = w // 2 if ext is None else ext
                    if px == x:
                        lo, hi = sorted((y, py))
                        ea, eb = (e1, e2) if y <= py else (e2, e1)
                        boxes.append((current, x - w // 2, lo - ea, x + w // 2, hi + eb))
                    elif py == y:
                        lo, hi = sorted((x, px))
                        ea, eb = (e1, e2) if x <= px else (e2, e1)
                        boxes.append((current, lo - ea, y - w // 2, hi + eb, y + w // 2))
                    else:
                        raise SystemExit(f"diagonal segment on {current}")
                x, y, ext_prev = px, py, ext
            elif kind == "via":
                if item[1] not in vias:
                    raise SystemExit(f"via {item[1]} has no geometry")
                for vl, x1, y1, x2, y2 in vias[item[1]]:
                    boxes.append((vl, x + x1, y + y1, x + x2, y + y2))
                # a path continues on the via's other metal layer
                metals = [b[0] for b in vias[item[1]] if b[0].startswith("M")]
                other = [m for m in metals if m != current]
                if other:
                    current = other[-1]
            elif kind == "rect":
                boxes.append((current, x + item[1], y + item[2], x + item[3], y + item[4]))
    return [b for b in boxes if b[0] in LAYERS]


def special_boxes(tokens, vias):
    """M2 and M3 boxes of one special net's wiring."""
    boxes = []
    i = 0
    while i < len(tokens):
        if tokens[i] == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            i += 2
            if tokens[i - 1] == "SHIELD":
                i += 1
            while i < len(tokens) and tokens[i] != "+":
                if tokens[i] == "NEW":
                    i += 1
                layer = tokens[i]
                width = int(tokens[i + 1])
                i += 2
                points = []
                via = None
                while i < len(tokens) and tokens[i] not in ("NEW", "+"):
                    if tokens[i] == "(":
                        close = tokens.index(")", i)
                        values = tokens[i + 1:close]
                        px = points[-1][0] if values[0] == "*" else int(values[0])
                        py = points[-1][1] if values[1] == "*" else int(values[1])
                        points.append((px, py))
                        i = close + 1
                    elif tokens[i] in ("+", "SHAPE", "STYLE", "MASK"):
                        i += 2
                    else:
                        via = tokens[i]
                        i += 1
                if via is not None:
                    x, y = points[-1]
                    for vl, x1, y1, x2, y2 in vias.get(via, []):
                        boxes.append((vl, x + x1, y + y1, x + x2, y + y2))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    h = width // 2
                    if x1 == x2:
                        boxes.append((layer, x1 - h, min(y1, y2), x1 + h, max(y1, y2)))
                    else:
                        boxes.append((layer, min(x1, x2), y1 - h, max(x1, x2), y1 + h))
            continue
        if tokens[i] == "+" and i + 1 < len(tokens) and tokens[i + 1] == "RECT":
            layer = tokens[i + 2]
            x1, y1, x2, y2 = (int(tokens[i + k]) for k in (4, 5, 8, 9))
            boxes.append((layer, x1, y1, x2, y2))
            i += 11
            continue
        i += 1
    return [b for b in boxes if b[0] in LAYERS]


def main(def_path, changed_path, lef_path, keepouts_path):
    text = open(def_path).read()
    units = int(text.split("UNITS DISTANCE MICRONS", 1)[1].split()[0])
    widths, vias = read_lef(lef_path, units)
    vias.update(def_vias(text, units))
    changed = {line.strip() for line in open(changed_path) if line.strip()}

    new = []
    for tokens in def_wires.nets_section(def_path):
        if tokens[0] in changed:
            name, paths = def_wires.parse_net(tokens)
            new += [(name,) + box for box in regular_boxes(paths, widths, vias)]
    if not new:
        raise SystemExit("no wiring of the changed nets in the DEF")
    margin = 2 * CORNER
    wx1 = min(b[2] for b in new) - margin
    wy1 = min(b[3] for b in new) - margin
    wx2 = max(b[4] for b in new) + margin
    wy2 = max(b[5] for b in new) + margin

    grid = {}
    held_nets = 0
    entries, current = [], None
    for token in section(text, "SPECIALNETS").split():
        if current is None:
            if token != "-":
                raise SystemExit(f"SPECIALNETS: expected '-', read {token!r}")
            current = []
        elif token == ";":
            entries.append(current)
            current = None
        else:
            current.append(token)
    for tokens in entries:
        name = tokens[0]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else None
        if name in changed or use not in ("SIGNAL", "CLOCK"):
            continue
        held_nets += 1
        for layer, x1, y1, x2, y2 in special_boxes(tokens[1:], vias):
            if x2 < wx1 or x1 > wx2 or y2 < wy1 or y1 > wy2:
                continue
            for bx in range(x1 // BIN, x2 // BIN + 1):
                for by in range(y1 // BIN, y2 // BIN + 1):
                    grid.setdefault((layer, bx, by), []).append((name, layer, x1, y1, x2, y2))

    pairs = set()
    for name, layer, x1, y1, x2, y2 in new:
        seen = set()
        for bx in range((x1 - CORNER) // BIN, (x2 + CORNER) // BIN + 1):
            for by in range((y1 - CORNER) // BIN, (y2 + CORNER) // BIN + 1):
                for held in grid.get((layer, bx, by), []):
                    if held in seen:
                        continue
                    seen.add(held)
                    hname, _, hx1, hy1, hx2, hy2 = held
                    dx = max(hx1 - x2, x1 - hx2)
                    dy = max(hy1 - y2, y1 - hy2)
                    if dx > 0 and dy > 0 and dx * dx + dy * dy < CORNER * CORNER:
                        # the held corner that faces the new box, and the side
                        sx = 1 if x1 >= hx2 else -1
                        sy = 1 if y1 >= hy2 else -1
                        cx = hx2 if sx > 0 else hx1
                        cy = hy2 if sy > 0 else hy1
                        pairs.add((hname, layer, cx, cy, sx, sy, name, min(dx, dy)))

    with open(keepouts_path, "a") as f:
        for hname, layer, cx, cy, sx, sy, name, near in sorted(pairs):
            xa, ya = cx + sx * KEEPOUT, cy + sy * KEEPOUT
            if near <= NEAR_ALIGNED:
                f.write(f"{hname} {layer} {min(cx, xa)} {min(cy, ya)} {max(cx, xa)} {max(cy, ya)}\n")
            print(f"corner pair on {layer}: new {name}, held {hname} at ({cx / units:.3f}, {cy / units:.3f}) um, "
                  f"offset {near} nm in the nearer axis{' (keepout)' if near <= NEAR_ALIGNED else ''}")
    near = sum(1 for pair in pairs if pair[-1] <= NEAR_ALIGNED)
    print(f"corner pairs: {len(pairs)}, {near} offset by at most {NEAR_ALIGNED} nm in one axis "
          f"({held_nets} held nets read, {len(new)} new boxes)")
    return 3 if near else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    sys.exit(main(*sys.argv[1:]))
