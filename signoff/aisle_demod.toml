include = "signoff/aisle_demod.limits.toml"
design = "design.json"

# about 115,000 placed cells: every tool gets four times its usual time
patience = 4

# The stage judged; an earlier database can be named for a partial run
# (-D stage=4_cts).
[vars]
stage = "6_final"

[files]
synth = "build/aisle_demod/1_synth.v"
odb = "build/aisle_demod/$stage.odb"
gds = "build/aisle_demod/$stage.gds"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_front.u_fifo.read_ack", "u_front.u_fifo.read_flush", "u_front.u_fifo.read_gray", "u_front.u_fifo.write_ack", "u_front.u_fifo.write_flush", "u_front.u_fifo.write_gray", "u_gate_ctrl.u_ring_port.cross_ack", "u_gate_ctrl.u_ring_port.dsp_clear_ack", "u_gate_ctrl.u_ring_port.dsp_clear_req", "u_ring.cross_req", "u_ring.ring_clear_ack", "u_ring.ring_clear_req"]
modes = ["func"]
reason = "the sample FIFO's Gray pointers and flush handshakes, and the ring's request, acknowledge and reset-clear toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_front.u_fifo.g_word[*].value"]
to = ["u_front.u_fifo.head_word"]
modes = ["func"]
reason = "a FIFO word is read only at an address that the synchronized write Gray pointer shows as written, and is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_addr", "u_ring.cross_wdata", "u_ring.cross_write"]
modes = ["func"]
reason = "the request fields are held in clk_ring from the request toggle until the acknowledge returns, and clk_dsp takes them only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_gate_ctrl.u_ring_port.u_rdata.q"]
to = ["u_ring.response_data"]
modes = ["func"]
reason = "the read data is held in clk_dsp from before the acknowledge toggle until the next request, and clk_ring takes it only after the synchronized acknowledge changes"

# Release 1.2.1 targets, the defect release at 1.1 GHz. Release 1.2 ended
# with 16,408.1 um2 of cells, 102,449 placed cells, 790,649 um of wire and
# 77.06 mW (estimate) on the workload at TT. The mends add a little logic
# and the block is placed afresh, so cells, area and wire keep 1.2's
# bounds and power gets 1% over 1.2's figure.
[[goal]]
figure = "cell_area_um2"
max = 16750

[[goal]]
figure = "placed_cells"
max = 106000

[[goal]]
figure = "wire_length_um"
max = 800000

[[goal]]
figure = "power_mw"
max = 78.0

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Coverage exclusions: code that no input can reach.
[[coverage.exclude]]
module = "sincos_rom"
text = ["2'd2: j = {1'b0, i[7:0]};", "default: j = 9'd256 - {1'b0, i[7:0]};", "sine = i[9] ? -magnitude : magnitude;"]
reason = "sincos_pipe, the only user, ties index[9:8] to 0, so sine() sees quadrant 0 (sin_value) and quadrant 1 (cos_value, index + 256) and never the two lower quadrants"

[[coverage.exclude]]
module = "sincos_rom"
text = ["default: quarter = 15'd0;"]
reason = "j is at most 256 in quadrants 0 and 1, and every value from 0 to 256 has its own table entry"

[[coverage.exclude]]
module = "chan_est"
text = ["default: state_next = IDLE;"]
reason = "state is reset to IDLE and loaded only from state_next, which takes one of the five named codes, so the three spare codes never occur"

[[coverage.exclude]]
module = "gate_ctrl"
text = ["default:          access_rdata = '0;"]
reason = "cross_addr is loaded only from requests that ring_node accepted, and ring_node answers every address outside the map with status 4 itself"

[[coverage.exclude]]
module = "chest_update"
text = ["else if (value < -18'sd32768)"]
reason = "saturate() only takes the measurement (y.I*pI + y.Q*pQ + 1) >>> 1, and with pI and pQ at +1 or -1 the two products add to at least -65536, so the result is never below -32768"

[[coverage.exclude]]
module = "chest_update"
text = ["if (value > 18'sd32767)"]
reason = "the upper clamp needs a training bin with one part at -32768 and the other at 32767 or more in size; such a bin needs a butterfly difference with one part at -32768 and the other at least 32640 in size, because the sums after it only average, and scripts/chest_clamp_search.py searches every difference at every twiddle of its stage and finds none (the other part reaches at most 31973)"
