# Aisle-DEMOD

Aisle-DEMOD is the OFDM demodulator of an all-digital AM IBOC receiver,
time-shared over up to 128 station streams. The channelizer hands it one
symbol of one stream at a time on a 32-bit sample link (clk_fe,
368.64 MHz), and it returns 8-bit soft bits for the deinterleaver, 21 words
of 128 bits a symbol (clk_dsp, 1.1 GHz). A register ring (clk_ring,
100 MHz) sets it up. The block is hardened flat in ASAP7 as `aisle_demod`,
with 11 SRAM macros and five regional clock gates on the clk_dsp trunk.

![placed layout, flops coloured by unit](runs/layout.png)

*Third route's global-route database (`runs/route3.rst`, commit
b4bc4c7), tree and repair buffers included: FRONT blue, FFT red, TRACK
green, CHEST orange, DEMAP purple, packer magenta, other cells grey,
macros dark blue.*

## Status

**Not signed off.** The flow runs from synthesis through the scripted
clock tree and global route, but no detailed route has converged yet, so
there is no GDS and no whole sign-off run. The second route stopped with
about 22,000 M3 shorts at the power grid's via stacks (`runs/route2.rst`).
With the stacks two cuts wide, the third route's detailed pass fell from
22,801 markers to 180 in nine passes but slowed to one pass every five to
seven minutes on two cores, and it was stopped to land (`runs/route3.rst`).
The sign-off command's checks that need no routed layout were run on the
third route's global-route database (`runs/logic1.rst`), and every known
miss stands in `signoff/pending` with its figure. The RTL is frozen
(below).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup WNS, SS 0.63 V 100 C, 5% derate, func | 0 at sign-off | -1.4 ps, TNS -3.0 ps after global-route repair (global-route parasitics); -101.6 ps before | route3, b4bc4c7 |
| hold WNS, FF, func | 0 at sign-off | -5.1 ps after global-route repair; -79.8 ps before | route3, b4bc4c7 |
| clk_dsp insertion, slow and fast corner | at most 350 ps | 588.6 ps and 401.9 ps (placement parasitics) | route3's tree, b4bc4c7 |
| clk_dsp skew over flops and macro clock pins | at most 80 ps | 207.7 ps and 153.2 ps | route3's tree, b4bc4c7 |
| clk_fe insertion and skew, slow corner | 350 ps, 80 ps | 236.5 ps, 47.8 ps | route3's tree, b4bc4c7 |
| clk_ring insertion and skew, slow corner | 350 ps, 80 ps | 99.4 ps, 3.1 ps | route3's tree, b4bc4c7 |
| clk_dsp flops behind the five regional gates | at least 85% | 94.1% (0.5% clocked every cycle) | route3's tree, own clock report |
| tracking, clk_dsp cycles a stream-symbol (bench) | at most 996 | 804 | function1, d892723 |
| scan, clk_dsp cycles a burst (bench) | at most 2,560 | 2,336 | function1, d892723 |
| RTL line and branch coverage | at least 90% each | 100% and 100%, ten points excluded with reasons | function1, d892723 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | function1, d892723 |
| starting utilization | 56% | 55.95% | own utilization script, 2_floorplan |
| placed cells | about 50,000 (plan) | 96,409 placed, 116,075 after tree and repair | route3, b4bc4c7 |
| core and die | 1.2:1, fixed at RTL freeze | core 266.33 x 221.94 um, die 270.65 x 226.26 um | floorplan of 6f790b8 |
| global-route overflow | 0 | 0 | route3, b4bc4c7 |
| idle standard-cell power against full load | at most 15% | 2.7% (estimate: no clock tree, placement parasitics) | `runs/idle_power.rst`, place3 |
| SLVT share | at most 32% of placed cells | 0.5% | route3, b4bc4c7 |
| detailed-route markers | 0 | 180 when stopped in the ninth pass | route3, b4bc4c7 |
| static IR drop, DRC, LVS, shift-mode timing | 3%, clean, clean, 0 | not run: no routed database | |

The size is twice the plan's estimate. The FFT's nine 17-bit products,
the demapper's twelve multiplier-equivalents at one subcarrier a cycle and
CHEST's 4,096 flops of staging and average buffer account for most of it
(`runs/place1.rst`). Only `FFT_BUTTERFLIES` = 2 is implemented.

The clock tree is the main open design problem (`runs/cts.rst`). The
trunk, the five gates at their centroids, the matched free taps and the
padding are scripted, and the padding brings the seven branches' mean
leaf latencies within 5 ps of each other. But the subtrees below the
gates are five or six buffers deep, each local clock gate adds a gate and
a subtree, and padding every branch to the slowest puts clk_dsp's
insertion near 640 ps, with up to 160 ps of skew left inside a branch.
Two of the thirteen SRAM clock pins arrive after their region's flops
instead of 20 to 30 ps before. The trunk nets carry a double-width rule
but route on M4 to M7 like the rest of the clock, not on M6 and M7 alone.

No whole sign-off run exists. The sign-off command's function checks pass
(run function1: lock, design, bench, coverage, mutants), its crossings
check passes on the clock tree database (cross2), and on the third
route's global-route database placement, structure, equivalence and gate
simulation pass while rtl, macros and grid fail (logic1). The rtl check
failed because synthesis renamed memory flops, merged the RTL's duplicate
flops and kept old FSM state registers. With the synthesis script changed,
the rtl check passes on the floorplan database (logic3), and the later
stages have not been rebuilt on that netlist yet. The FFT banks' VDD is an island because
their short M8 stripes meet no M9 VDD strap; two grid changes that would
reach it stopped pdngen with unrepairable channels, so that fix is still
open. Known deviations: `ring_in_valid` also feeds logic
ahead of its input flop (interface document, Ports); six mutants survive
(`tb/README.rst`); one coverage exclusion in `chest_update` rests on a
search script that is not kept; the detailed route needs about 48 GB at
12 threads, so a 48 GB machine needs swap or fewer threads.

### RTL freeze

The RTL is frozen as it stands at commit ffb6b58; no RTL file has
changed since 98121c6. The runs so far call for no RTL change: the open problems are
in the clock tree, the power grid and routing. Later RTL changes need a
reason from a report, a review finding or a failing test. At 56% starting
utilization the frozen netlist gives a core of 266.33 x 221.94 um
(59,109 um2) and a die of 270.65 x 226.26 um (61,237 um2), with the
2.16 um margin.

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
31b6107 on 15 cores (`runs/ci.rst`). `.ci/run` calls it. Build output goes to
`build/`, which may be a link to a cache folder. `make cases` regenerates
the test cases from the model. The flow stages run one by one as
`make place`, `cts`, `route`, `eco`, `finish`, `gds` and `views`, and
`make signoff` rebuilds everything to GDS and runs the sign-off command
and the own checks (`scan-shift`, `four-state`, `idle-power`,
`slvt-share`, `utilization`, `clock-report`, `check-floorplan`).
