#!/bin/bash
# Quick synthesis and slow-corner timing of one unit, with ideal clocks.
# Usage: scripts/unit_timing.sh MODULE [PERIOD_PS]
set -euo pipefail

top=$1
period=${2:-909}
out=build/unit_timing/$top
mkdir -p "$out" build/kit/lib
platform=$FLOW_HOME/platforms/asap7

# unpacked slow-corner libraries
for group in SIMPLE INVBUF AO OA SEQ; do
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*; do
    name=$(basename "${lib%.gz}")
    if [ ! -s "build/kit/lib/$name" ]; then
      if [[ "$lib" == *.gz ]]; then zcat "$lib" > "build/kit/lib/$name"; else cp "$lib" "build/kit/lib/$name"; fi
    fi
  done
done
libs=$(ls build/kit/lib/asap7sc7p5t_*_LVT_SS_nldm_*.lib | grep -v FAKE | tr "\n" " ")
seq_lib=$(ls build/kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
macro_libs=$(ls "$platform"/lib/NLDM/fakeram7_256x256.lib "$platform"/lib/NLDM/fakeram7_256x32.lib "$platform"/lib/NLDM/fakeram7_128x64.lib "$platform"/lib/NLDM/fakeregfile_128x64.lib | tr "\n" " ")

liberty_args=""
for lib in $libs; do liberty_args="$liberty_args -liberty $lib"; done
macro_reads=""
for lib in $macro_libs; do macro_reads="$macro_reads read_liberty -lib $lib;"; done

rtl="rtl/demod_pkg.sv $(ls rtl/*.sv | grep -v demod_pkg.sv | tr "\n" " ")"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $seq_lib;
  $macro_reads
  read_slang $rtl --top $top;
  hierarchy -top $top;
  synth -top $top -flatten -booth -noabc -run :fine;
  opt -fast -full;
  memory_map;
  opt -full;
  techmap -map +/techmap.v -map +/choices/han-carlson.v;
  opt -fast;
  synth -top $top -flatten -noabc -run check:;
  dfflibmap -liberty $seq_lib;
  abc -D $period $liberty_args;
  opt_clean;
  stat $liberty_args;
  write_verilog -noattr $out/netlist.v
" > /dev/null
awk '/ cells$/ && NF == 3 {cells = $1; area = $2} END {print "cells: " cells ", area: " area " um2"}' "$out/yosys.log"

cat > "$out/sta.tcl" <<TCL
foreach lib [list $libs $macro_libs] { read_liberty \$lib }
read_verilog $out/netlist.v
link_design $top
foreach port [get_ports -quiet {clk* clk_gated clk_free}] {
  set name [get_name \$port]
  if {\$name eq "clk_fe"} { create_clock -name \$name -period 2712 \$port } elseif {\$name eq "clk_ring"} { create_clock -name \$name -period 10000 \$port } else { create_clock -name \$name -period $period \$port }
}
set_clock_groups -asynchronous -group [get_clocks -quiet clk_fe] -group [get_clocks -quiet clk_ring] -group [get_clocks -quiet {clk clk_gated clk_free clk_dsp}]
set_clock_uncertainty 27 [all_clocks]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 0 -clock [lindex [all_clocks] 0] [delete_from_list [all_inputs] [get_ports -quiet {clk* clk_gated clk_free}]]
report_checks -path_delay max -group_path_count 3 -format full -digits 3
report_worst_slack -max
report_tns
TCL
sta -no_splash -exit "$out/sta.tcl" > "$out/sta.log" 2>&1 || true
grep -E "worst slack|^tns" "$out/sta.log" || tail -5 "$out/sta.log"
echo "paths: $out/sta.log"
