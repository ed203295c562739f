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

*Final database of run31, release 1.2.3 rebuilt in full from 96d22ba
(`runs/defect2.rst`), fill not drawn: FRONT blue, FFT red, TRACK green,
CHEST orange, DEMAP purple, packer magenta, other cells grey, macros
dark blue.*

## Release 1.2.3

Release 1.2.3 is release 1.2.2's RTL laid out again. Release 1.2.2's
layout (run29) placed 3,105 hold cells against the project's bound of
3,000, because the clock stage set each SRAM clock pin from its
region's mean while the FFT banks' writers stood 21 to 23 ps before
that mean, so the banks were clocked after the registers that write
them. The clock stage now sets each SRAM pin 30 ps before the earlier
of its region's mean and its writers' mean (at most 10 ps before the
region's mean) and moves a pin that comes out late up the tree
(specification, Clock structure, Padding; design review rows R123-1 to
R123-9). The finish stage also mends a hold miss on a path from an
input port by the RVT flavour of the capturing register.

**Release 1.2.3 passes sign-off with every own check.** Run30 built the
layout with `make views THREADS=12 ROUTE_THREADS=8` in a clean clone of
3a69ae2, with run29's synthesis, floorplan, placement and tree databases
copied in (same inputs). Its final extraction read hold -0.26 ps at SS
from `scan_in[2]` to the head of chain 2, and the clone was pulled to
96d22ba, whose finish stage swapped that flop to RVT; `make` redid only
finish, GDS and views. From a checkout of 96d22ba with `build/` linked
to run30's build and the locked files beside it, `signoff run
signoff/aisle_demod.toml --record -j 8` read `SIGNOFF PASS aisle_demod:
28 passed`, and `--release -j 7` from a second such checkout, run at
the same time against run29's recorded figures, read `SIGNOFF PASS aisle_demod: 29 passed` (lock 2 of 2, record 21 of 21).
The release commit is 96d22ba; later commits change records and
documents only. Every own check of `make signoff`'s list passes on the
same database, the hold cells at 2,694.

Run31 followed the release table's recipe once in full, on a replaced
machine: a clean clone of 96d22ba with the locked files beside it and
an empty build folder, `make signoff THREADS=12 ROUTE_THREADS=8
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`. Synthesis, placement, the clock
stage and global route gave run30's figures to the cell (2,395 and 295
hold cells); the detailed route's wires differ a little. The sign-off
command read `SIGNOFF PASS aisle_demod: 28 passed`, and
`--release -j 7` from a clean clone of the head, run at the same time
against run30's recorded figures, read `SIGNOFF PASS aisle_demod: 29 passed` (lock 2 of 2, record 21 of 21). Every own check of `make signoff`'s list
passes on run31's database too (hold cells 2,694). One target that is no
check of that list is missed: the ECO's route stopped on a pin without
an access point (DRT-1231), routed again in the same process and peaked
at 41.37 GB, 1.50 GB above the detailed route's 39.87 GB
(`signoff/pending`). The table gives both runs.

| target | limit | release 1.2.3 (run30, 96d22ba) | release 1.2.3 (run31, 96d22ba rebuilt in full) | measured by |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (28 passed; `--release`: 29 passed) | PASS (28 passed; `--release`: 29 passed) | sign-off |
| setup WNS func, SS / TT / FF | 0 | +14.8 / +130.8 / +188.3 ps | +14.0 / +123.8 / +179.7 ps | sign-off |
| setup WNS shift, SS | 0 | +6,428.4 ps | +6,424.4 ps | sign-off |
| hold WNS, both modes, SS / TT / FF | 0 | +6.4 / +7.7 / +6.1 ps | +2.5 / +4.5 / +3.2 ps | sign-off |
| clk_dsp insertion / skew, SS; FF | 350 / 80 ps | 308.4 / 66.4; 215.5 / 53.2 ps | 308.5 / 64.9; 218.7 / 53.4 ps | own clock report |
| clk_fe, clk_ring insertion / skew, SS | 350 / 80 ps | 236.6 / 38.6, 84.7 / 3.8 ps | 234.9 / 38.5, 85.1 / 4.3 ps | own clock report |
| clock slew TT; port skew SS | 60 ps; 45.45 ps | 38.9; 24.3 ps | 41.8; 24.4 ps | sign-off |
| `synth_cells` | 100,000 | 91,941 | 91,941 | sign-off |
| `cell_area_um2` | 16,750 | 16,598 | 16,599 | sign-off goal |
| placed cells | 106,000 | 103,799 | 103,801 | sign-off goal |
| `wire_length_um` | 800,000 | 762,041 | 762,101 | sign-off goal |
| hold-repair cells | 3,000 | 2,694 (clock stage 2,395, global route 295, ECO 4; SRAM inputs 333) | 2,694 (clock stage 2,395, global route 295, ECO 4; SRAM inputs 333) | own `scripts/hold_cells.tcl` |
| starting utilization | 56% | 56.43% | 56.43% (same placement) | own `scripts/utilization.tcl` |
| `power_mw` (estimate) | 78.0 mW | 76.92 | 76.92 | sign-off goal |
| idle share; SLVT share | 15%; 32% | 6.0%; 2.21% | 6.0%; 2.21% | own scripts |
| static IR drop (estimate) | 3% | 2.10% | 2.11% | sign-off |
| bench cycles, tracking and scan | 996, 2,560 | 805, 2,336 | 805, 2,336 | sign-off goals |
| coverage; mutants | 90%; 85% of 30, 70% of 20 | 11 of 11 items; 27 of 30, 17 of 20 | 11 of 11 items; 27 of 30, 17 of 20 | sign-off |
| scan shift, 16 chains | pass | pass (19,631 flops) | pass (19,631 flops) | own script |
| fast view early against flat timing | at most 1 ps late | pass | pass | own view check |
| peak memory, detailed route / ECO route | ECO below route, both under 42 GB | 40.25 / 40.22 GB; route repair 0.34 GB | 39.87 / **41.37 GB** (route restarted after DRT-1231); route repair 39.45 GB | GNU time |

Figures on the SRAMs (their timing, power, IR drop) rest on the kit's
typical-only views and are estimates.

## Release 1.2.2

Release 1.2.2 mends an acquisition fault of release 1.2.1 at its cause,
with a test in the project's bench that fails on 1.2.1's RTL and passes
now (`runs/defect2.rst`):

| fault | mend | test |
|---|---|---|
| a right cut through a channel echo inside the prefix was turned away for good, and a tracked stream whose channel gained one was dropped | every tracking pass measures the leakage into the empty bins near the reference carriers, and the side-step and spread tests count only where it is seen | `reset_ring` (`echo` case) |

The specification states the rule and the model's figures (Leakage,
Timing pass, Loop filter); the review of the change is in the design
review's rows R122-1 to R122-9. Ports, registers and the loop-state word
are those of release 1.2.1.

Release 1.2.2 passes sign-off on run29 (996824d) with two own targets
missed, the hold-cell bound and the ECO route's memory. Its status
section, figures and open items as they stood then are on the history
page (`runs/history.md`).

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

## Releases

| release | commit | what it is | how it is built | sign-off | run record |
|---|---|---|---|---|---|
| 1.0 | d6405ca (tag `v1.0`) | the block as first built by the flow, 1.1 GHz | `git checkout d6405ca`, then `make signoff THREADS=12 ROUTE_THREADS=8` | run14: SIGNOFF PASS | `runs/route9.rst` |
| 1.1 | fdc697f | 1.0's database with the symmetric soft-bit clamp as an ECO | `git checkout fdc697f`, then `make signoff THREADS=12 ROUTE_THREADS=8` (builds 1.0, then the ECO; its scripts and patches are kept in `eco/`, which runs at fdc697f only) | run19: SIGNOFF PASS | `runs/eco2.rst` |
| 1.2 | e8e1974 | 1.1's function in the sources, rebuilt with 2,286 hold cells for 12,586, 1.1 GHz | `git checkout e8e1974`, then `make signoff THREADS=12 ROUTE_THREADS=8` | run22: SIGNOFF PASS | `runs/hold1.rst` |
| 1.3 | 50dedf7 (not a release) | the 1.2 GHz grade of 1.2, same RTL | `git checkout 50dedf7`, then `make signoff THREADS=12 ROUTE_THREADS=8` | run24: SIGNOFF FAIL | `runs/speed1.rst` |
| 1.2.1 | 8444769 | 1.2 with six port and acquisition faults mended and the timing alias resolved, 1.1 GHz | `git checkout 8444769`, then `make signoff THREADS=12 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`, then `signoff run signoff/aisle_demod.toml --release` | run28: SIGNOFF PASS (layout of b89f17e and f378b5b, same layout inputs), `--release` SIGNOFF PASS (29 passed); run27 at 07f5594: SIGNOFF PASS with the starting utilization missed; run26 at b9256b1: SIGNOFF FAIL | `runs/defect1.rst` |
| 1.2.2 | 996824d | 1.2.1 with the echo fault of acquisition mended (leakage test), 1.1 GHz | `git checkout 996824d`, then `make signoff THREADS=12 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`, then `signoff run signoff/aisle_demod.toml --release` | run29: SIGNOFF PASS (28 passed; layout of 1ac9dd6 with 996824d's finish stage), `--release` SIGNOFF PASS (29 passed); own hold-cell bound missed (3,105) | `runs/defect2.rst` |
| 1.2.3 | 96d22ba | 1.2.2's RTL with the SRAM clocks set from the registers that write them, 1.1 GHz | `git checkout 96d22ba`, then `make signoff THREADS=12 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`, then `signoff run signoff/aisle_demod.toml --release` | run30: SIGNOFF PASS (28 passed; layout of 3a69ae2 with 96d22ba's finish stage), `--release` SIGNOFF PASS (29 passed); every own check passes (2,694 hold cells); run31, the recipe in full from an empty build folder: SIGNOFF PASS (28 passed), `--release` SIGNOFF PASS (29 passed), every own check passes, ECO route memory target missed (41.37 GB) | `runs/defect2.rst` |

`make gds THREADS=12 ROUTE_THREADS=8` builds the database and GDS alone,
and `make views` the hand-off views under `build/aisle_demod/views`. A
release built at its own commit is compared by the sign-off command's
lock check with the limits locked now (clk_dsp at 909 ps), so at 1.3's
commit that one check reads a mismatch on the clk_dsp period. What
changes at the ports between releases is in the integration notes, one
section a release. Earlier status sections are in `runs/history.md`.

## Open items

* The clock stage's SRAM padding has no guard on the whole clk_dsp
  spread, and a pin moved up the tree could land on a regional gate's
  output (design review R123-1 and R123-2). Run30 met neither case (skew
  66.4 ps at SS, no pin on a gate's output); both guards wait for the
  next change of the clock stage.
* The ECO's route missed its memory target in run31: it stopped on a
  pin without an access point (DRT-1231), routed again in the same
  process and peaked at 41.37 GB against the detailed route's 39.87 GB
  (run30, without the restart: 40.22 against 40.25 GB). The router's own
  peak was 38.7 GB in each attempt, so the excess is the second attempt
  on top of the first one's heap; a restart in a fresh process from a
  saved database is the proposed mend, not tried (`signoff/pending`).
* The ECO's route can end with markers when it starts again after a pin
  without an access point (run28: 81; run29 and run30: none; run31: 43); the route repair
  stage then routes their nets again. No stage stops on markers that
  remain: the sign-off command's routing and drc checks are what catch
  them.
* Release 1.3's run24 failed its equivalence check for the same scan
  reorder cause; the 1.2 GHz grade waits for 1.2.x.
* Mutants 2, 18, 29, 92, 97 and 103 survive for the reasons in
  `tb/README.rst` (2, 92, 97 and 103 change no output, by hand arguments
  that are not formal proofs; 18 and 29 change only the cycle in which a
  word moves).
* At 15 dB the checks of acquisition turn about half the right cuts away
  (specification, Loop filter).
* With an echo of 0.3 at 9 to 11 samples one right cut in the model kept
  11% to 22% of its LLRs at 0 after sync, none of them of the wrong sign,
  because CHEST's three-tap average across neighbours does not follow
  the channel's ripple (design review R122-9). Its timing is right.
* A cut 10 to 16 samples off that acquisition gives the neighbouring
  quarter bin runs its first passes with `f` 36 to 48 units off, and
  with an echo of 0.3 about 4% of such streams at 20 dB walked round the
  symbol before they were found in the review's own model (design review
  R122-4). The project's model was not run on that case.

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
one in `tests/cases`. At 3a69ae2 it took 18 min 7 s from a fresh clone with an empty HOME and a bare environment, beside run30's routes, and ended `ci: 5 passed, 0 failed` (`runs/ci.rst`). `.ci/run` calls it. Build output goes to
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
