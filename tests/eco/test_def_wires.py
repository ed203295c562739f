#!/usr/bin/env python3
"""Self-test of eco/def_wires.py on a small hand-written DEF.

Run by make before the held route (python3 tests/eco/test_def_wires.py).
It checks the patch coordinates, '*' points, extensions, vias and TAPER,
and that a form the reader does not know (MASK) stops it.
"""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
TOOL = os.path.join(HERE, "..", "..", "eco", "def_wires.py")

DEF = """VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - a\\[0\\] ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 300 * )
      NEW M1 ( 100 200 ) VIA12
      NEW M3 ( 300 200 9 ) ( * 500 ) VIA34
      NEW M2 ( 300 200 ) RECT ( -23 -9 0 9 ) ;
    - clk ( u3 CLK ) + USE CLOCK
      + ROUTED M5 ( 10 20 ) ( 10 90 )
      NEW M5 TAPER ( 10 90 ) ( 40 * )
      NEW M4 ( 40 90 ) RECT ( 0 -5 10 5 ) ;
    - n ( u4 A ) ( u5 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

BAD = DEF.replace("NEW M1 ( 100 200 ) VIA12", "NEW M1 MASK 2 ( 100 200 ) VIA12")

EXPECTED_PATCHES = ["a\\[0\\] M2 277 191 300 209", "clk M4 40 85 50 95"]
EXPECTED_ROUTES = """net a\\[0\\]
path M2
point 100 200
point 300 200
path M1
point 100 200
via VIA12
path M3
point 300 200 9
point 300 500
via VIA34
path M2
point 300 200
rect -23 -9 0 9
""".splitlines()


def run(*args):
    return subprocess.run([sys.executable, TOOL, *args], capture_output=True, text=True)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as tmp:
        good = os.path.join(tmp, "good.def")
        bad = os.path.join(tmp, "bad.def")
        names = os.path.join(tmp, "names")
        with open(good, "w") as f:
            f.write(DEF)
        with open(bad, "w") as f:
            f.write(BAD)
        with open(names, "w") as f:
            f.write("a\\[0\\]\n")

        out = os.path.join(tmp, "patches")
        result = run("patches", good, out)
        if result.returncode != 0:
            failures.append(f"patches failed: {result.stderr.strip()}")
        else:
            lines = open(out).read().splitlines()
            if lines != EXPECTED_PATCHES:
                failures.append(f"patches read {lines}, expected {EXPECTED_PATCHES}")

        out = os.path.join(tmp, "routes")
        result = run("routes", good, names, out)
        if result.returncode != 0:
            failures.append(f"routes failed: {result.stderr.strip()}")
        else:
            lines = open(out).read().splitlines()
            if lines != EXPECTED_ROUTES:
                failures.append(f"routes read {lines}")

        # the clock net's TAPER is an error outside the patches
        with open(names, "w") as f:
            f.write("clk\n")
        if run("routes", good, names, out).returncode == 0:
            failures.append("routes passed over TAPER")
        # an unrouted net is an error
        with open(names, "w") as f:
            f.write("n\n")
        if run("routes", good, names, out).returncode == 0:
            failures.append("routes accepted a net without wiring")
        # an unknown form stops the reader
        if run("patches", bad, out).returncode == 0:
            failures.append("patches passed over MASK")

    for failure in failures:
        print("FAIL", failure)
    print("def_wires self-test:", "FAIL" if failures else "pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
