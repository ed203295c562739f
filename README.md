# Aisle-DEMOD

Aisle-DEMOD is the OFDM demodulator of an all-digital AM IBOC receiver,
time-shared over up to 128 station streams. The channelizer hands it one
symbol of one stream at a time on a 32-bit sample link (clk_fe,
368.64 MHz), and it returns 8-bit soft bits for the deinterleaver, 21 words
of 128 bits a symbol (clk_dsp, 1.1 GHz). A register ring (clk_ring,
100 MHz) sets it up. The block is hardened flat in ASAP7 as `aisle_demod`,
with 11 SRAM macros and five regional clock gates on the clk_dsp trunk.

![routed layout, flops coloured by unit](runs/layout.png)

*Final database of the seventh route (`runs/route7.rst`, run12, flow of
fedad4a), fill not drawn: FRONT blue, FFT red,
TRACK green, CHEST orange, DEMAP purple, packer magenta, other cells
grey, macros dark blue.*

## Status

**SIGNOFF PASS on run12's database, with the own clock report failing.**
The seventh route (run12) went from an empty build folder on a new
machine through `make route THREADS=10` and `make signoff THREADS=10
SIGNOFF_ARGS=--record` with the scripts of fedad4a, and nothing ran by
hand (`runs/route7.rst`). Its placement and clock stage give run11's
figures exactly. Its sign-off run reads `SIGNOFF PASS aisle_demod: 27 passed` (lock,
frozen, antenna, rebuilt, levels, faults and record not applicable; the
lock check passes when run from the repository). In that run:

* slack passes in both modes at every corner: setup +6.6 ps at SS in
  func, hold +1.3 ps at FF, with no threshold swap needed;
* the route stage now repairs hold to 15 ps at global route, so the ECO
  stage found 23 endpoints under its 7 ps margin where run11's found
  331, placed 24 hold buffers (333), rerouted 98 nets (709), and its
  route ended with 0 markers in the router's own report (run11 stalled at
  167); the ECO route stage of run11's flow is gone;
* the own clock report, which the command does not make, still fails:
  clk_dsp insertion 543.5 ps and skew 152.8 ps at the slow corner, skew
  98.9 ps at the fast (limits 350 and 80), so `make signoff` exits 1.

Routing, the drc deck (129 of 644 windows; with four more draws, 355
distinct windows clean), lvs, rtl, crossings, gatesim, power, IR drop and the mutant sets
pass. Every miss still open stands in `signoff/pending` with its figure.

The clock tree is the open design problem. A study on run12's placement
(`runs/cts4.rst`) split the insertion delay by stage kind and took the
global-route estimate from 557.5 ps and 137.1 ps to 464.8 ps and 81.1 ps
at the slow corner (branch `tree5`, not in the flow). The change to the
plan that the rest needs (SLVT clock cells, local gating one level deep,
a new budget) was reviewed, and its eight findings stand open in the
design review (Review of the one-level gating and SLVT clock plan).
Three earlier versions are recorded in `runs/cts.rst`, `runs/cts2.rst`
and `runs/cts3.rst`.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup WNS, SS 0.63 V 100 C, 5% derate | 0 | +6.6 ps in func, +6.46 ns in shift; TT +155.0, FF +213.2 ps | sign-off timing, route7 (run12) |
| hold WNS, SS / TT / FF | 0 | +6.8 / +3.7 / +1.3 ps in both modes | sign-off timing, route7 (run12) |
| data slew at SS | 320 ps | 282.2 ps worst | sign-off timing, route7 (run12) |
| clk_dsp insertion, slow / fast | at most 350 ps | 543.5 / 343.1 ps routed; 464.8 / 307.7 ps for the study tree on a global-route estimate, not in the flow | own clock report, route7 (run12) / cts4 |
| clk_dsp skew over flops and macro pins, slow / fast | at most 80 ps | 152.8 / 98.9 ps routed; 81.1 / 73.4 ps for the study tree | own clock report, route7 (run12) / cts4 |
| clk_fe and clk_ring insertion, skew (slow) | 350 ps, 80 ps | 217.9, 31.7 ps and 85.7, 3.7 ps | own clock report, route7 (run12) |
| clk_dsp port skew at SS | 45.5 ps | passes in route7 (run12), figure not printed; 14.7 ps in route6 (run11) | sign-off, route7 (run12) |
| clock slew at TT | 60 ps | passes in route7 (run12), figure not printed; 55.1 ps in route6 (run11) | sign-off, route7 (run12) |
| clk_dsp flops behind the five regional gates | at least 85% | 94.1% (0.5% clocked every cycle) | own clock report, route7 (run12) |
| idle standard-cell power against the workload's | at most 15% | 6.5% (1.512 mW against 23.170 mW) | own idle-power script, route7 (run12) |
| SLVT share of placed cells | at most 32% | 0.72% (842 of 116,475) | own script, route7 (run12) |
| static IR drop, VDD / VSS | 3% | 1.64 / 1.28% (macro power from the stated figures, an estimate) | sign-off, route7 (run12) |
| DRC | clean | clean in the 129 of 644 windows that the deck ran, and in 355 distinct windows over five draws (seeds 2 to 5, `scripts/drc_windows.py`) | sign-off, route7 (run12) |
| LVS | clean | passes | sign-off, route7 (run12) |
| routing markers | 0 | sign-off's routing check: 0 rule violations, shorts or opens; the router's own report of the ECO's route: 0 markers | sign-off and router, route7 (run12) |
| RTL against netlist | proved | passes | sign-off, route7 (run12) |
| gate-level bench, final netlist | passes | passes from every start | sign-off, route7 (run12) |
| tracking, clk_dsp cycles a stream-symbol (bench) | at most 996 | 804 | sign-off goals, route7 (run12) |
| scan, clk_dsp cycles a burst (bench) | at most 2,560 | 2,336 | sign-off goals, route7 (run12) |
| RTL line and branch coverage | at least 90% each | 100% and 100% (ten points excluded with reasons) | sign-off, route7 (run12) |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off, route7 (run12) |
| scan shift through 16 chains, final netlist | no mismatch | 19,396 flops, no mismatch | own script, route7 (run12) |
| power, workload at TT | none | 76.8 mW (estimate) | sign-off, route7 (run12) |
| starting utilization | 56% | 56.12%; 60.60% final | own utilization script, route7 (run12) |
| placed cells | about 50,000 (plan) | 97,115 placed, 116,475 final | route7 (run12) |
| core and die | fixed at RTL freeze | core 266.33 x 221.94 um, die 270.65 x 226.26 um | every run since 6f790b8 |

