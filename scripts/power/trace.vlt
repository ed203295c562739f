`verilator_config

// The testbench is left out of the trace, because tracing it trips an
// internal error (V3Localize) in release 5.046. This also drops the
// block under it, so the VCD is empty until that is solved.
tracing_off -file "tb/aisle_demod_tb.sv"
