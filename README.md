# Aisle-DEMOD

Aisle-DEMOD is the OFDM demodulator of an all-digital AM IBOC receiver,
time-shared over up to 128 station streams. The channelizer hands it one
symbol of one stream at a time on a 32-bit sample link (clk_fe,
368.64 MHz), and it returns 8-bit soft bits for the deinterleaver, 21 words
of 128 bits a symbol (clk_dsp). A register ring (clk_ring, 100 MHz) sets
it up. The block is hardened flat in ASAP7 as `aisle_demod`, with 11 SRAM
macros and five regional clock gates on the clk_dsp trunk, at clk_dsp
1.1 GHz (909 ps).

![routed layout, flops coloured by unit](runs/layout.png)

*Final database of run28, release 1.2.1 (`runs/defect1.rst`, layout of
b89f17e with f378b5b's route repair), fill not drawn: FRONT blue, FFT red, TRACK green, CHEST orange,
DEMAP purple, packer magenta, other cells grey, macros dark blue.*

## Release 1.2.1

Release 1.2.1 mends six faults of release 1.2 at the ports, each at its
cause, with a test in the project's bench that fails on 1.2's RTL and
passes now (`runs/defect1.rst`):

| fault | mend | test |
|---|---|---|
| a ring request in the first cycle after `rst_ring_n` is released was lost | the ring node frames and forwards through its reset | `reset_ring` |
| a burst of a stream in mode 0 or 3 shifted the next burst's symbol | only STREAM words feed the rotator | `malformed` (`discard` case) |
| `rst_fe_n` kept a burst whose last word was taken on its first or second edge | the FIFO publishes its write pointer a cycle late, and only outside reset | `reset_fe` (`reset_cut` case) |
| a clean stream could end in a false frequency lock | acquisition ends with a timing pass and a phase pass that takes the first phase error into `theta` alone | `scan` (`acquire` case) |
| acquisition found no symbol timing, and a far cut could end synchronized 32 samples off | the timing pass sets `t` from the reference slope, the step between the two sides of the band tells the timing from its 32-sample alias in every tracking pass, and the host moves a far cut | `sync` (`timing` case), `busy` (`search` case), `reset_dsp` (`alias` case) |
| `sb_valid` was still 1 at the fourth clk_dsp edge of a reset | cleared from the reset synchronizer's output | every run, `reset_dsp` |

The loop-state word gains `acq` (bits 46:45) and `strike` (bit 44). The
specification states the rules, the host's procedure for a far cut and
the model's figures (Acquisition, Timing pass, Loop filter); the reviews
of the change are in the design review's rows R121-1 to R121-16.

**Release 1.2.1 is signed off, and every own check passes.** Run28
built the layout with `make views THREADS=12 ROUTE_THREADS=8` in a clean
clone of b89f17e, whose synthesis turns 74 registers that SAT proves
constant or equal to another into constants or one register, so that the
netlist starts at 56.30% of the fixed core (run27: 56.57%). Its ECO route
left 81 markers, and the clone was pulled to f378b5b, whose route repair
stage routes the nets in them again; `make` redid only that stage,
finish, GDS and views. From this checkout at 8444769, with `build/`
linked to run28's build and the locked files beside it, `signoff run
signoff/aisle_demod.toml --record -j 8` read `SIGNOFF PASS aisle_demod: 28 passed`, and
`--release -j 7` from a second clone of 8444769, run at the same time
against run27's recorded figures, read `SIGNOFF PASS aisle_demod: 29 passed` (lock 2 of 2, record 21 of 21). The own checks
(`make signoff`'s list) all pass. The release commit is 8444769, the
checkout that was signed off: its layout inputs are run28's (b89f17e, and
f378b5b for the route repair), and later commits change records and
documents only. The route repair stage peaks 0.14 GB above the detailed
route, so the memory target written for the ECO's route is missed by the
flow as a whole (`signoff/pending`).

| target | limit | release 1.2 (run22) | release 1.2.1 (run28, 8444769) | measured by |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS | PASS (28 passed; `--release`: SIGNOFF PASS (29 passed)) | sign-off |
| setup WNS func, SS / TT / FF | 0 | +4.0 / +137.9 / +195.6 ps | +16.5 / +126.5 / +173.7 ps | sign-off |
| setup WNS shift, SS | 0 | +6,516.8 ps | +6,441.0 ps | sign-off |
| hold WNS, both modes, SS / TT / FF | 0 | +26.8 / +15.7 / +6.7 ps | +29.3 / +18.0 / +7.2 ps | sign-off |
| clk_dsp insertion / skew, SS; FF | 350 / 80 ps | 328.7 / 62.8; 232.4 / 51.4 ps | 329.6 / 61.7; 227.3 / 49.6 ps | own clock report |
| clk_fe, clk_ring insertion / skew, SS | 350 / 80 ps | 226.1 / 31.6, 87.2 / 5.7 ps | 225.0 / 33.5, 85.9 / 4.1 ps | own clock report |
| clock slew TT; port skew SS | 60 ps; 45.45 ps | 57.4; 16.2 ps | 38.7; 25.8 ps | sign-off |
| `synth_cells` | 100,000 | 90,840 | 91,209 | sign-off |
| `cell_area_um2` | 16,750 | 16,408.1 | 16,539.7 | sign-off goal |
| placed cells | 106,000 | 102,449 | 103,244 | sign-off goal |
| `wire_length_um` | 800,000 | 790,649 | 755,428 | sign-off goal |
| hold-repair cells | 3,000 | 2,286 | 2,826 (clock stage 2,472, global route 332, ECO 22) | own `scripts/hold_cells.tcl` |
| starting utilization | 56% | 56.13% | 56.30% | own `scripts/utilization.tcl` |
| `power_mw` (estimate) | 78.0 mW | 77.06 | 77.04 | sign-off goal |
| idle share; SLVT share | 15%; 32% | 6.5%; 2.45% | 6.5%; 2.25% | own scripts |
| static IR drop (estimate) | 3% | 1.77% | 2.14% | sign-off |
| bench cycles, tracking and scan | 996, 2,560 | 804, 2,336 | 805, 2,336 | sign-off goals |
| coverage; mutants | 90%; 85% of 30, 70% of 20 | 100%; 28/30, 18/20 | 11 of 11 items; 27 of 30, 17 of 20 | sign-off |
| scan shift, 16 chains | pass | pass | pass (19,575 flops) | own script |
| fast view early against flat timing | at most 1 ps late | pass | pass (with the fast view's 2 ps guard) | own view check |
| peak memory, detailed route / ECO route | ECO below route, both under 42 GB | 40.45 / 42.27 GB | 39.85 / 39.84 GB; route repair **39.99 GB** (pending) | GNU time |

Figures on the SRAMs (their timing, power, IR drop) rest on the kit's
typical-only views and are estimates.

## Releases

| release | commit | what it is | how it is built | sign-off | run record |
|---|---|---|---|---|---|
| 1.0 | d6405ca (tag `v1.0`) | the block as first built by the flow, 1.1 GHz | `git checkout d6405ca`, then `make signoff THREADS=12 ROUTE_THREADS=8` | run14: SIGNOFF PASS | `runs/route9.rst` |
| 1.1 | fdc697f | 1.0's database with the symmetric soft-bit clamp as an ECO | `git checkout fdc697f`, then `make signoff THREADS=12 ROUTE_THREADS=8` (builds 1.0, then the ECO; its scripts and patches are kept in `eco/`, which runs at fdc697f only) | run19: SIGNOFF PASS | `runs/eco2.rst` |
| 1.2 | e8e1974 | 1.1's function in the sources, rebuilt with 2,286 hold cells for 12,586, 1.1 GHz | `git checkout e8e1974`, then `make signoff THREADS=12 ROUTE_THREADS=8` | run22: SIGNOFF PASS | `runs/hold1.rst` |
| 1.3 | 50dedf7 (not a release) | the 1.2 GHz grade of 1.2, same RTL | `git checkout 50dedf7`, then `make signoff THREADS=12 ROUTE_THREADS=8` | run24: SIGNOFF FAIL | `runs/speed1.rst` |
| 1.2.1 | 8444769 | 1.2 with six port and acquisition faults mended and the timing alias resolved, 1.1 GHz | `git checkout 8444769`, then `make signoff THREADS=12 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`, then `signoff run signoff/aisle_demod.toml --release` | run28: SIGNOFF PASS (layout of b89f17e and f378b5b, same layout inputs), `--release` SIGNOFF PASS (29 passed); run27 at 07f5594: SIGNOFF PASS with the starting utilization missed; run26 at b9256b1: SIGNOFF FAIL | `runs/defect1.rst` |

`make gds THREADS=12 ROUTE_THREADS=8` builds the database and GDS alone,
and `make views` the hand-off views under `build/aisle_demod/views`. A
release built at its own commit is compared by the sign-off command's
lock check with the limits locked now (clk_dsp at 909 ps), so at 1.3's
commit that one check reads a mismatch on the clk_dsp period. What
changes at the ports between releases is in the integration notes, one
section a release. Earlier status sections are in `runs/history.md`.

## Open items

* The route repair stage after the ECO peaks at 39.99 GB, 0.14 GB above
  the detailed route (39.85 GB in run28), so the memory target written
  for the ECO's route is missed by the flow as a whole
  (`signoff/pending`). The ECO's route itself peaks within 10 MB of the
  detailed route (39.84 against 39.85 GB; 40.13 against 40.14 in run27),
  a margin a repeat cannot count on.
* The ECO's route can end with markers when it starts again after a pin
  without an access point (run28: 81); the route repair stage then
  routes their nets again (run28: 0 left after six passes). No stage
  stops on markers that remain: the sign-off command's routing and drc
  checks are what catch them.
* Release 1.3's run24 failed its equivalence check for the same scan
  reorder cause; the 1.2 GHz grade waits for 1.2.1.
* Mutants 2, 18, 29, 92, 97 and 103 survive for the reasons in
  `tb/README.rst` (2, 92, 97 and 103 change no output, by hand arguments
  that are not formal proofs; 18 and 29 change only the cycle in which a
  word moves).
* At 15 dB the spread checks of acquisition turn most right cuts away.
  With one echo of 0.15 inside the prefix, 23 and 32 of 60 right cuts
  (30 and 20 dB) were not demodulated in the model, most of them turned
  away by the spread bound and walked round the symbol (specification,
  Loop filter).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, unit rules, design review |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact Python model; writes `tests/cases/` |
| `tests/cases/` | stimulus and expected output from the model |
| `tests/unit/` | unit testbenches with their own small checks |
| `tb/` | self-checking top-level testbench |
| `sim/` | simulation models of the SRAM macros and the clock gates |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow on Yosys and OpenROAD, stage by stage |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks and small tools |
| `runs/` | run table, records and the layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
Yosys with `read_slang`; SymbiYosys (for `scripts/gating_equiv.sh`);
OpenROAD with OpenSTA; Verilator; Icarus Verilog; KLayout with its
Python module; Python 3 with numpy; GNU make 4.3 or later; GNU time;
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, read
in place and never copied.

## Test command

    make ci

This runs the sign-off command's lock, design, bench and coverage checks
and, as a job of its own, its mutants, and writes the test cases from the
model into `build/ci/cases`, beside the flow from synthesis through
placement, then the early sign-off on the placed database beside the
floorplan check, and ends with a line `ci: N passed, N failed` over the
five jobs; the cases job fails when any case differs from the committed
one in `tests/cases`. At e660778 it took 17 min 50 s from a fresh clone with an empty HOME and a bare environment, beside a detailed route, and ended `ci: 5 passed, 0 failed` (`runs/ci.rst`). `.ci/run` calls it. Build output goes to
`build/`, which may be a link to a cache folder. `make cases` regenerates
the test cases from the model. The flow stages run one by one as
`make place`, `cts`, `route`, `eco`, `finish`, `gds` and `views`, and
`make signoff` rebuilds everything to the hand-off views and runs the
sign-off command and the own checks (`scan-shift`, `four-state`,
`idle-power`, `slvt-share`, `utilization`, `clock-report`, `view-check`,
`hold-cells`, `check-floorplan`). With `SIGNOFF_ARGS=--record`, as in the
release runs, the command writes `runs/signoff.csv` and its record check
is not applicable; without it the record check compares the figures with
`runs/signoff.csv`. Each stage appends its wall time and peak memory to
`build/aisle_demod/logs/resources.txt`.
