include = "signoff/aisle_demod.limits.toml"
design = "design.json"

[files]
synth = "build/aisle_demod/1_synth.v"
odb = "build/aisle_demod/6_final.odb"
gds = "build/aisle_demod/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock and reset pins, driven like the other ports
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In shift the tester drives and samples the functional ports against
# clk_test with the scan ports' budget.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sb_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# In func the scan ports are timed against their chains' clocks with a
# third of a clk_dsp period outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan is added after synthesis: flops swapped for SDFH and stitched.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_fe_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its domain's two-flop synchronizer"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
