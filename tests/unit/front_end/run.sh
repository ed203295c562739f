#!/bin/sh
# Runs the front_end unit test: stimulus from front_check.py, then Icarus.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/front/unit}
seed=${2:-1}
mkdir -p "$out"
python3 "$root/tests/unit/front_end/front_check.py" "$out/case" "$seed"
iverilog -g2012 -o "$out/tb.vvp" \
  "$root/rtl/demod_pkg.sv" \
  "$root"/rtl/front_*.sv \
  "$root/rtl/sincos_rom.sv" \
  "$root/rtl/sincos_pipe.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sync_2ff.sv" \
  "$root/rtl/reset_sync.sv" \
  "$root/rtl/sram_256x32.sv" \
  "$root/sim/fakeram7_256x32.sv" \
  "$root/sim/ICGx2_ASAP7_75t_L.sv" \
  "$root/tests/unit/front_end/front_end_tb.sv"
cd "$out"
vvp -n tb.vvp +case="$out/case" +seed="$seed" | tee sim.log
grep -q "^PASS" sim.log
