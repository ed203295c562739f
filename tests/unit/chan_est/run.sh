#!/bin/bash
# Unit test of chan_est with Icarus Verilog. Usage: run.sh [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=$root/build/chest/unit/seed$seed
mkdir -p "$out"

python3 "$root/tests/unit/chan_est/chest_check.py" --out "$out" --seed "$seed"

iverilog -g2012 -o "$out/tb.vvp" \
  "$root/rtl/demod_pkg.sv" \
  "$root/rtl/chan_est.sv" \
  "$root/rtl/chest_staging.sv" \
  "$root/rtl/chest_update.sv" \
  "$root/rtl/chest_smooth.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_256x256.sv" \
  "$root/sim/fakeram7_256x256.sv" \
  "$root/sim/ICGx2_ASAP7_75t_L.sv" \
  "$root/tests/unit/chan_est/tb_chan_est.sv"

cd "$out"
vvp -n tb.vvp | tee sim.log
grep -q "^PASS" sim.log
