# Aisle-DEMOD

Aisle-DEMOD is the OFDM demodulator of an all-digital AM IBOC receiver,
time-shared over up to 128 station streams. The channelizer hands it one
symbol of one stream at a time on a 32-bit sample link (clk_fe,
368.64 MHz), and it returns 8-bit soft bits for the deinterleaver, 21 words
of 128 bits a symbol (clk_dsp, 1.1 GHz). A register ring (clk_ring,
100 MHz) sets it up. The block is hardened flat in ASAP7 as `aisle_demod`,
with 11 SRAM macros and five regional clock gates on the clk_dsp trunk.

![placed layout, flops coloured by unit](runs/layout.png)

*Final database of the fourth route (`runs/route4.rst`, commit 36a6009),
fill not drawn: FRONT blue, FFT red, TRACK green, CHEST orange, DEMAP
purple, packer magenta, other cells grey, macros dark blue.*

## Status

**Not signed off.** The fourth route (commit 36a6009) went from synthesis
to GDS, and the sign-off command ran every check on it: `SIGNOFF FAIL`,
with 22 checks passed, rtl, drc, slack, clocks and electrical failed and
routing open (`runs/route4.rst`). Every miss stands in `signoff/pending`
with its figure. Since that run, synthesis keeps the RTL's flops so that
the rtl check passes (run logic3, on the floorplan), the clock stage has
been rebuilt (`runs/cts2.rst`), ports get buffers at placement, the
trunk keeps the minimum width at double spacing, and the grid's via
stacks no longer break the deck on the floorplan (`runs/grid_drc.rst`).
Run6 took the new clock stage through detailed routing, which ended with
18 markers instead of 215, all on the double-width trunk wires that the
later trunk rule removes. No sign-off run has been made since route4, and
the design review lists the faults still open in the clock stage (Review
of the rebuilt clock stage).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup WNS, SS 0.63 V 100 C, 5% derate | 0 | func -2.9 ps (4 endpoints, TNS -7.4 ps); shift met | sign-off, route4, 36a6009 |
| hold WNS, SS / TT / FF | 0 | -19.3 / -11.5 / -12.4 ps in both modes, all from `scan_in` ports | sign-off, route4, 36a6009 |
| clk_dsp insertion, slow / fast | at most 350 ps | 601.7 / 380.5 ps; 522.8 / 359.9 ps with the new tree (placement parasitics) | own clock report, route4 / run6 (660c782) |
| clk_dsp skew over flops and macro pins, slow / fast | at most 80 ps | 210.6 / 129.9 ps; 139.8 / 107.4 ps with the new tree | own clock report, route4 / run6 |
| clk_fe and clk_ring insertion, skew (slow) | 350 ps, 80 ps | 222.6, 34.5 ps and 91.7, 5.5 ps | own clock report, route4 |
| clk_dsp port skew at SS | 45.5 ps | 121.2 ps (packer port registers early) | sign-off, route4 |
| clk_dsp flops behind the five regional gates | at least 85% | 94.1% (0.5% clocked every cycle) | own clock report, route4 |
| idle standard-cell power against the workload's | at most 15% | 5.6% (1.45 mW against 25.74 mW) | own idle-power script, route4 |
| SLVT share of placed cells | at most 32% | 0.49% | own script, route4 |
| static IR drop | 3% | passes (sign-off; macro power from the stated figures, an estimate) | sign-off, route4 |
| DRC | clean | 6,665 markers in a fifth of the die: V6 cut spacing in the grid stacks, M6 pads in the macro stacks, trunk wire widths; the grid's markers are gone on the floorplan of bf67ddb | sign-off, route4; grid_drc |
| LVS | clean | passes | sign-off, route4 |
| routing markers | 0 | 215, all on the clk_dsp trunk; 18 with the new clock stage | sign-off and router, route4; router, run6 (660c782) |
| RTL against netlist | proved | fails on route4's netlist; passes on the floorplan netlist of c8de48f | sign-off, route4 and logic3 |
| tracking, clk_dsp cycles a stream-symbol (bench) | at most 996 | 804 | sign-off goals, route4 |
| scan, clk_dsp cycles a burst (bench) | at most 2,560 | 2,336 | sign-off goals, route4 |
| RTL line and branch coverage | at least 90% each | passes (100% and 100% in function1, ten points excluded with reasons) | sign-off, route4 |
| mutants caught | 26 of 30, 14 of 20 | passes | sign-off, route4 |
| scan shift through 16 chains, final netlist | no mismatch | 19,283 flops, no mismatch | own script, route4 |
| starting utilization | 56% | 55.95% | own utilization script, route4 |
| placed cells | about 50,000 (plan) | 96,365 placed, 116,514 final; 112,510 at global route with the new tree | route4, run6 |
| core and die | fixed at RTL freeze | core 266.33 x 221.94 um, die 270.65 x 226.26 um | every run since 6f790b8 |

