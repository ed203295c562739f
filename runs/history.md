# Release history

This page keeps the status sections that the README gave for releases 1.0
to 1.2.2 when each was current, with their figures and open items as
they stood then. The README gives the current release.

## Status

**Release 1.2 is signed off by the command: run22, `make signoff
THREADS=12 ROUTE_THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of
e8e1974 with nothing beside it, read `SIGNOFF PASS aisle_demod: 27
passed`, every own check passed, and `make signoff` exited 0 after
2 h 42 min 39 s.** `signoff run signoff/aisle_demod.toml --release -j 4` on run22's database, from this checkout with the locked files beside it, read `SIGNOFF PASS aisle_demod: 29 passed` (the lock check passed, and the record check compared 21 figures with `runs/signoff.csv`); the two own rows in `signoff/pending` do not name a check of the command. Five more drc draws (seeds 2 to 6) were clean too, so the deck has covered 371 of the 644 windows of release 1.2's database. Two of the release's own targets are
missed and stand in `signoff/pending`: the ECO's route peaked at
42.27 GB, above the detailed route's 40.45 GB, and chain 0 keeps release
1.1's 2,643 flops against a bound of 2,642.

The chains are now ordered along each chain's own clock tree after the
tree is built (`flow/aisle_demod/scan_order.tcl`), and hold is repaired
to 12 ps at the clock stage and the global route, from the estimates'
measured error (`runs/hold1.rst`). The final database holds 2,286 hold
cells (release 1.1: 12,586): 306 on scan hops (9,854), 320 on SRAM inputs
(654), 1,064 on buses between regions or units (1,521) and 596 elsewhere
(557); the clock stage added 2,029, the global route 245 and the ECO 12.
The first release run, run20, failed sign-off's clock slew check
(71.2 ps at TT on one free_west leaf whose buffer stood 20.8 um from its
32 loads); the clock stage now moves such leaf buffers to their loads,
and its own slew report, which had counted no clock pin since it was
written, reads pins one by one. Run22's worst clock pin reads 57.4 ps
at TT (limit 60).

| target of release 1.2 | limit | release 1.1 (run19) | release 1.2 (run22) | measured by |
|---|---|---|---|---|
| hold-repair cells, final database | at most 6,000 | 12,586 | 2,286 (clock stage 2,029, global route 245, ECO 12) | own `scripts/hold_cells.tcl` |
| `cell_area_um2` | at most 16,750 | 17,140.8 | 16,408.1 | sign-off goal |
| placed cells, final database | at most 106,000 | 112,553 | 102,449 | sign-off goal |
| `wire_length_um` | at most 800,000 | 792,333 | 790,648.7 | sign-off goal |
| `power_mw`, workload at TT (estimate) | at most 77.34 | 77.341 | 77.060; the hold cells 0.071 mW of it (0.09%), against 0.300 mW (0.39%) in 1.1 | sign-off goal; own `scripts/hold_power.sh` |
| setup WNS func, SS / TT / FF | 0 | +3.6 / +140.4 / +201.7 ps | +4.0 / +137.9 / +195.6 ps | sign-off |
| setup WNS shift, SS / TT / FF | 0 | +6,475.8 / +6,636.4 / +6,721.8 ps | +6,516.8 / +6,656.9 / +6,729.7 ps | sign-off |
| hold WNS, both modes, SS / TT / FF | 0 | +17.2 / +8.8 / +5.5 ps | +26.8 / +15.7 / +6.7 ps; TNS 0 | sign-off |
| clk_dsp insertion, SS / FF | at most 350 ps | 335.7 / 237.0 ps | 328.7 / 232.4 ps | own clock report |
| clk_dsp skew, SS / FF | at most 80 ps | 66.2 / 58.1 ps | 62.8 / 51.4 ps | own clock report |
| clk_fe insertion and skew, SS / FF | 350 ps, 80 ps | 222.0 / 133.8 ps, 30.1 / 22.2 ps | 226.1 / 138.5 ps, 31.6 / 25.6 ps | own clock report |
| clk_ring insertion and skew, SS / FF | 350 ps, 80 ps | 87.5 / 54.6 ps, 6.3 / 6.8 ps | 87.2 / 53.0 ps, 5.7 / 5.2 ps | own clock report |
| clock slew at TT; clk_dsp port skew at SS | 60 ps; 45.5 ps | 53.1 ps; 16.3 ps | 57.4 ps; 16.2 ps | sign-off |
| clk_dsp flops behind the regional gates; clocked every cycle | at least 85%; at most 5% | 94.1%; 0.5% | 94.1%; 0.5% | own clock report |
| idle standard-cell power against the workload's, TT | at most 15% | 6.3% | 6.5% (1.533 / 23.399 mW) | own idle-power script |
| SLVT share of placed cells | at most 32% | 2.08% | 2.45% (2,510 of 102,449) | own script |
| static IR drop (estimate) | 3% | 1.72% | 1.77% | sign-off |
| outline and pins, die area | unchanged, at most 61,240 um2 | 61,237 um2 | 61,237 um2; pins, grid and placement checks pass | sign-off goals and checks |
| starting utilization | 56% | 56.11% | 56.13% (58.86% final) | own utilization script |
| bench: tracking, scan cycles | at most 996, 2,560 | 804, 2,336 | 804, 2,336 | sign-off goals |
| coverage; mutants, control mutants | 90%; 26 of 30, 14 of 20 | 100%; 28 of 30, 18 of 20 | 100% lines and branches; 28 of 30, 18 of 20 | sign-off |
| scan shift through 16 chains; four-state | no mismatch; no unknown | pass | pass (19,396 flops); pass | own scripts |
| Liberty and abstract against flat timing | within the check's tolerance | pass | pass at both corners | own view check |
| DRC windows clean | at least 355 of 644 | 368 | 371 over six draws, all clean | sign-off drc draws |
| peak memory, detailed route / ECO route | ECO below the route | 41.4 / 44.1 GB (run17) | 40.45 / 42.27 GB: **missed** (pending) | GNU time |
| longest scan chain | at most 2,642 flops | 2,643 | 2,643: **missed** (pending; the same chain) | flow's scan report |

Release 1.1's clock figures are release 1.0's tree (run14), which its ECO
kept. Setup and hold per corner for release 1.1 are run19's. Details,
the plan's figures against these and the worst paths are in
`runs/hold1.rst`.

**Release 1.1 is signed off by the command: run19 at fdc697f read
`SIGNOFF PASS aisle_demod_eco: 29 passed`.** The ECO adds 18 cells,
removes and moves none, and keeps ports, pins, outline, clock tree and
placement (`[frozen]` passes). Its route holds every other wire
(`eco/README.rst` at fdc697f), so only the 66 planned nets have new wiring
(`nets_rerouted` 66; the bound was corrected from 48 to the plan's 66
after run17 showed that the command counts new nets, as `runs/eco2.rst`
records). The scratch route reads M2/M3 with a 20 nm diagonal spacing and
a second pass keeps the nearly aligned corners apart, which cleared the
corner-to-corner pairs of run17 (eight) and run18 (two). Setup WNS is
+3.6 ps at SS (1.0 ps below release 1.0's, on lane 4's bit 0), hold +5.5 ps
at FF, TNS 0 in both modes at every corner. Release 1.0, rebuilt from an
empty folder in run17, read SIGNOFF PASS again. Every own check passes on
run19's database, and `signoff run signoff/aisle_demod_eco.toml
--release` on it read `SIGNOFF PASS aisle_demod_eco: 30 passed`. Five
further drc draws on run19's database (seeds 2 to 6) were clean too, so
the deck has covered 368 of the 644 windows of release 1.1 (355 asked
for). Details: `runs/eco2.rst` (run17 to run19), `runs/eco1.rst`
(run16). The rest of this section is release 1.0's.

**Signed off: SIGNOFF PASS and every own check passing on run14.**
`signoff/pending` is empty. Run13 had missed the clk_dsp insertion limit
by 1.1 ps at SS (351.1 ps), because CHEST kept three padding stages from
placement and routed 9.5 ps after the next branch. Run14's ECO takes
stages off the latest branch down to the next branch's mean and returns
the clk_fe and clk_ring trees to LVT, which gives 335.7 ps and 66.2 ps
at SS.

What is closed since run12: clk_dsp insertion (543.5 to 335.7 ps at SS)
and skew (152.8 to 66.2 ps at SS, 98.9 to 58.1 ps at FF), run9's
gate-level failure (the bench sampled `sb_valid` one edge early, now
stated in the interface), the coverage exclusion in `chest_update` (an
exhaustive search, kept as `scripts/chest_clamp_search.py`), two
surviving mutants (the rounding edge of `b` and the loop-state
arbiter's repeated grant), CI time (18 min 38 s) and the
specification's size figures.

| target | limit | measured | run |
|---|---|---|---|
| setup WNS, SS 0.63 V 100 C, 5% derate | 0 | +4.6 ps in func, +6.48 ns in shift; TT +138.8, FF +202.6 ps | sign-off, run14 |
| hold WNS, SS / TT / FF | 0 | +17.2 / +8.8 / +5.5 ps in both modes; TNS 0 | sign-off, run14 |
| clk_dsp insertion, slow / fast | at most 350 ps | 335.7 / 237.0 ps | own clock report, run14 |
| clk_dsp skew over flops and macro pins, slow / fast | at most 80 ps | 66.2 / 58.1 ps | own clock report, run14 |
| clk_fe insertion and skew, slow / fast | 350 ps, 80 ps | 222.0 / 133.8 ps, 30.1 / 22.2 ps | own clock report, run14 |
| clk_ring insertion and skew, slow / fast | 350 ps, 80 ps | 87.5 / 54.6 ps, 6.3 / 6.8 ps | own clock report, run14 |
| clk_dsp port skew at SS | 45.5 ps | 16.3 ps | sign-off, run14 |
| clock slew at TT | 60 ps | 53.1 ps | sign-off, run14 |
| clk_dsp flops behind the five regional gates | at least 85% | 94.1% (0.5% clocked every cycle) | own clock report, run14 |
| idle standard-cell power against the workload's, TT | at most 15% | 6.3% (1.500 mW against 23.668 mW) | own idle-power script, run14 |
| SLVT share of placed cells | at most 32% | 2.08% (2,337 of 112,535) | own script, run14 |
| static IR drop, VDD / VSS | 3% | 1.72 / 1.37% (estimate) | sign-off, run14 |
| DRC | clean | clean in the 129 of 644 windows that the deck ran | sign-off, run14 |
| LVS, routing, crossings, RTL against netlist | pass | pass | sign-off, run14 |
| gate-level bench, final netlist | passes | passes from all four starts | sign-off, run14 |
| tracking, clk_dsp cycles a stream-symbol (bench) | at most 996 | 804 | sign-off goals, run14 |
| scan, clk_dsp cycles a burst (bench) | at most 2,560 | 2,336 | sign-off goals, run14 |
| RTL line and branch coverage | at least 90% each | 100% and 100% (ten points excluded with reasons) | sign-off, run14 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off, run14 |
| scan shift through 16 chains, final netlist | no mismatch | 19,396 flops, no mismatch | own script, run14 |
| Liberty port arcs against flat STA | within the check's tolerance | pass at both corners | own view check, run14 |
| power, workload at TT | none | 77.3 mW (estimate) | sign-off, run14 |
| starting utilization | 56% | 56.11%; 60.09% final | own utilization script, run14 |
| die area | at most 61,240 um2 | 61,237 um2 (core 266.33 x 221.94 um, die 270.65 x 226.26 um) | sign-off goals, run14 |
| placed cells | about 50,000 (plan's estimate) | 97,143 at placement, 112,535 final | run13 and run14 |
| peak memory, detailed route / ECO | fits the machine without swap | 41.6 GB (run13) / 44.5 GB (run14) of 47 GB, swap at most 1 MB | run13, run14 |

Figures that rest on the typical-only SRAM views (SRAM paths, power, IR
drop) are estimates.

## Clock tree

The clock tree was the main open problem. Run12's tree, with LVT clock
cells, missed at 543.5 ps of insertion and 152.8 ps of skew at SS. The
second version of the clock structure (specification, Clock structure)
makes every clk_dsp clock cell SLVT, drops the buffer in front of each
regional gate, hangs large local gates on the root buffer of their
region, matches the branches at M5 wire RC and re-pads them in the ECO
on the routed extraction. FRONT's rotator gate no longer hangs below
another local gate (RTL change 2a7b79f). The trials that led there are
in `runs/cts5.rst`.

| region | SS mean, max, skew (run12) | SS min, mean, max, skew (run14) | FF mean, max, skew (run12) | FF min, mean, max, skew (run14) |
|---|---|---|---|---|
| FRONT | 433.4, 475.9, 70.6 | 272.3, 299.6, 316.7, 44.3 | 272.1, 297.7, 41.7 | 185.4, 204.1, 217.0, 31.6 |
| FFT | 460.1, 480.6, 42.6 | 274.0, 296.9, 313.4, 39.4 | 294.6, 316.4, 41.0 | 188.1, 209.1, 226.9, 38.8 |
| TRACK | 456.6, 478.7, 45.5 | 280.5, 304.6, 328.0, 47.4 | 290.7, 309.8, 37.8 | 191.4, 212.2, 230.5, 39.1 |
| CHEST | 492.7, 543.5, 89.2 | 269.5, 298.4, 335.7, 66.2 | 303.5, 343.1, 61.8 | 178.9, 200.4, 237.0, 58.1 |
| DEMAP | 452.2, 480.4, 89.7 | 278.1, 301.9, 324.5, 46.4 | 279.8, 301.5, 57.4 | 184.8, 204.5, 221.7, 36.9 |
| free | 452.3, 469.9, 76.2 | 286.5, 298.6, 309.3, 22.9 | 286.9, 298.0, 41.5 | 195.7, 205.6, 217.9, 22.2 |
| all | 468.8, 543.5, 152.8 | 269.5, 299.6, 335.7, 66.2 | 293.2, 343.1, 98.9 | 178.9, 204.8, 237.0, 58.1 |

*clk_dsp leaf insertion and skew in ps on the routed extractions of run12
(`runs/route7.rst`, fedad4a) and run14 (`runs/route9.rst`, 4ae13e6), own
clock report. Run13 (`runs/route8.rst`) read 351.1 and 78.9 ps at SS.*

The limits hold with 14 ps of insertion and 14 ps of skew to spare at
SS, but two budget lines of the specification do not: the trunk reaches
its latest gate at 165.6 ps (budget 130), and the skew inside a region
runs to 66.2 ps (budget 25), set by far leaf clusters such as CHEST's
`u_chest.u_staging.lane_data`, 37 ps after CHEST's mean. The next
version of the tree would shorten those clusters' paths.

Other open weaknesses:

* Release 1.2's ECO route (42.27 GB) does not stay below the detailed
  route (40.45 GB), though it reads the repaired database in a session
  of its own and 378 threshold swaps keep their wires (40 nets rerouted):
  the router still builds every route window with the surrounding wires
  loaded. Listed in `signoff/pending`.
* Chain 0 (clk_fe) keeps release 1.1's 2,643 flops, against a bound of
  2,642 for release 1.2. The chains keep the flops and ports that
  placement gives them, and 2,642 is that chain's hop count in release
  1.1, so nothing in it grew; the figure is listed as missed in
  `signoff/pending` rather than met by moving a flop between trees.
* Release 1.2's clock slew at TT is 57.4 ps, 2.6 ps inside the limit
  (release 1.0: 53.1 ps). The clock stage now reads clock-pin slew pin by
  pin, but only at SS on its placement estimate (worst register pin
  58.0 ps); the routed figure is judged only by sign-off. The check it
  replaces had counted no clock pin in any release, including 1.0 and
  1.1.
* Release 1.2 left hold classes (b) and (c) at their causes (the macro
  clock advance missing on the FFT banks and the loop-state file, and
  the derate on separate regional subtrees); they still hold 320 and
  1,064 cells, and the five worst hold endpoints are SRAM inputs at
  +6.7 to +6.9 ps at FF.
* Release 1.1's Liberty views went with the machine that built them, so
  release 1.2's port arcs were compared with them only through run20
  (the same flow but for the leaf-buffer move) and through three arcs
  that the integration notes give; the two hold endpoints that moved in
  release 1.1 (`u_demap.u_soft.llr_tag[5]` SI and `u_demap.word_y[134]`)
  were not traced, for the same reason, and stay put down to the
  coupling of rerouted neighbours without a trace.
* Release 1.1's held route keeps the M2/M3 corner-to-corner rule only
  through measures of its own: the detailed router does not hold that
  rule against the held (special) wiring, so the scratch route reads a
  20 nm diagonal spacing and a second pass adds keepouts where
  `eco/corner_probe.py` (at fdc697f) finds nearly aligned corners.
  Run19 passed the routing and drc checks with it, but the probe is our
  own geometry reading, not a proof that every corner is kept.
* The drc deck ran on 371 of the 644 windows of release 1.2's run22
  database over six draws (the sign-off draw and seeds 2 to 6;
  `runs/hold1.rst`); the other windows were not checked by it. Release
  1.1's run19 database was clean in 368 windows (`runs/eco2.rst`).
* The detailed route and release 1.0's ECO need 41 to 44 GB of the
  machine's 47 (run17: 41.4 GB in release 1.0's route, 44.1 GB in its
  ECO; release 1.1's held route needs 7.8 GB, run16's free ECO route
  43.6 GB), and nothing heavy may run beside them. The
  router holds a whole checkerboard set of route windows, a quarter of
  the die, until it writes the set back, at about 28 MiB a window, and
  an ECO pass visits every window; the thread count does not change it.
  The cause and the fixes for a later release are in `runs/eco1.rst`,
  Memory of the detailed router.
* The clock stage returns the clk_fe and clk_ring trees to LVT by
  walking buffers only. The ECO stage returns the rest (371 buffers in
  run14), so the final database follows the cell table, but the clock
  stage's own figures still count those buffers as SLVT.
* DEMAP keeps 31 local gates against the plan's eight, because no two
  enables are equal and merging would need hold muxes.
* The trunk routes on the clock layers M4 to M7, not on M6 and M7 alone,
  because the global router takes one layer range for every clock net.
* Mutants 18, 29, 91 and 96 survive (`tb/README.rst` gives the reasons),
  and mutant 26's case depends on exact cycle alignment, so it must be
  re-run after a latency change in FRONT, the FFT or TRACK.
* The RTL-against-netlist check leaves 40 of 60,569 compare points to
  20,000 random cycles rather than a proof.
* `ring_in_valid` also feeds logic ahead of its input flop (interface
  document, Ports).

## RTL freeze

The RTL was frozen at ffb6b58. One change followed, with its reason:
2a7b79f moves FRONT's rotator gate onto the region clock with the pipe
enable ANDed in (clock plan second version, design review rows E1 and
E5, run record `cts4`), and `scripts/gating_equiv.sh` proves `front_end`
against ffb6b58 (6,733 points). At 56% starting utilization the netlist
gives a core of 266.33 x 221.94 um (59,109 um2) and a die of 270.65 x
226.26 um (61,237 um2), with the 2.16 um margin, which the floorplan
script keeps fixed and the limits hold as a goal (at most 61,240 um2).


## Status of release 1.3 (the 1.2 GHz grade attempt, as it stood after run24)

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

## Status of release 1.2.1 (as it stood after run28)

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

## Status of release 1.2.2 (as it stood after run29)

**Release 1.2.2 passes sign-off; two own targets are missed.** Run29
built the layout with `make views THREADS=12 ROUTE_THREADS=8` in a clean
clone of 1ac9dd6. Its final extraction read hold -0.24 ps at FF on one
SRAM write-data path, and the clone was pulled to 996824d, whose finish
stage also mends hold by a threshold swap of the launching register;
`make` redid only finish, GDS and views. From this checkout at 996824d,
with `build/` linked to run29's build and the locked files beside it,
`signoff run signoff/aisle_demod.toml --record -j 8` read `SIGNOFF PASS
aisle_demod: 28 passed`, and `--release -j 7` from a second clone of
996824d, run at the same time against run28's recorded figures, read
`SIGNOFF PASS aisle_demod: 29 passed` (lock 2 of 2, record 21 of 21). The release commit is 996824d, the checkout that was signed
off; later commits change records and documents only. The own checks
(`make signoff`'s list) pass except the hold-cell bound: the flow placed
3,105 hold cells against the bound of 3,000 (run28: 2,826), most of the
rise in the clock stage's repair on SRAM and bus paths
(`signoff/pending`). The ECO's route peaks 0.14 GB above the detailed
route, so the memory target is missed too (`signoff/pending`).

| target | limit | release 1.2.1 (run28, 8444769) | release 1.2.2 (run29, 996824d) | measured by |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS (28 passed; `--release`: 29 passed) | PASS (28 passed; `--release`: 29 passed) | sign-off |
| setup WNS func, SS / TT / FF | 0 | +16.5 / +126.5 / +173.7 ps | +6.5 / +126.7 / +184.5 ps | sign-off |
| setup WNS shift, SS | 0 | +6,441.0 ps | +6,426.3 ps | sign-off |
| hold WNS, both modes, SS / TT / FF | 0 | +29.3 / +18.0 / +7.2 ps | +4.1 / +6.4 / +3.1 ps | sign-off |
| clk_dsp insertion / skew, SS; FF | 350 / 80 ps | 329.6 / 61.7; 227.3 / 49.6 ps | 301.4 / 53.3; 213.1 / 44.9 ps | own clock report |
| clk_fe, clk_ring insertion / skew, SS | 350 / 80 ps | 225.0 / 33.5, 85.9 / 4.1 ps | 235.1 / 37.1, 85.1 / 4.3 ps | own clock report |
| clock slew TT; port skew SS | 60 ps; 45.45 ps | 38.7; 25.8 ps | 41.1; 21.8 ps | sign-off |
| `synth_cells` | 100,000 | 91,209 | 91,941 | sign-off |
| `cell_area_um2` | 16,750 | 16,539.7 | 16,631 | sign-off goal |
| placed cells | 106,000 | 103,244 | 104,230 | sign-off goal |
| `wire_length_um` | 800,000 | 755,428 | 762,560 | sign-off goal |
| hold-repair cells | 3,000 | 2,826 (clock stage 2,472, global route 332, ECO 22) | **3,105** (clock stage 2,805, global route 295, ECO 5; pending) | own `scripts/hold_cells.tcl` |
| starting utilization | 56% | 56.30% | 56.43% | own `scripts/utilization.tcl` |
| `power_mw` (estimate) | 78.0 mW | 77.04 | 76.97 | sign-off goal |
| idle share; SLVT share | 15%; 32% | 6.5%; 2.25% | 6.0%; 2.19% | own scripts |
| static IR drop (estimate) | 3% | 2.14% | 2.11% | sign-off |
| bench cycles, tracking and scan | 996, 2,560 | 805, 2,336 | 805, 2,336 | sign-off goals |
| coverage; mutants | 90%; 85% of 30, 70% of 20 | 11 of 11 items; 27 of 30, 17 of 20 | 11 of 11 items; 27 of 30, 17 of 20 | sign-off |
| scan shift, 16 chains | pass | pass (19,575 flops) | pass (19,631 flops) | own script |
| fast view early against flat timing | at most 1 ps late | pass (with the fast view's 2 ps guard) | pass | own view check |
| peak memory, detailed route / ECO route | ECO below route, both under 42 GB | 39.85 / 39.84 GB; route repair 39.99 GB | 40.26 / **40.40 GB** (pending); route repair 0.34 GB | GNU time |

Figures on the SRAMs (their timing, power, IR drop) rest on the kit's
typical-only views and are estimates.
