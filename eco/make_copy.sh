#!/usr/bin/env bash
# Patched copy of the released sources for the soft-bit clamp ECO
set -euo pipefail

copy=${1:-build/aisle_demod_eco/src}

# fresh copy of what the bench, the model and synthesis read
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl sim tb tests model doc constraints flow design.json "$copy"/
mkdir -p "$copy/scripts"
cp scripts/gen_sincos.py "$copy/scripts/"

# patch set, in order
for patch in eco/patches/*.patch; do
  patch -p1 -s -d "$copy" < "$patch"
done

# cases from the patched model, which may differ from release 1.0's only
# where -128 became -127
(cd "$copy" && python3 model/make_cases.py > ../make_cases.log)
python3 eco/count_clamp.py --patched "$copy/tests/cases" > "$copy/../count_clamp.log"

# Sign-off reads design.json's paths from the project's root, and the bench
# reads its cases from +cases, so both point into the copy.
python3 - "$copy" <<'PYTHON'
import json, os, sys
copy = sys.argv[1]
path = os.path.join(copy, "design.json")
design = json.load(open(path))
inside = lambda name: os.path.join(copy, name)
design["files"] = [inside(name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [inside(name) for name in bench["files"]]
bench["data"] = [inside(name) for name in bench["data"]]
bench["plusargs"] = [f"{args} +cases={inside('tests/cases')}" for args in bench["plusargs"]]
design["spec"] = inside(design["spec"])
design["model"] = inside(design["model"])
design["flow"]["config"] = inside(design["flow"]["config"])
design["flow"]["sdc"] = [inside(name) for name in design["flow"]["sdc"]]
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
PYTHON
echo "patched copy in $copy: $(ls eco/patches/*.patch | wc -l) patches"