Every stage of run12 ran by `make` with the scripts of fedad4a. The
earlier sign-off run (run11, `runs/route6.rst`) needed a swap stage,
views, sign-off and own checks by hand; those figures are replaced here.

Figures that rest on the typical-only SRAM views (SRAM paths, power, IR
drop) are estimates.

The size is twice the plan's estimate. The FFT's nine 17-bit products,
the demapper's twelve multiplier-equivalents at one subcarrier a cycle and
CHEST's 4,096 flops of staging and average buffer account for most of it
(`runs/place1.rst`). Only `FFT_BUTTERFLIES` = 2 is implemented.

The clock tree is the main open design problem. On run12's routed
extraction clk_dsp's insertion is 543.5 ps at the slow corner and
343.1 ps at the fast, and DEMAP and CHEST spread 90 and 89 ps inside
their regions; CHEST's subtree takes 302 ps below its gate. The study of
`runs/cts4.rst` traced this to branch padding matched on the platform's
clock wire RC (about three times that of M5), large local gates hung
deep in the builder's tree, and builder levels that alone exceed the
subtree budget with LVT cells. The trunk nets carry their spacing rule
but route on M4 to M7 like the rest of the clock, not on M6 and M7 alone.

The port register trim of the clock stage works on placement parasitics
with the platform's clock wire RC, so the ECO stage still moves about
nine CHEST chain ends onto earlier clock nets on the routed extraction.
In run12 that cost 98 rerouted nets and a clean route; in run11, with
333 hold buffers beside it, the route stalled at 167 markers.

Known deviations and weaknesses: `ring_in_valid` also feeds logic ahead
of its input flop (interface document, Ports); three mutants survive in
the whole set and three in the control set (`tb/README.rst`); one
coverage exclusion in `chest_update` rests on a search script that is not
kept; the regional gates sit at the middle of their loads' box rather
than at the centroid; the detailed route and the ECO stage each need
about 45 GB, so a 48 GB machine needs swap and should run nothing heavy
beside them; run9's final netlist failed the gate-level bench from one
random start, probably from the bench's reset edge for `sb_valid`, and
run10's, run11's and run12's pass, so that weakness is not settled; the
router's report of run11's ECO route listed 167 markers that sign-off's
routing check and the drc deck's 129 windows did not show, and that
difference was not explained (run12's ECO route ends at 0, so it does
not arise there); the drc deck has run on 355 of the 644 windows
over five draws, and the rest of the die is unchecked by it.

### RTL freeze

The RTL is frozen as it stands at commit ffb6b58; no RTL file has
changed since 98121c6. The runs so far call for no RTL change: the open problems are
in the clock tree and the flow's repair steps, and the gate-level failure
from one random start is not confirmed yet. Later RTL changes need a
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
31b6107 on 15 cores, and 19 min 53 s for a0cddf7 beside a sign-off run
(`runs/ci.rst`). `.ci/run` calls it. Build output goes to
`build/`, which may be a link to a cache folder. `make cases` regenerates
the test cases from the model. The flow stages run one by one as
`make place`, `cts`, `route`, `eco`, `finish`, `gds` and `views`, and
`make signoff` rebuilds everything to GDS and runs the sign-off command
and the own checks (`scan-shift`, `four-state`, `idle-power`,
`slvt-share`, `utilization`, `clock-report`, `check-floorplan`).
