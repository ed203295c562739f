#!/usr/bin/env python3
"""Idle and full-load standard-cell power, by region, from the power run's outputs."""

import re
import sys
from collections import defaultdict, deque
from pathlib import Path

LIMIT = 0.15
MIN_ANNOTATED = 0.95
REGIONS = ["u_front", "u_fft", "u_track", "u_chest", "u_demap"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
GROUPS = ["total", "sequential", "combinational", "clock", "macro", "pad"]


def fail(message):
    print(f"IDLE_POWER FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def region_of(name):
    for region in REGIONS:
        if name.startswith(region + "."):
            return region
    return None


# design power lines from the OpenROAD log
def read_design_power(log_path):
    figures = {}
    for line in Path(log_path).read_text().splitlines():
        if not line.startswith("POWER_DESIGN "):
            continue
        fields = line.split()
        values = [float(value) for value in fields[2:]]
        if len(values) != 4 * len(GROUPS):
            fail(f"unparsed line in {log_path}: {line}")
        figures[fields[1]] = {
            group: dict(zip(["internal", "switching", "leakage", "total"], values[4 * index:4 * index + 4]))
            for index, group in enumerate(GROUPS)
        }
    for window in ("workload", "idle"):
        if window not in figures:
            fail(f"no design power for the {window} window in {log_path}")
    return figures


# VCD annotation counts by origin, and unannotated pins by instance name
def read_annotation(build, window):
    counts = {}
    for line in (build / f"{window}.annotation.rpt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if not counts.get("vcd"):
        fail(f"{window}: no pin was annotated from the VCD")
    unannotated = [plain(line.split()[0]) for line in (build / f"{window}.unannotated.rpt").read_text().splitlines()
                   if len(line.split()) == 1 and "/" in line]
    return counts, unannotated


# netlist connectivity, to give unnamed cells the region of the logic they feed
def read_netlist(path):
    text = Path(path).read_text()
    instance_pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    drives = defaultdict(list)
    loads = defaultdict(list)
    for match in instance_pattern.finditer(text):
        cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        for pin, net in pin_pattern.findall(pins):
            net = plain(net)
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append(name)
    return drives, loads


def assign_regions(names, drives, loads):
    regions = {}
    for name in names:
        region = region_of(name)
        if region or not (name.startswith("_") or name.startswith("place") or name.startswith("wire")):
            regions[name] = region or "rest"
    for name in names:
        if name in regions:
            continue
        seen = {name}
        queue = deque([(name, 0)])
        found = None
        while queue and not found:
            current, depth = queue.popleft()
            if depth > 8:
                break
            for net in drives.get(current, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in regions:
                        found = regions[load]
                        break
                    queue.append((load, depth + 1))
                if found:
                    break
        regions[name] = found or "rest"
    return regions


CELL_KINDS = [
    ("ICG", "clock gate"),
    ("DFF", "flop"),
    ("SDF", "flop"),
    ("ASYNC_DFF", "flop"),
    ("DHL", "latch"),
    ("DLL", "latch"),
    ("BUF", "buffer"),
    ("HB", "buffer"),
    ("INV", "inverter"),
]


def cell_kind(cell):
    for prefix, kind in CELL_KINDS:
        if cell.startswith(prefix):
            return kind
    return "logic"


# a unit's own blocks, the top instance otherwise, and the region for unnamed cells
def block_of(name, regions):
    if "." not in name:
        return regions.get(name, "rest")
    levels = name.split(".")
    return ".".join(levels[:2]) if region_of(name) and len(levels) > 2 else levels[0]


def read_instances(build, window):
    rows = {}
    for line in (build / f"{window}.instances.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {window}.instances.tsv: {line}")
        rows[plain(fields[0])] = (fields[1], [float(value) for value in fields[2:]])
    return rows


def main():
    build = Path(sys.argv[1])
    netlist = sys.argv[2]
    bench = sys.argv[3]
    figures = read_design_power(build / "power.log")

    # annotation
    for window in ("workload", "idle"):
        counts, unannotated = read_annotation(build, window)
        total = sum(counts.values())
        share = counts["vcd"] / total
        dotted = sum(1 for pin in unannotated if "." in pin.split("/")[0])
        print(f"POWER_ANNOTATION {window} vcd={counts['vcd']} pins={total} share={share:.3f} "
              + " ".join(f"{key}={value}" for key, value in counts.items() if key != "vcd")
              + f" unannotated_dotted={dotted}")
        if share < MIN_ANNOTATED:
            fail(f"{window}: only {share:.1%} of pins annotated from the VCD")

    # regions
    drives, loads = read_netlist(netlist)
    instances = {window: read_instances(build, window) for window in ("workload", "idle")}
    regions = assign_regions(list(instances["workload"]), drives, loads)
    sums = {window: defaultdict(lambda: [0.0, 0.0, 0.0]) for window in instances}
    for window, rows in instances.items():
        for name, (cell, (internal, switching, leakage, total)) in rows.items():
            if cell.startswith("fake"):
                continue
            entry = sums[window][regions.get(name, "rest")]
            entry[0] += total
            entry[1] += leakage
            entry[2] += 1
    print(f"{'region':<10}{'cells':>8}{'full mW':>10}{'idle mW':>10}{'idle leak mW':>14}")
    for region in REGIONS + ["rest"]:
        full = sums["workload"][region]
        idle = sums["idle"][region]
        print(f"{region:<10}{int(full[2]):>8}{full[0] * 1e3:>10.3f}{idle[0] * 1e3:>10.3f}{idle[1] * 1e3:>14.3f}")

    # idle power by cell kind and by block, to show what runs in idle
    kinds = {window: defaultdict(float) for window in instances}
    blocks = defaultdict(float)
    for window, rows in instances.items():
        for name, (cell, values) in rows.items():
            if cell.startswith("fake"):
                continue
            kinds[window][cell_kind(cell)] += values[3]
            if window == "idle":
                blocks[block_of(name, regions)] += values[3]
    print(f"{'cell kind':<16}{'full mW':>10}{'idle mW':>10}")
    for kind in sorted(kinds["idle"], key=lambda key: -kinds["idle"][key]):
        print(f"{kind:<16}{kinds['workload'][kind] * 1e3:>10.3f}{kinds['idle'][kind] * 1e3:>10.3f}")
    print(f"{'idle by block':<40}{'mW':>10}")
    for block in sorted(blocks, key=lambda key: -blocks[key])[:12]:
        print(f"{block:<40}{blocks[block] * 1e3:>10.3f}")

    # verdict
    lines = {}
    for window in ("workload", "idle"):
        design = figures[window]
        cells = design["total"]["total"] - design["macro"]["total"]
        if cells <= 0:
            fail(f"{window}: standard-cell power is {cells} W")
        lines[window] = cells
        print(f"POWER_WINDOW {window} total_mw={design['total']['total'] * 1e3:.3f} "
              f"macro_mw={design['macro']['total'] * 1e3:.3f} cells_mw={cells * 1e3:.3f} "
              f"sequential_mw={design['sequential']['total'] * 1e3:.3f} "
              f"combinational_mw={design['combinational']['total'] * 1e3:.3f} "
              f"clock_mw={design['clock']['total'] * 1e3:.3f} "
              f"leakage_mw={(design['total']['leakage'] - design['macro']['leakage']) * 1e3:.3f}")
    ratio = lines["idle"] / lines["workload"]
    verdict = "PASS" if ratio <= LIMIT and bench == "pass" else "FAIL"
    if bench != "pass":
        print("the workload run on this netlist failed the bench, so the ratio is an estimate only")
    print(f"IDLE_POWER ratio={ratio:.3f} idle_mw={lines['idle'] * 1e3:.3f} "
          f"full_mw={lines['workload'] * 1e3:.3f} limit={LIMIT} {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
