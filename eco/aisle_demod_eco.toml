include = "signoff/aisle_demod.limits.toml"
design = "build/aisle_demod_eco/src/design.json"

# Release 1.1: the symmetric soft-bit clamp as an ECO on release 1.0's
# final database. The patched copy of the sources (eco/make_copy.sh) and
# the ECO's database (eco/clamp.tcl) are made by make.

# about 115,000 placed cells: every tool gets four times its usual time
patience = 4

# The database judged; -D eco_build=build/aisle_demod judges release 1.0's
# final netlist against the patched bench.
[vars]
eco_build = "build/aisle_demod_eco"

[files]
synth = "build/aisle_demod_eco/src/build/aisle_demod/1_synth.v"
odb = "$eco_build/6_final.odb"
gds = "$eco_build/6_final.gds"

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
model = ["build/aisle_demod_eco/src/sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/aisle_demod_eco/src/sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/aisle_demod_eco/src/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/aisle_demod_eco/src/sim/fakeregfile_128x64.sv"]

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

# The ECO starts from release 1.0's final database and keeps its ports,
# pins, pin order, outline, clock tree and placement. The 18 clamp cells
# take the sites of 36 fill and decap cells (eco/clamp.tcl picks abutting
# runs whose widths add up to each new cell's, so no start cell moves and
# no gap is left). The comparison leaves fill out, so those need no
# exception. reports/clamp.rpt and the run record list them.
[frozen]
start = "build/aisle_demod/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets from the plan: three cells on each of the six lanes (two NOR3 and
# an AO31 on bit 0's D input), no start cell moved or removed, and only the
# eight D nets of each lane and the lane's three new nets routed. The
# command's nets_rerouted counts every net whose wiring differs from the
# start database's, a new net's too: the plan gives 48 + 18 = 66. Until
# run17 this goal read 48, on the belief that the new nets count as
# added; run17's route touched exactly the 66 planned nets and the
# command read 66, which showed the belief wrong (run16's 95 was these 66
# and 29 neighbours). The plan itself is unchanged since run15.
[[goal]]
figure = "cells_added"
max = 18

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 66

[power]
mode = "func"
# The patched copy's bench runs carry +cases into the copy, so the
# workload run's name holds it too.
workload = "test=workload,cases=cases"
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
