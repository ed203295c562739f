#!/usr/bin/env bash
# Idle standard-cell power against the workload's, on one stage's netlist
set -euo pipefail

stage=${1:-3_place}
# BUILD_DIR names another release's database, and SOURCE_DIR the copy of
# the sources (bench, cases and models) that goes with it.
build_dir=${BUILD_DIR:-build/aisle_demod}
source_dir=${SOURCE_DIR:-.}
netlist=$build_dir/$stage.v
database=$build_dir/$stage.odb
build=${IDLE_POWER_BUILD:-build/power}/$stage

fail() {
  echo "IDLE_POWER FAIL: $*"
  exit 1
}

# Reports whether $1 is missing or older than any later argument.
stale() {
  local target=$1
  shift
  [ ! -s "$target" ] || [ -n "$(find "$@" -newer "$target" -print -quit)" ]
}

# clk_dsp period of the flow, passed to the bench
period_ps=$(awk '$1 == "set" && $2 == "clock_period" { print $3 }' "$source_dir/flow/aisle_demod/setup.tcl")
[[ $period_ps =~ ^[0-9]+$ ]] || fail "no clock_period in $source_dir/flow/aisle_demod/setup.tcl"
period_ns=$(awk -v ps="$period_ps" 'BEGIN { printf "%.3f", ps / 1000 }')

# tools and inputs
for tool in yosys verilator openroad python3 awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$netlist" "$database"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$build"
export POWER_BUILD=$build POWER_STAGE=$stage POWER_DATABASE_DIR=$build_dir
start_time=$(date +%s)

# cell models
if stale "$build/cells.v" scripts/power/cell_models.tcl flow/lib/kit.tcl; then
  yosys -q -c scripts/power/cell_models.tcl > "$build/cell_models.log" 2>&1 ||
    fail "cell models: see $build/cell_models.log"
fi

# Only the cell ports are traced, because the VCD reader maps instance pins
# and the cells' own internal nets would double the file. Tracing is back
# on at the end, or it stays off for the netlist that follows.
awk '
  /^module / {
    print "/*verilator tracing_on*/"
    port_list = $0
    sub(/^module [^(]*\(/, "", port_list)
    sub(/\);.*/, "", port_list)
    gsub(/ /, "", port_list)
    split("", ports)
    count = split(port_list, names, ",")
    for (index_ = 1; index_ <= count; index_++)
      ports[names[index_]] = 1
    internal = 0
  }
  /^  (wire|reg) / && !internal {
    name = $2
    sub(/;$/, "", name)
    if (!(name in ports)) {
      print "  /*verilator tracing_off*/"
      internal = 1
    }
  }
  { print }
  END { print "/*verilator tracing_on*/" }
' "$build/cells.v" > "$build/cells_traced.v.new"
cmp -s "$build/cells_traced.v.new" "$build/cells_traced.v" ||
  mv "$build/cells_traced.v.new" "$build/cells_traced.v"
rm -f "$build/cells_traced.v.new"

# netlist simulator
sources=(
  rtl/demod_pkg.sv
  "$build/cells_traced.v"
  scripts/power/clock_gates.v
  scripts/power/physical_cells.v
  "$source_dir/sim/fakeram7_128x64.sv"
  "$source_dir/sim/fakeram7_256x256.sv"
  "$source_dir/sim/fakeram7_256x32.sv"
  "$source_dir/sim/fakeregfile_128x64.sv"
  "$netlist"
  "$source_dir/tb/aisle_demod_tb.sv"
  scripts/power/power_window.sv
)
simulator=$build/obj/power_sim
if stale "$simulator" "${sources[@]}"; then
  rm -rf "$build/obj"
  timeout 3600 verilator --binary --timing -j 4 --trace --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module aisle_demod_tb \
    -Mdir "$build/obj" -o power_sim "${sources[@]}" > "$build/verilator.log" 2>&1 ||
    fail "netlist simulator build: see $build/verilator.log"
fi
echo "simulator ready after $(($(date +%s) - start_time)) s"

# plain workload run for the window times
cases=$source_dir/tests/cases
if stale "$build/figures.log" "$simulator" "$cases/workload"; then
  timeout 3600 "$simulator" +test=workload +period_ns="$period_ns" +cases="$cases" > "$build/figures.log.new" 2>&1 ||
    fail "workload run on the netlist: see $build/figures.log.new"
  mv "$build/figures.log.new" "$build/figures.log"
fi
# A netlist that fails the bench still gives activity, so the figures are
# worked out, but the check cannot pass on them.
bench=pass
if ! grep -q '^BENCH PASS' "$build/figures.log"; then
  bench=fail
  echo "workload run on the netlist did not pass: $(grep -c '^BENCH FAIL' "$build/figures.log") failures in $build/figures.log"
fi

figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$build/figures.log")
  [[ $value =~ ^[0-9]+$ ]] || fail "no FIGURE $1 in $build/figures.log"
  echo "$value"
}

