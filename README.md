# Aisle-DEMOD

Aisle-DEMOD is the OFDM demodulator of an all-digital AM IBOC receiver,
time-shared over up to 128 station streams. The channelizer hands it one
symbol of one stream at a time on a 32-bit sample link (clk_fe,
368.64 MHz), and it returns 8-bit soft bits for the deinterleaver, 21 words
of 128 bits a symbol (clk_dsp, 1.1 GHz). A register ring (clk_ring,
100 MHz) sets it up. The block is hardened flat in ASAP7 as `aisle_demod`,
with 11 SRAM macros and five regional clock gates on the clk_dsp trunk.

![routed layout, flops coloured by unit](runs/layout.png)

*Final database of the sixth route (`runs/route6.rst`, run11, flow of
9ebb5de up to the ECO's own route), fill not drawn: FRONT blue, FFT red,
TRACK green, CHEST orange, DEMAP purple, packer magenta, other cells
grey, macros dark blue.*

## Status

**SIGNOFF PASS on run11's database, with the own clock report failing.**
The sixth route (run11) went from an empty build folder through `make`
to the ECO stage and finish; the finish swap stage, the views, the
sign-off command and the own checks then ran by hand with the commands
of `make signoff` (`runs/route6.rst`). The third whole sign-off run on
the result reads `SIGNOFF PASS aisle_demod: 27 passed` (lock, frozen,
antenna, rebuilt, levels, faults and record not applicable; the lock
check passes when run from the repository). The second run, on the same
database, failed only on a pending row for clocks that the run's
worktree still held; the first, before the swap, also missed setup by
0.05 ps on one endpoint. In the third run:

* slack passes: setup +3.4 ps at SS in func after one threshold swap
  (-0.05 ps before it), hold +0.08 ps at FF;
* clk_dsp port skew is 14.7 ps (limit 45.5, was 77.8) and clock slew
  55.1 ps at TT (limit 60, was 171.9): the clock tree step now gives the
  free taps' registers a tree, and the clock and ECO stages trim the 168
  port registers to their mean;
* the own clock report, which the command does not make, still fails:
  clk_dsp insertion 542.7 ps and skew 153.6 ps at the slow corner, skew
  98.9 ps at the fast (limits 350 and 80), so `make signoff` exits 1.

Routing, the drc deck (129 of 644 windows), lvs, rtl, crossings, gatesim,
power, IR drop and the mutant sets pass. The router's own report listed
167 markers when the ECO's route ended, which sign-off's routing check
does not show; that difference was not settled, so the layout is not
taken as clean. Since then the flow repairs hold to 15 ps at global
route (5 before), so that the ECO has fewer hold buffers to place in the
routed design, and the ECO route stage, which stalled after two passes
at 98 markers, is gone: the finish stage reads the ECO's database, as
run11's finish did. Every miss still open stands in `signoff/pending`
with its figure.

Two versions of a next clock stage are recorded in `runs/cts3.rst`, with
the review of the first in the design review (Review of the clock stage
with SLVT clock cells). Neither is in the flow.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup WNS, SS 0.63 V 100 C, 5% derate | 0 | +3.4 ps in func (-0.05 ps before the swap stage), +6.46 ns in shift; TT +143.4, FF +213.3 ps | sign-off timing, route6 (run11, second run) |
| hold WNS, SS / TT / FF | 0 | +5.5 / +2.8 / +0.08 ps in both modes | sign-off timing, route6 (run11) |
| data slew at SS | 320 ps | 281.8 ps worst | sign-off timing, route6 (run11) |
| clk_dsp insertion, slow / fast | at most 350 ps | 542.7 / 342.2 ps routed; 427.3 / 336.3 ps with the first version of the next clock stage (placement parasitics, not in the flow) | own clock report, route6 (run11) / cts3 |
| clk_dsp skew over flops and macro pins, slow / fast | at most 80 ps | 153.6 / 98.9 ps routed; 99.3 / 93.5 ps with that version | own clock report, route6 (run11) / cts3 |
| clk_fe and clk_ring insertion, skew (slow) | 350 ps, 80 ps | 215.4, 31.9 ps and 85.6, 3.7 ps | own clock report, route6 (run11) |
| clk_dsp port skew at SS | 45.5 ps | 14.7 ps, none of 168 port registers over; route5 had 77.8 ps | sign-off, route6 (run11) |
| clock slew at TT | 60 ps | 55.1 ps, no pin over; route5 had 171.9 ps | sign-off, route6 (run11) |
| clk_dsp flops behind the five regional gates | at least 85% | 94.1% (0.5% clocked every cycle) | own clock report, route6 (run11) |
| idle standard-cell power against the workload's | at most 15% | 6.5% (1.51 mW against 23.14 mW) | own idle-power script, route6 (run11) |
| SLVT share of placed cells | at most 32% | 0.74% | own script, route6 (run11) |
| static IR drop, VDD / VSS | 3% | 1.64 / 1.28% (macro power from the stated figures, an estimate) | sign-off, route6 (run11) |
| DRC | clean | clean in the 129 of 644 windows that the deck ran | sign-off, route6 (run11) |
| LVS | clean | passes | sign-off, route6 (run11) |
| routing markers | 0 | sign-off's routing check: 0 rule violations, shorts or opens; the router's own report of the ECO's route: 167 markers, not looked into | sign-off and router, route6 (run11) |
| RTL against netlist | proved | passes | sign-off, route6 (run11) |
| gate-level bench, final netlist | passes | passes from every start | sign-off, route6 (run11) |
| tracking, clk_dsp cycles a stream-symbol (bench) | at most 996 | 804 | sign-off goals, route6 (run11) |
| scan, clk_dsp cycles a burst (bench) | at most 2,560 | 2,336 | sign-off goals, route6 (run11) |
| RTL line and branch coverage | at least 90% each | 100% and 100% (2,419 lines, 1,056 branches, ten points excluded with reasons) | sign-off, route6 (run11) |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | sign-off, route6 (run11) |
| scan shift through 16 chains, final netlist | no mismatch | 19,396 flops, no mismatch | own script, route6 (run11) |
| power, workload at TT | none | 76.8 mW (estimate) | sign-off, route6 (run11) |
| starting utilization | 56% | 56.12%; 60.30% final | own utilization script, route6 (run11) |
| placed cells | about 50,000 (plan) | 97,115 placed, 114,053 final | route6 (run11) |
| core and die | fixed at RTL freeze | core 266.33 x 221.94 um, die 270.65 x 226.26 um | every run since 6f790b8 |

Run11's stages from synthesis to the finish stage ran by `make` with the
scripts of 9ebb5de (their inputs are the same there); its ECO stage ran
through on the third attempt, and its swap stage (e965ed0), views,
sign-off and own checks ran by hand with the commands of `make signoff`.

Figures that rest on the typical-only SRAM views (SRAM paths, power, IR
drop) are estimates.

The size is twice the plan's estimate. The FFT's nine 17-bit products,
the demapper's twelve multiplier-equivalents at one subcarrier a cycle and
CHEST's 4,096 flops of staging and average buffer account for most of it
(`runs/place1.rst`). Only `FFT_BUTTERFLIES` = 2 is implemented.

The clock tree is the main open design problem. On run11's routed
extraction clk_dsp's insertion is 542.7 ps at the slow corner and
342.2 ps at the fast, and DEMAP and CHEST spread 90 and 89 ps inside
their regions; CHEST's subtree takes 302 ps below its gate. A first
version of the next clock stage (`runs/cts3.rst`) put every clock cell
in SLVT, dropped the taps and relays and padded behind each gate, and
reached 427.3 ps and 99.3 ps at the slow corner on placement parasitics,
about 70 ps of it from the SLVT cells. Its review found hold between
branches, slew on long arms and the SLVT leaves unsettled, and the
version that settles them reads 540.7 ps and 145.9 ps, worse than the
tree in the flow, so neither is in the flow. The trunk nets carry
their spacing rule but route on M4 to M7 like the rest of the clock, not
on M6 and M7 alone.

The port register trim of the clock stage works on placement parasitics
with the platform's clock wire RC, which put CHEST's chain ends within
12 ps of the port registers' mean; routed, they came 16 to 42 ps late,
and the ECO stage moved nine of them onto upper CHEST clock nets. Those
long nets then lost their wires, and the ECO's route stalled at 167
markers in the centre band (`runs/route6.rst`). Trimming at the clock
stage against a routed-like clock RC would leave the ECO less to move.

Known deviations and weaknesses: `ring_in_valid` also feeds logic ahead
of its input flop (interface document, Ports); three mutants survive in
the whole set and three in the control set (`tb/README.rst`); one
coverage exclusion in `chest_update` rests on a search script that is not
kept; the regional gates sit at the middle of their loads' box rather
than at the centroid; the detailed route and the ECO stage each need
about 45 GB, so a 48 GB machine needs swap and should run nothing heavy
beside them; run9's final netlist failed the gate-level bench from one
random start, probably from the bench's reset edge for `sb_valid`, and
run10's and run11's pass, so that weakness is not settled; the router's
report of run11's ECO route lists 167 markers that sign-off's routing
check and the drc deck's 129 windows do not show, and that difference is
not explained.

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
