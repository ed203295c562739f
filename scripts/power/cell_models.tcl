# Functional models of the kit cells, for netlist simulation (Yosys)

yosys -import
source flow/lib/kit.tcl

foreach lib [kit_corner_libs TT {LVT RVT SLVT}] {
  read_liberty -ignore_miss_func $lib
}

# Yosys writes no model for the integrated clock gates, so
# scripts/power/clock_gates.v carries them.
write_verilog -noattr $::env(POWER_BUILD)/cells.v