workload_start=$(figure workload_start_ns)
workload_end=$(figure workload_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
((workload_end > workload_start && idle_end > idle_start)) || fail "empty window in $build/figures.log"
echo "windows: workload $workload_start to $workload_end ns, idle $idle_start to $idle_end ns"

# VCD windows
run_window() {
  local window=$1 first=$2 last=$3
  if stale "$build/$window.vcd" "$build/figures.log"; then
    rm -f "$build/$window.vcd"
    timeout 3600 "$simulator" +test=workload +period_ns="$period_ns" +cases="$cases" +vcd="$build/$window.vcd.new" \
      +vcd_start_ns="$first" +vcd_end_ns="$last" > "$build/$window.log" 2>&1 ||
      { echo "$window window run failed"; return 1; }
    grep -q '^VCD WINDOW' "$build/$window.log" || { echo "$window window not closed"; return 1; }
    mv "$build/$window.vcd.new" "$build/$window.vcd"
  fi
}

# The testbench finishes at idle_end_ns itself, so each window is closed
# 1 ns early to be sure that the window's own end is reached.
workload_end=$((workload_end - 1))
idle_end=$((idle_end - 1))
run_window workload "$workload_start" "$workload_end" &
workload_job=$!
run_window idle "$idle_start" "$idle_end" &
idle_job=$!
wait $workload_job || fail "workload VCD: see $build/workload.log"
wait $idle_job || fail "idle VCD: see $build/idle.log"
echo "VCDs written after $(($(date +%s) - start_time)) s"

# clk_dsp must show every edge of each window, so a window with no
# toggles or a cut file fails here.
check_edges() {
  local window=$1 first=$2 last=$3 stamps
  stamps=$(grep -c '^#' "$build/$window.vcd" || true)
  ((stamps * period_ps >= (last - first) * 1000 * 2 * 95 / 100)) ||
    fail "$window VCD has $stamps time stamps over $((last - first)) ns, too few for clk_dsp"
  echo "$window VCD: $stamps time stamps, $(du -h "$build/$window.vcd" | cut -f1)"
}

check_edges workload "$workload_start" "$workload_end"
check_edges idle "$idle_start" "$idle_end"

# power at the typical corner
timeout 3600 openroad -exit -no_init -threads 4 scripts/power/power.tcl > "$build/power.log" 2>&1 ||
  fail "power analysis: see $build/power.log"

# Gated flops stay still for whole windows, so the reader's clock-period
# warnings are expected and only a parse fault or an empty file counts.
if grep -E 'STA-(1450|1451)|^\[ERROR|^Error' "$build/power.log"; then
  fail "VCD does not match the design: see $build/power.log"
fi
grep -E 'Annotated [0-9]+ pin activities' "$build/power.log" || fail "no VCD annotation in $build/power.log"

status=0
python3 scripts/power/summary.py "$build" "$netlist" "$bench" > "$build/summary.txt" 2>&1 || status=$?
cat "$build/summary.txt"
echo "idle power check took $(($(date +%s) - start_time)) s"
exit "$status"
