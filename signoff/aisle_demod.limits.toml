# Aisle-DEMOD limits, from the specification

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power counted for IR drop, every macro active
[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram7_256x32 = 1.5, fakeram7_128x64 = 1.5, fakeregfile_128x64 = 1.5 }

# functional clocks
# clk_dsp: 1.1 GHz, rounded down to the picosecond
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# 368.64 MHz, rounded down to the picosecond
[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 2.712
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift, one test clock on all clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# sample input, clk_fe
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# soft-bit output, clk_dsp
[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# register ring, clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# tracking: 128 stream-symbols in under 2% of a 5.8 ms symbol, counted
# in cycles at 1.1 GHz so that the slower grade meets it too
[[goal]]
figure = "bench_symbol_cycles"
max = 996

# scan: four trial FFT passes of 640 cycles a burst
[[goal]]
figure = "bench_scan_symbol_cycles"
max = 2560

# outline fixed at RTL freeze from 56% starting utilization:
# die 270.65 x 226.26 um (core 266.33 x 221.94 um)
[[goal]]
figure = "die_area_um2"
max = 61240
