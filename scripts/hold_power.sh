#!/usr/bin/env bash
# Hold-buffer power at TT on the sign-off workload's activity
set -euo pipefail

# BUILD_DIR names the final database, and SIGNOFF_DIR the sign-off run
# whose workload activity and power figure go with it.
build_dir=${BUILD_DIR:-build/aisle_demod_eco}
signoff_dir=${SIGNOFF_DIR:-build/signoff/aisle_demod_eco}
build=${HOLD_POWER_BUILD:-build/hold_power}
activity=$signoff_dir/activity/activity.tcl
report=$signoff_dir/report.json
classes=$build/classes.txt

fail() {
  echo "HOLD_POWER FAIL: $*"
  exit 1
}

# inputs
for tool in openroad python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$build_dir/6_final.odb" "$build_dir/6_final.slow.spef" "$build_dir/6_final.fast.spef" "$activity" "$report"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# The activity must come from the run that judged this database.
reference=$(python3 - "$report" "$build_dir/6_final.odb" 2>&1 <<'EOF'
import hashlib, json, sys
report = json.load(open(sys.argv[1]))
figures = report.get("figures", {})
if "power_mw" not in figures or "macro_power_mw" not in figures:
    sys.exit(f"no power figure in {sys.argv[1]}")
digest = hashlib.sha256()
with open(sys.argv[2], "rb") as database:
    for block in iter(lambda: database.read(1 << 24), b""):
        digest.update(block)
inputs = json.dumps(report.get("inputs", {}))
if digest.hexdigest() not in inputs:
    sys.exit(f"{sys.argv[2]} is not among the inputs of {sys.argv[1]}")
print(figures["power_mw"], figures["macro_power_mw"])
EOF
) || fail "sign-off report: $reference"
read -r power_mw macro_mw <<< "$reference"
echo "sign-off power_mw $power_mw, of which macros $macro_mw, from $report"

# hold classes
if [ ! -s "$classes" ] || [ "$build_dir/6_final.odb" -nt "$classes" ] || [ scripts/hold_cells.tcl -nt "$classes" ]; then
  rm -f "$classes"
  BUILD_DIR=$build_dir HOLD_CELLS_LIST=$classes.new \
    openroad -exit -no_init -threads 4 scripts/hold_cells.tcl > "$build/hold_cells.log" 2>&1 ||
    fail "hold classes: see $build/hold_cells.log"
  grep -q '^HOLD_CELLS PASS' "$build/hold_cells.log" || fail "hold classes: see $build/hold_cells.log"
  mv "$classes.new" "$classes"
fi

# power
BUILD_DIR=$build_dir HOLD_POWER_ACTIVITY=$activity HOLD_POWER_CLASSES=$classes HOLD_POWER_BUILD=$build \
  HOLD_POWER_REFERENCE_MW=$power_mw \
  openroad -exit -no_init -threads 4 scripts/hold_power.tcl > "$build/hold_power.log" 2>&1 ||
  { grep '^HOLD_POWER FAIL' "$build/hold_power.log" || true; fail "power run: see $build/hold_power.log"; }
grep -q '^HOLD_POWER PASS' "$build/hold_power.log" || fail "power run: see $build/hold_power.log"
sed -n '/^annotated pins/,/^HOLD_POWER PASS/p' "$build/hold_power.log"