Figures that rest on the typical-only SRAM views (SRAM paths, power, IR
drop) are estimates. The flow ran to GDS without its ECO stage, which has
not run yet, so the final database was finished from the detailed route
(`FINISH_FROM=5_route`). `make signoff`, which includes the ECO stage,
has not been run end to end.

The size is twice the plan's estimate. The FFT's nine 17-bit products,
the demapper's twelve multiplier-equivalents at one subcarrier a cycle and
CHEST's 4,096 flops of staging and average buffer account for most of it
(`runs/place1.rst`). Only `FFT_BUTTERFLIES` = 2 is implemented.

The clock tree is the main open design problem. The trunk, the five gates,
the matched free taps and the padding are scripted, and the branch means
agree within 10 ps, but the subtrees below the gates are five to eight
buffers deep and every branch is padded to the slowest, so clk_dsp's
insertion stays near 520 ps at the slow corner even with the new clock
stage (`runs/cts2.rst`). Reaching 350 ps needs about 170 ps off the
slowest subtrees (CHEST and DEMAP), for example a scripted tree below
their large local gates. The trunk nets carry their wide rule but route
on M4 to M7 like the rest of the clock, not on M6 and M7 alone.

Known deviations and weaknesses: `ring_in_valid` also feeds logic ahead
of its input flop (interface document, Ports); six mutants survive
(`tb/README.rst`); one coverage exclusion in `chest_update` rests on a
search script that is not kept; the regional gates now sit at the middle
of their loads' box rather than at the centroid; the detailed route needs
about 45 GB at 10 threads, so a 48 GB machine needs swap and should run
nothing else beside it; the own SRAM hold report read -1.3 ps at
`u_fft_bank0` where sign-off found no SRAM pin among its hold misses.

### RTL freeze

The RTL is frozen as it stands at commit ffb6b58; no RTL file has
changed since 98121c6. The runs so far call for no RTL change: the open problems are
in the clock tree, the power grid and routing. Later RTL changes need a
reason from a report, a review finding or a failing test. At 56% starting
utilization the frozen netlist gives a core of 266.33 x 221.94 um
(59,109 um2) and a die of 270.65 x 226.26 um (61,237 um2), with the
2.16 um margin. The floorplan script keeps this outline fixed. The
synthesis of c8de48f keeps 113 more flops, which gives 56.1% on it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, unit rules, design review |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact Python model; writes `tests/cases/` |
| `tests/cases/` | stimulus and expected output from the model |
| `tests/unit/` | unit testbenches with their own small checks |
| `tb/` | self-checking top-level testbench |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow on Yosys and OpenROAD, stage by stage |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks and small tools |
| `runs/` | run table, records and the layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
Yosys with `read_slang`; OpenROAD with OpenSTA; Verilator; Icarus Verilog;
KLayout with its Python module; Python 3 with numpy; GNU make; and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, read in place
and never copied.

## Test command

    make ci

This runs the sign-off command's lock, design, bench, coverage and mutant checks
beside the flow from synthesis through placement, then the early sign-off
on the placed database and the floorplan check, and ends with a line
`ci: N passed, N failed`. It took 15 min 27 s from a fresh clone of
31b6107 on 15 cores, and 24 min 12 s for 5f2e547 with a detailed route
sharing the machine (`runs/ci.rst`). `.ci/run` calls it. Build output goes to
`build/`, which may be a link to a cache folder. `make cases` regenerates
the test cases from the model. The flow stages run one by one as
`make place`, `cts`, `route`, `eco`, `finish`, `gds` and `views`, and
`make signoff` rebuilds everything to GDS and runs the sign-off command
and the own checks (`scan-shift`, `four-state`, `idle-power`,
`slvt-share`, `utilization`, `clock-report`, `check-floorplan`).
