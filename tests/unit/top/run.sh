#!/bin/bash
# Builds and runs the ring, gate control and reset copy bench with Verilator.
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/top/ring_gate_tb
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-LATCH -Wno-fatal \
  --top-module ring_gate_tb --Mdir "$out" -o ring_gate_tb \
  rtl/demod_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/reset_stage.sv rtl/clock_gate.sv \
  sim/ICGx2_ASAP7_75t_L.sv rtl/gate_ctrl_reg.sv rtl/ring_dsp_port.sv \
  rtl/gate_ctrl.sv rtl/ring_node.sv tests/unit/top/ring_gate_tb.sv > "$out/build.log" 2>&1

"$out/ring_gate_tb" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
