#!/bin/bash
# Builds and runs the fft256 unit testbench with Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/fft/${RUN_DIR:-unit}
mkdir -p "$out"
cd "$out"

python3 "$root/tests/unit/fft256/fft_vectors.py" "$out" "${SEED:-1}"

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --top-module fft_multiplier_tb -Mdir obj_multiplier \
  "$root/rtl/fft_csa_tree.sv" "$root/rtl/fft_booth_digits.sv" "$root/rtl/fft_multiplier.sv" \
  "$root/tests/unit/fft256/fft_multiplier_tb.sv" > build_multiplier.log 2>&1 || { tail -40 build_multiplier.log; exit 1; }
./obj_multiplier/Vfft_multiplier_tb | tee multiplier.log
grep -q "^PASS" multiplier.log

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --top-module fft256_tb -Mdir obj_dir \
  "$root/rtl/demod_pkg.sv" "$root/rtl/sincos_rom.sv" "$root/rtl/sincos_pipe.sv" "$root/rtl/fft_csa_tree.sv" \
  "$root/rtl/fft_booth_digits.sv" "$root/rtl/fft_multiplier.sv" "$root/rtl/fft_cmul.sv" "$root/rtl/fft256.sv" \
  "$root/rtl/sram_rf_128x64.sv" "$root/rtl/clock_gate.sv" \
  "$root/sim/fakeregfile_128x64.sv" "$root/sim/ICGx2_ASAP7_75t_L.sv" \
  "$root/tests/unit/fft256/fft256_tb.sv" > build.log 2>&1 || { tail -40 build.log; exit 1; }

./obj_dir/Vfft256_tb +random_ready=0 +random_gate=0 | tee ready.log
./obj_dir/Vfft256_tb +random_ready=1 +random_gate=1 +verilator+seed+"${SEED:-1}" | tee random.log
grep -q "^PASS" ready.log
grep -q "^PASS" random.log
./obj_dir/Vfft256_tb +random_ready=1 +random_gate=1 +reset_at=1500 +verilator+seed+2 | tee reset.log
grep -q "^PASS" reset.log
