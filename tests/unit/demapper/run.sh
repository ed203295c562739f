#!/bin/bash
# Unit test of demapper and out_packer with Icarus Verilog.
# Usage: run.sh [SEED] [READY_MODE], READY_MODE 0 to 4 fixes the sb_ready pattern
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
mode=${2:-}
out=$root/build/demap/unit/seed$seed${mode:+_ready$mode}
mkdir -p "$out"

python3 "$root/tests/unit/demapper/demap_check.py" --out "$out" --seed "$seed"

iverilog -g2012 -o "$out/tb.vvp" \
  "$root/rtl/demod_pkg.sv" \
  "$root/rtl/demapper.sv" \
  "$root/rtl/demap_noise.sv" \
  "$root/rtl/demap_soft.sv" \
  "$root/rtl/demap_booth.sv" \
  "$root/rtl/demap_square.sv" \
  "$root/rtl/demap_recode.sv" \
  "$root/rtl/demap_csa.sv" \
  "$root/rtl/out_packer.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_256x256.sv" \
  "$root/sim/fakeram7_256x256.sv" \
  "$root/sim/ICGx2_ASAP7_75t_L.sv" \
  "$root/tests/unit/demapper/tb_demapper.sv"

cd "$out"
vvp -n tb.vvp +seed="$seed" ${mode:++ready_mode=$mode} | tee sim.log
grep -q "^PASS" sim.log
