# Aisle-DEMOD

Aisle-DEMOD is the OFDM demodulator of an all-digital AM IBOC receiver,
time-shared over up to 128 station streams. The channelizer hands it one
symbol of one stream at a time on a 32-bit sample link (clk_fe, 368.64 MHz),
and it returns 8-bit soft bits for the deinterleaver, 21 words of 128 bits a
symbol (clk_dsp, 1.1 GHz). A register ring (clk_ring, 100 MHz) sets it up.
The block is hardened flat in ASAP7 as `aisle_demod`, with 11 SRAM macros
and five regional clock gates on the clk_dsp trunk.

![placed layout](runs/layout.png)

## Status

Not signed off. The design is at its first placement; clock tree, routing
and sign-off are open.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, SS 0.63 V 100 C | >= 0 | see runs/ | |
| tracking cycles a stream-symbol (bench) | <= 996 | | |
| scan cycles a burst (bench) | <= 2,560 | | |
| starting utilization | 56% | | |
| placed cells | about 50,000 | | |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, unit rules, design review |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact Python model; writes `tests/cases/` |
| `tb/` | self-checking top-level testbench |
| `sim/` | simulation models of the SRAM macros |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow on Yosys and OpenROAD, stage by stage |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks and helpers |
| `runs/` | run table, records and the layout picture |

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout with
its Python module, Python 3 with numpy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` (read in place, never copied).

## Test command

    make ci

This runs the sign-off command's lock, design, bench and mutant checks, the
flow from synthesis through placement, the early sign-off on the placed
database, and the floorplan check. `.ci/run` calls it. Build output goes to
`build/`, which may be a link to a cache folder.
