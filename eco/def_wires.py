#!/usr/bin/env python3
"""Regular wiring of a DEF's NETS section, as lines for eco/route_held.tcl.

    def_wires.py patches DEF OUT
        the patch rectangles (RECT) of every routed net, in absolute
        coordinates, a line each: "NET LAYER X1 Y1 X2 Y2". OpenDB's wire
        path iterator skips patches, so the held nets' patches are taken
        from the DEF.
    def_wires.py routes DEF NETS OUT
        the whole wiring of the nets named in the file NETS (one a line),
        as lines "net NAME", then for each path "path LAYER" and its items
        "point X Y", "point X Y EXT", "via NAME" or "rect DX1 DY1 DX2 DY2".
        A named net that has no wiring is an error.

Names hold no blanks in DEF, so each line splits at single blanks.

Only the forms that OpenDB's DEF writer gives for routed nets are read;
anything else (MASK, VIRTUAL, STYLE, a via with an orientation; TAPER
outside the patches) is an error, never skipped.
"""
import sys


def nets_section(path):
    """Token lists of each net in the NETS section."""
    with open(path) as f:
        text = f.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no NETS section")
    body = text[text.find(";", start) + 1:end]
    nets = []
    current = None
    for token in body.split():
        if current is None:
            if token != "-":
                raise SystemExit(f"{path}: expected '-' before a net, read {token!r}")
            current = []
            continue
        if token == ";":
            nets.append(current)
            current = None
            continue
        current.append(token)
    if current is not None:
        raise SystemExit(f"{path}: the last net has no ';'")
    return nets


KEYWORDS_ENDING_WIRING = {"+"}
UNSUPPORTED = {"MASK", "TAPER", "TAPERRULE", "VIRTUAL", "STYLE", "SHAPE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def parse_net(tokens, taper=False):
    """(name, paths) of one net's token list; paths as in the module doc.

    With taper, TAPER and TAPERRULE (a segment's width, which a patch
    does not depend on) are passed over.
    """
    name = tokens[0]
    paths = []
    i = 1
    while i < len(tokens):
        if tokens[i] == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            if tokens[i + 1] != "ROUTED":
                raise SystemExit(f"net {name}: wiring type {tokens[i + 1]} is not read")
            i += 2
            x = y = None
            path = None
            while i < len(tokens) and tokens[i] != "+":
                token = tokens[i]
                if path is None or token == "NEW":
                    if token == "NEW":
                        i += 1
                    path = [tokens[i], []]
                    paths.append(path)
                    x = y = None
                    i += 1
                    continue
                if taper and token == "TAPER":
                    i += 1
                    continue
                if taper and token == "TAPERRULE":
                    i += 2
                    continue
                if token in UNSUPPORTED:
                    raise SystemExit(f"net {name}: {token} in its wiring is not read")
                if token == "(":
                    close = tokens.index(")", i)
                    values = tokens[i + 1:close]
                    if len(values) not in (2, 3):
                        raise SystemExit(f"net {name}: point {values} is not read")
                    px = x if values[0] == "*" else int(values[0])
                    py = y if values[1] == "*" else int(values[1])
                    if px is None or py is None:
                        raise SystemExit(f"net {name}: '*' without a previous point")
                    x, y = px, py
                    item = ["point", x, y]
                    if len(values) == 3:
                        item.append(int(values[2]))
                    path[1].append(item)
                    i = close + 1
                    continue
                if token == "RECT":
                    if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                        raise SystemExit(f"net {name}: RECT is not read")
                    path[1].append(["rect"] + [int(v) for v in tokens[i + 2:i + 6]])
                    i += 7
                    continue
                if token in ORIENTS:
                    raise SystemExit(f"net {name}: a via with an orientation is not read")
                if x is None:
                    raise SystemExit(f"net {name}: via {token} before any point")
                path[1].append(["via", token])
                i += 1
            continue
        i += 1
    return name, paths


def main(argv):
    if len(argv) >= 3 and argv[0] == "patches":
        _, def_path, out = argv[:3]
        patches = {}
        for tokens in nets_section(def_path):
            name, paths = parse_net(tokens, taper=True)
            for layer, items in paths:
                x = y = None
                for item in items:
                    if item[0] == "point":
                        x, y = item[1], item[2]
                    elif item[0] == "rect":
                        dx1, dy1, dx2, dy2 = item[1:]
                        patches.setdefault(name, []).append(
                            [layer, x + dx1, y + dy1, x + dx2, y + dy2])
        with open(out, "w") as f:
            for name, rects in patches.items():
                for rect in rects:
                    f.write(" ".join([name] + [str(v) for v in rect]) + "\n")
        print(f"patches: {sum(len(v) for v in patches.values())} on {len(patches)} nets")
    elif len(argv) >= 4 and argv[0] == "routes":
        _, def_path, names_path, out = argv[:4]
        with open(names_path) as f:
            wanted = [line.strip() for line in f if line.strip()]
        routes = {}
        for tokens in nets_section(def_path):
            if tokens[0] in wanted:
                name, paths = parse_net(tokens)
                if not paths:
                    raise SystemExit(f"net {name} has no wiring in {def_path}")
                routes[name] = paths
        missing = [name for name in wanted if name not in routes]
        if missing:
            raise SystemExit(f"{len(missing)} nets not in {def_path}: {missing[:5]}")
        with open(out, "w") as f:
            for name in wanted:
                f.write(f"net {name}\n")
                for layer, items in routes[name]:
                    f.write(f"path {layer}\n")
                    for item in items:
                        f.write(" ".join(str(v) for v in item) + "\n")
        print(f"routes: {len(routes)} nets, {sum(len(p) for p in routes.values())} paths")
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
