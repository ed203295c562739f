# Aisle-DEMOD

Aisle-DEMOD is the OFDM demodulator of an all-digital AM IBOC receiver,
time-shared over up to 128 station streams. The channelizer hands it one
symbol of one stream at a time on a 32-bit sample link (clk_fe,
368.64 MHz), and it returns 8-bit soft bits for the deinterleaver, 21 words
of 128 bits a symbol (clk_dsp). A register ring (clk_ring, 100 MHz) sets
it up. The block is hardened flat in ASAP7 as `aisle_demod`, with 11 SRAM
macros and five regional clock gates on the clk_dsp trunk. It comes in
two speed grades with the same outline, pins, function and soft bits:
clk_dsp at 1.1 GHz (909 ps, release 1.2) and at 1.2 GHz (833 ps, release
1.3).

![routed layout, flops coloured by unit](runs/layout.png)

*Final database of run24, release 1.3's attempt at 833 ps (`runs/speed1.rst`,
flow of 50dedf7; not signed off), fill not drawn: FRONT blue, FFT red,
TRACK green, CHEST orange, DEMAP purple, packer magenta, other cells grey,
macros dark blue.*

## Release 1.3 against release 1.2

**Release 1.3 is not signed off.** Run24, `make signoff THREADS=12
ROUTE_THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of 50dedf7, read
`SIGNOFF FAIL aisle_demod (not signed off): 21 passed; failed: gatesim,
equiv, rtl, power, ir, goals`. Timing at 833 ps passes in both modes at
every corner (setup +2.1 ps at SS, hold +4.7 ps at FF), and routing, drc,
LVS, crossings, clocks, coverage, mutants and the RTL bench pass. The
clock stage changed the next-state logic of 27 registers (equivalence
passes on the placed database and fails on the clock stage's), so the
final netlist fails the gate-level bench, and without a workload run
there is no power or IR figure; the cause was not found in this session.
The own clock report misses too (clk_dsp 352.3 ps of insertion and
92.8 ps of skew at SS), and wire length is over its goal. `--release` was
not run. Every miss stands in `signoff/pending`. Release 1.2 (e8e1974)
remains the signed-off release, at 1.1 GHz.

The 1.2 GHz grade keeps 1.2's RTL. Its flow differs in three places:
ABC maps without choices, so the prefix adders stay prefix trees
(2,096 fewer synthesized cells, the soft-bit pipeline's adds 80 to 235 ps
shorter), the SRAM clock arrival is set per macro from its slacks, and
the clock stage cuts register leaves wider than 60 um
(`runs/speed1.rst`).

| target | limit | release 1.2 (run22, 909 ps) | release 1.3 attempt (run24, 833 ps) | measured by |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS | **FAIL**: gatesim, equiv, rtl, power, ir, goals | sign-off |
| setup WNS func, SS / TT / FF | 0 | +4.0 / +137.9 / +195.6 ps | +2.1 / +105.4 / +147.6 ps | sign-off |
| setup WNS shift, SS | 0 | +6,516.8 ps | +6,490.6 ps | sign-off |
| hold WNS, both modes, SS / TT / FF | 0 | +26.8 / +15.7 / +6.7 ps | +13.5 / +8.4 / +4.7 ps | sign-off |
| clk_dsp insertion / skew, SS | 350 / 80 ps | 328.7 / 62.8 ps | **352.3 / 92.8 ps** | own clock report |
| clk_dsp insertion / skew, FF | 350 / 80 ps | 232.4 / 51.4 ps | 240.5 / 65.2 ps | own clock report |
| clk_fe, clk_ring insertion / skew, SS | 350 / 80 ps | 226.1 / 31.6, 87.2 / 5.7 ps | 220.1 / 26.5, 87.0 / 5.2 ps | own clock report |
| clock slew TT; port skew SS | 60 ps; 41.65 ps at 833 | 57.4; 16.2 ps | 47.5; 32.4 ps | sign-off |
| `synth_cells` | 100,000 | 90,840 | 88,744 | sign-off |
| `cell_area_um2` | 17,700 | 16,408.1 | 16,517.7 | sign-off goal |
| placed cells | 110,000 | 102,449 | 101,516 | sign-off goal |
| `wire_length_um` | 830,000 | 790,649 | **866,146** | sign-off goal |
| hold-repair cells | 3,000 | 2,286 | 2,357 (clock stage 1,996, global route 240, ECO 121) | own `scripts/hold_cells.tcl` |
| starting utilization | 60% | 56.13% | 56.09% | own utilization script |
| `power_mw` (estimate) | 84.0 mW | 77.06 | **not measured** (no passing workload run) | sign-off goal |
| standard-cell power, workload at TT | 25.5 mW | 23.40 mW | 24.65 mW (estimate on a failing netlist) | own idle-power script |
| idle share; SLVT share | 15%; 32% | 6.5%; 2.45% | 6.8% (check fails on the bench); 3.19% | own scripts |
| static IR drop | 3% | 1.77% | **not measured** | sign-off |
| bench cycles, tracking and scan | 996, 2,560 | 804, 2,336 | 878, 2,336 | sign-off goals |
| coverage; mutants | 100%; 28 of 30, 18 of 20 | 100%; 28/30, 18/20 | 100%; **27 of 30**, 18 of 20 (mutant 26 survives at 833 ps) | sign-off |
| scan shift, 16 chains; longest chain | pass; 2,643 flops | pass; 2,643 | pass (19,396 flops); 2,643 | own scripts, flow report |
| peak memory, detailed route / ECO route | ECO below route, both under 42 GB | 40.45 / 42.27 GB | 40.58 / **40.72 GB** | GNU time |

Figures on the SRAMs (their timing, power, IR drop) rest on the kit's
typical-only views and are estimates.

## Releases

| release | commit | what it is | how it is built | sign-off | run record |
|---|---|---|---|---|---|
| 1.0 | d6405ca (tag `v1.0`) | the block as first built by the flow, 1.1 GHz | `git checkout d6405ca`, then `make signoff THREADS=12 ROUTE_THREADS=8` | run14: SIGNOFF PASS | `runs/route9.rst` |
| 1.1 | fdc697f | 1.0's database with the symmetric soft-bit clamp as an ECO | `git checkout fdc697f`, then `make signoff THREADS=12 ROUTE_THREADS=8` (builds 1.0, then the ECO) | run19: SIGNOFF PASS (`signoff/aisle_demod_eco.toml`) | `runs/eco2.rst` |
| 1.2 | e8e1974 | 1.1's function in the sources, rebuilt with 2,286 hold cells for 12,586, 1.1 GHz | `git checkout e8e1974`, then `make signoff THREADS=12 ROUTE_THREADS=8` | run22: SIGNOFF PASS | `runs/hold1.rst` |
| 1.3 | 50dedf7 (not a release) | the 1.2 GHz grade of 1.2, same RTL | `git checkout 50dedf7 (not a release)` (or a later commit), then `make signoff THREADS=12 ROUTE_THREADS=8` | run24: SIGNOFF FAIL (not signed off) | `runs/speed1.rst` |

`make gds THREADS=12 ROUTE_THREADS=8` builds the database and GDS alone,
and `make views` the hand-off views under `build/aisle_demod/views`. A
release built at its own commit is compared by the sign-off command's
lock check with the limits locked now, which hold the 1.2 GHz grade, so
at e8e1974 and earlier that one check reads a mismatch on the clk_dsp
period. What changes at the ports between releases is in the
integration notes, one section a release. Earlier status sections, with
their figures and open items as they stood, are in `runs/history.md`.

## Open items

* Release 1.3's clock stage changes the logic of 27 registers; until the
  edit is found, the 1.2 GHz grade has no database to hand off
  (`signoff/pending`, rows equiv, rtl, gatesim, power, ir).
* clk_dsp skew (92.8 ps) and insertion (352.3 ps) at SS with the SRAM
  clock pins up to 50 ps ahead of their region, and wire length 866,146
  um against 830,000.
* The ECO's route still peaks above the detailed route (40.72 against
  40.58 GB) after three attempts of different kinds (`runs/speed1.rst`).
* Mutants 18, 29, 91 and 96 survive (`tb/README.rst` gives the reasons),
  and at 833 ps mutant 26 survives too (27 of 30 against 1.2's 28): its
  case depends on the cycle alignment of clk_fe and clk_dsp, which the
  faster grade changes; it needs a better test.
* Release 1.2's weaknesses as they stood are in `runs/history.md`.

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
one in `tests/cases`. At 50dedf7 it took 16 min 18 s from a fresh clone with an empty HOME and a bare environment, with the command's equivalence checks and a layout picture running beside it, and ended `ci: 5 passed, 0 failed` (`runs/ci.rst`). `.ci/run` calls it. Build output goes to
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
