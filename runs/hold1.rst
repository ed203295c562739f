Release 1.2: hold cells taken out at their cause
================================================

Release 1.1 (run19) is signed off with 12,586 hold-repair buffers on its
final database, all BUFx2 (917.5 um2, 11% of the placed cells). Release
1.2 keeps 1.1's function, ports, pins and outline, is rebuilt by the flow
from the sources, and is meant to lose most of those buffers where they
come from. This record holds the plan with the figures it expects, the
clock-stage trials that judged it, and the release run (run20).

The plan and its figures were written from the measurements below and
the clock-stage trials; run20 had been started and was in synthesis and
placement when this section was committed, and none of its results had
been read.

Where the hold cells of release 1.1 come from
---------------------------------------------

Every figure here is from release 1.1's final database of run19 (or
release 1.0's stage databases of run17, which 1.1 shares up to its ECO),
at FF in func, with the final extraction, in sessions of their own.

**By stage** (``scripts/hold_cells.tcl`` with ``HOLD_STAGES`` over run17's
stage databases; a name first seen in a stage was added there, and no name
is ever removed):

.. list-table::
   :header-rows: 1

   * - stage
     - hold cells added
   * - clock stage (``4_cts``, margin 15 ps on placement parasitics)
     - 11,733
   * - global route (``5_1_groute``, margin 15 ps)
     - 848
   * - detailed route
     - 0
   * - ECO (``5_2_eco``, margin 7 ps on the routed extraction)
     - 5
   * - release 1.1's clamp ECO
     - 0
   * - all
     - 12,586

The 640 cells that the logs did not account for (they gave 11,093 at the
clock stage) came from the clock stage too. The repair's message
RSZ-0032 counts only the buffers after its last journal restore: the
stage's names run from hold17200 to hold28935 with three numbers
missing (the backed-out buffers), and the 11,093 names after the last gap
are exactly the logged count. The flow now counts cells on the database
and renames each stage's cells ``hold_cts_N``, ``hold_groute_N`` and
``hold_eco_N``.

**Class (a), scan shift** (``scripts/hold_hops.tcl``; 19,380 hops from a
QN to the next SI, none through logic). "Bare" slack is the hop's hold
slack without the delay of its hold cells, from the timed path's parts;
OCV-CRPR is the derate left on the clock path that the two flops do not
share.

.. list-table::
   :header-rows: 1

   * - group
     - hops
     - hold cells
     - capture minus launch, median / p90 / max (ps)
     - bare slack at zero skew, median (ps)
     - OCV-CRPR, mean (ps)
   * - clk_fe
     - 2,642
     - 3,776
     - 0.0 / 5.3 / 14.9
     - 0.7
     - 14.5
   * - clk_ring
     - 308
     - 66
     - 0.0 / 1.2 / 6.3
     - 16.2
     - 1.7
   * - FRONT
     - 1,217
     - 454
     - 0.0 / 2.6 / 14.1
     - 16.9
     - 4.0
   * - FFT
     - 3,032
     - 545
     - 0.0 / 1.6 / 24.3
     - 19.4
     - 3.0
   * - TRACK
     - 2,304
     - 614
     - 0.0 / 2.4 / 31.8
     - 18.0
     - 3.3
   * - CHEST
     - 6,455
     - 3,262
     - 0.0 / 2.4 / 41.2
     - 15.3
     - 5.2
   * - DEMAP
     - 2,454
     - 1,044
     - 0.0 / 4.3 / 24.0
     - 16.6
     - 6.2
   * - free
     - 968
     - 537
     - 0.0 / 1.9 / 14.0
     - 12.0
     - 5.9
   * - all
     - 19,380
     - 10,298
     - 0.0 / 3.1 / 41.2
     - 15.5
     - 5.9

(10,298 cells sit on the hops' SI nets; the class table counts 9,854 in
class (a), because a cell that also drives other loads takes the class of
its worst hold path.)

The bare hop at zero skew has clock-to-QN 33.8 ps, wire 0.5 ps, SI hold
5.7 ps, the 8 ps uncertainty and 5.9 ps of OCV-CRPR on average: 14.7 ps.
Split by where the two flops hang, the cause is plain:

.. list-table::
   :header-rows: 1

   * - hop
     - hops
     - OCV-CRPR (ps)
     - bare slack at zero skew (ps)
     - hold cells
   * - both flops on one leaf clock net
     - 9,357
     - 0.6
     - 21.2
     - 293
   * - flops on two leaf nets
     - 10,023
     - 10.8
     - 8.6
     - 10,005

So it is not skew (the median is 0 and the mean magnitude 3.6 ps on the
two-net hops) but the CRPR credit lost between leaf nets, together with
the 15 ps margin, that took the cells. The serpentine stitches by place
before the tree exists, and about half of all hops cross leaf nets. In
clk_fe only 87 of 2,642 hops stay on one leaf net, because the FIFO's
storage is gated per word and the serpentine runs across the word gates:
its hops diverge near the clk_fe root, keep 1.4 ps of bare slack, and took
one or two BUFx2 (13.6 ps each at FF) to reach 15 ps, 3,776 in all. Skew
matters only in the tails (CHEST from -44 to +41 ps). A model of the
repair (one cell per group's mean cell delay) gives 10,839 cells at 15 ps
against 10,298 in place, 5,224 at 7 ps and 3,189 at 3 ps.

**Class (b), SRAM inputs** (``scripts/hold_crossings.tcl``; 1,909 timed
macro inputs, 656 with 664 cells). A macro input needs 50 ps of hold
against a flop's 33 to 35 ps clock-to-Q, so a short path into a macro
starts 10 to 17 ps short before any margin, and the macro clock advance
of the clock stage is what recovers it. Where the advance is in place
(est_bank2 and 3, var_table0, sym_buf0, 16 to 24 ps ahead of their
launching flops) few pins need cells. It is missing on the two FFT banks,
whose clocks come 3.5 and 5.0 ps after their launching flops, and on the
TRACK loop-state file, written from u_gate_ctrl's registers on the free
branch with 21 ps of OCV-CRPR. Those three macros take 407 of the 664
cells. 262 of the pins with cells would meet 15 ps without them on the
final extraction; why the repair placed them there was not traced.

**Class (c), buses between regions** (1,504 bus ends, 898 with 1,773
cells). The mean terms on the ends with cells are clock-to-Q 34.5 ps,
wire and logic 10.7, hold 6.3, OCV-CRPR 24.5 and skew 10.2 ps. The
regions share only the trunk up to the centre buffer, so the derate on
the two regional subtrees is the main term, then the margin, then the
offset between regional means (CHEST 200.4, DEMAP 204.6, FFT 209.1, TRACK
212.2, FRONT 204.2, free 205.6 ps at FF). CHEST to DEMAP alone has 544
ends, 440 with 832 cells.

**Estimate error, for the margins** (``scripts/hold_estimates.tcl``;
estimate slack minus routed slack at FF on one netlist, run17's
``5_1_groute``, against its routed extraction, over the endpoints whose
routed hold slack is below 30 ps; positive is optimistic):

.. list-table::
   :header-rows: 1

   * - estimate
     - pins
     - mean
     - p99
     - p99.9
     - max
   * - placement (clock wires at M5 RC)
     - 17,220 SI
     - 0.62
     - 8.67
     - 18.40
     - 25.3
   * -
     - 7,619 others
     - 0.61
     - 10.80
     - 22.45
     - 31.5
   * - global route
     - 17,220 SI
     - 0.89
     - 7.16
     - 11.38
     - 31.0
   * -
     - 7,619 others
     - 1.09
     - 9.52
     - 13.53
     - 31.5
   * - the ECO's own view (routed extraction, new nets unextracted)
     - 17,234 SI
     - 0.01
     - 1.15
     - 2.26
     - 38.7
   * -
     - 7,838 others
     - -0.11
     - 3.22
     - 3.53
     - 30.0

The sign-off command's extraction of run17's final database has the same
R and C values as the flow's own, so it adds no error. The ECO view's
outliers are CHEST pins behind the ECO's own branch re-pad. The mean error
is about 1 ps: almost all of a 15 ps margin is real slack left on the
routed design.

**Power of the hold cells** (``scripts/hold_power.sh``, sign-off's own
workload activity and power calls, TT; an estimate, since the SRAM models
are typical-only): 0.300 mW in all (class (a) 0.160, (b) 0.096, (c) 0.024,
(d) 0.019 mW), 1.27% of the standard-cell power of 23.667 mW and 0.39% of
``power_mw`` (77.34 mW, of which 31.5 mW is the limits file's macro
power). The own standard-cell total equals the command's to 0.005 mW.

Plan
----

1. **Scan order along the tree.** Chains keep the flops and ports that the
   placement stage gives them (the CI floorplan check reads those). After
   the tree is built, padded and balanced, and before the port-register
   trim and the hold repair, ``flow/aisle_demod/scan_order.tcl`` orders
   each chain depth first through its own tree: at every fork the branches
   within 4 ps of the latest one left are candidates and the nearest goes
   next, and inside a leaf net the flops follow a nearest-neighbour walk
   shortened by 2-opt. The two ends are flops near the chain's median
   arrival, because they are port registers. Buffers of the old order that
   drive nothing are removed.
2. **Margins from the estimates' error.** 12 ps at global route, where the
   estimate is optimistic by more than 11.4 ps on 0.1% of the SI pins and
   13.5 ps on 0.1% of the others (a few tens of endpoints left to the ECO).
   12 ps at the clock stage too: its estimate's p99 error is 8.7 and
   10.8 ps, and the global-route repair times every endpoint again, so a
   lower margin there only moves the same buffers to global route. 7 ps
   in the ECO: its view's error is under 3.5 ps at p99.9, but its new
   buffers are timed without wires and its branch re-pad moves clocks that
   the old extraction can't show (the fifth route's ECO at 5 ps left an SI
   pin at -0.2 ps).
3. **ECO memory.** The ECO's repair and route run in sessions of their
   own, the route reading the repaired database; a threshold swap keeps
   its net's wires. On run17's routed database the repair session then
   removed the wires of 36 nets, where release 1.0's ECO rerouted 428 for
   LVT swaps (375 swaps kept their wires).
4. Classes (b) and (c) are left as they are in this release: their cause
   is the macro clock advance on three macros and the derate on separate
   regional subtrees, which belong to the clock plan.

**Clock-stage trials** on 1.2's own netlist and tree (synthesis to the
tree step with 8 threads, whose scripts the reorder does not change; run20
places with 12, so its tree differs in detail), ``cts_repair.tcl`` in a
folder of its own, 4 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - scan order
     - margin
     - SI pins below the margin before repair
     - hold cells added
     - setup WNS after (ps)
   * - t0
     - serpentine (release 1.1's flow, at 316db25)
     - 15 ps
     - not measured (the old flow has no profile)
     - 11,110
     - +7.3
   * - t1
     - along the tree
     - 15 ps
     - 769 (15 below 0 ps)
     - 3,150
     - +7.7
   * - t2
     - along the tree
     - 10 ps
     - 186
     - 1,639
     - +7.7

Before repair, the other register and macro inputs below the margin were
1,419 (t1) and 902 (t2); their count below 0 ps is 415 in both, set by
classes (b) to (d). On the unpadded tree the reorder took 11 s; the scan
Manhattan length between flops grew from 47,800 to 59,600 um (the
serpentine's hops are 1.9 um long, a leaf net's 2.4 um, and each chain
crosses about one hop in twenty between leaf nets).

**Expected figures of run20**, against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run19)
     - expected in run20
     - target
   * - hold cells, clock stage
     - 11,733
     - about 2,400 (between t1 and t2)
     -
   * - hold cells, global route
     - 848
     - 400 to 900
     -
   * - hold cells, ECO
     - 5
     - under 50
     -
   * - hold cells, all
     - 12,586
     - 2,800 to 3,400
     - at most 6,000
   * - class (a) / (b) / (c) / (d)
     - 9,854 / 654 / 1,521 / 557
     - under 1,000 / about 650 / about 1,500 / about 550
     -
   * - ``cell_area_um2``
     - 17,140.8
     - about 16,450 (0.0729 um2 a BUFx2)
     - at most 16,750
   * - ``placed_cells``
     - 112,553
     - about 103,500
     - at most 106,000
   * - ``wire_length_um``
     - 792,333
     - 790,000 to 805,000 (longer scan hops, fewer buffered ones)
     - at most 800,000
   * - ``power_mw`` (estimate)
     - 77.34
     - about 77.24 (0.1 mW of hold cells)
     - at most 77.34
   * - setup WNS func SS / hold WNS FF
     - +3.6 / +5.5 ps
     - within a few ps of 1.1; hold above 0 after the ECO at 7 ps
     - 0 / 0

The wire target is the one at risk: the reorder adds about 12,000 um of
flop-to-flop Manhattan length, and how much wire the 9,000 fewer
buffered hops give back was not measured.

Run20: the first release run, void on clock slew
------------------------------------------------

``make signoff THREADS=12 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` in a
clean clone of e48c9df, started at 04:33. The clone was not left alone:
it was pulled to 8714f4f before its tree stage and to 7cc42b1 before its
clock stage read ``scan_order.tcl`` (the clock stage's stamp still held
the older digest, because the stamp did not list that file then), and an
ECO-route test on run17's database, which we had left running, ran
beside it from its start until the kernel's out-of-memory killer stopped
that test at 05:06, during run20's global route (the machine had reached
48 GB). Nothing ran beside run20's detailed route or ECO. The figures
below were read from run20's logs and reports; the machine was replaced
while its sign-off was running, and those logs and the database went
with it.

.. list-table::
   :header-rows: 1

   * - stage
     - run20
   * - clock stage, hold before repair (12 ps margin)
     - SI pins 266 below 12 ps (19 below 0), other inputs 1,093 (415
       below 0)
   * - clock stage, hold cells added
     - 2,049 (run17: 11,733); setup +7.7 ps, hold +11.4 ps after
   * - global route
     - no overflow, 985,555 um of guides (run17: 995,245); 41 SI pins and
       168 others below 12 ps before repair, 212 hold cells added (848);
       setup -1.1 ps after repair on the estimate
   * - detailed route
     - 2,927 s, 40.7 GB, 0 violations
   * - ECO
     - extraction 58 s; repair 269 s, 4.1 GB: 24 hold cells, 378
       threshold swaps kept their wires, 71 nets rerouted, one CHEST
       branch stage removed; route 2,218 s, 41.8 GB, 0 violations
   * - hold cells on the final database
     - 2,285 (12,586 in 1.1)
   * - finish
     - setup +0.18 ps, +5.07 ps after one SLVT swap; hold +6.13 ps;
       102,285 standard cells
   * - own checks read
     - scan shift and four-state pass; worst setup at SS +5.1 ps
       (``u_demap.issue_y_sum[16]``), worst hold at FF +6.1 ps (TRACK's
       loop-state ``wd_in[18]``)
   * - sign-off
     - **clocks FAIL**: clock slew 71.198 ps at TT (limit 60) on 24 of
       19,396 clock pins; the checks read before the machine stopped
       passed; no verdict line was read

All 24 pins were on one leaf net, ``clknet_3_1__leaf_clk_dsp_flops_free_west_net16653``:
a BUFx12f (SLVT) at (60.0, 121.0) um driving 32 SDFHx1 of FRONT's FIFO
read side and its write-pointer synchronizers at x 45 to 59, y 104 to
111 um. The ECO's memory figures above are the ones that ``signoff/pending``
would have listed: the ECO route (41.8 GB) did not stay below the
detailed route (40.7 GB).

Run21: the cause of the slew miss
---------------------------------

Run21 repeated run20 from a clean clone of ea1a754 (run20's final flow)
from 07:26, and reproduced its clock stage exactly (2,049 hold cells, the
same hold profile before repair, the same net names). On its databases,
``scripts/clock_slew.tcl`` (TT views, clock wires at M5 RC on placement,
as the clock stage estimates them) read:

* The clock stage's own slew check had counted nothing. It set
  ``set_max_transition -clock_path 60`` on the clocks and counted
  violators of ``report_check_types -max_slew``, which reports no clock
  pin in this OpenSTA at any limit (it read 0 at 5 ps on run21's tree).
  It read 0 in run17 and run20 alike; release 1.0 and 1.1 passed
  sign-off's slew check (53.1 ps) without it. The pins are now read one
  by one (``clock_pin_slews`` in ``flow/lib/clock.tcl``).
* On the clock stage's database the failing leaf read 51.3 ps at TT, and
  its buffer stood 20.8 um (Manhattan) from the centroid of its 32
  loads, the farthest of the 644 register leaves (68 stand more than
  5 um off, 26 more than 8, 14 more than 10). The tree builder puts an
  H-tree level's buffers at the tree's branch points; free_west's leaves
  are uneven (32, 15, 3 and 2 loads), and the 32 sit off their point.
  Register leaves estimated up to 59.6 ps at TT in the same stage and
  routed under 60 in run20, so the 20 ps that routing added on this net
  came from its long stub. Why the route added that much there was not
  traced: run20's routed database is gone.

The clock stage now moves every register leaf buffer that stands more
than 8 um from its loads' centroid onto that centroid, before any padding
is measured (e8e1974). A trial of the new clock stage on run21's tree
(4 threads, beside run21's global and detailed route) moved 26 buffers:

.. list-table::
   :header-rows: 1

   * - clock stage on run21's tree
     - ea1a754 (run20, run21)
     - e8e1974 (trial)
   * - failing leaf at TT, placement estimate
     - 51.3 ps
     - under 45 ps (not in the list from 45 ps)
   * - register clock pins above 60 ps at SS, estimate (pin by pin)
     - not counted (the old check read 0)
     - 0 (worst 58.0 ps, ``u_demap.u_soft.row_variance``)
   * - hold before repair, SI pins below 0 / 12 ps
     - 19 / 266
     - 21 / 265
   * - hold before repair, other inputs below 0 / 12 ps
     - 415 / 1,093
     - 409 / 1,100
   * - hold cells added
     - 2,049
     - 2,029
   * - setup / hold WNS after the stage (ps)
     - +7.7 / +11.4
     - +5.9 / +11.7

Run21 was stopped in its detailed route at 08:02, and run22 started from
a clean clone of e8e1974 with nothing beside it.

Run22: the release run
----------------------

``make signoff THREADS=12 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` in a
clean clone of e8e1974, from 08:03:46, with nothing beside it but a
memory sampler (``free`` every 30 s). It was not pulled or touched while
it ran. It ended with ``SIGNOFF PASS aisle_demod: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` (the
lock check has no locked files beside a clone, and ``--record`` writes
``runs/signoff.csv`` instead of comparing it) and every own check
passing: scan shift, four-state, idle power, SLVT share, utilization,
clock report, view check, hold cells and floorplan. ``make signoff``
exited 0 after 9,758.6 s (2 h 42 min 39 s, GNU time).

Stages (``build/aisle_demod/logs/resources.txt``; peak resident memory
from GNU time, in GB of 10^6 KB):

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - peak memory (GB)
   * - synthesis
     - 58.5
     - 0.54
   * - floorplan
     - 24.0
     - 1.34
   * - placement
     - 500.9
     - 2.36
   * - clock tree, then clock stage (leaf moves, padding, scan order,
       repair)
     - 43.9, 443.5
     - 2.17, 3.14
   * - global route and repair
     - 319.9
     - 3.74
   * - detailed route
     - 2,763.6
     - **40.45**
   * - ECO extraction, repair
     - 49.3, 185.3
     - 1.11, 4.13
   * - ECO route
     - 2,070.6
     - **42.27**
   * - finish, threshold swaps, GDS
     - 156.1, 104.4, 11.2
     - 3.61, 3.24, 0.90
   * - views (slow, fast, func, shift)
     - 69.0, 65.8, 97.6, 64.2
     - 3.08 at most
   * - sign-off command (beside the own checks)
     - 2,729.3
     - 13.03

The machine's memory in use peaked at 42,687 MiB (``free``), with no swap
at any sample. The clock stage moved the same 26 leaf buffers as the
trial, and its figures equal the trial's (2,029 hold cells, hold before
repair as in the table above); the global route had no overflow
(985,559 um of guides) and its repair added 245 hold cells, from 37 SI
pins and 206 other inputs below 12 ps, none below 0. The detailed route
and the ECO's route each ended with 0 violations. The ECO returned 378
clk_fe and clk_ring buffers to LVT with their wires kept, took one
padding stage off CHEST (the latest branch on the routed extraction,
13.6 ps after the next), added 12 hold cells and rerouted 40 nets. The finish read setup
+3.98 ps and hold +6.70 ps and swapped no cell to SLVT.

Hold cells by stage and class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_cells.tcl`` on run22's final database (own check, func,
FF, the final extraction), against release 1.1 (run19, from the
classification and stage counts above) and the plan:

.. list-table::
   :header-rows: 1

   * - hold cells
     - release 1.1 (run19)
     - plan for 1.2
     - release 1.2 (run22)
   * - clock stage
     - 11,733
     - about 2,400
     - 2,029
   * - global route
     - 848
     - 400 to 900
     - 245
   * - detailed route
     - 0
     -
     - 0
   * - ECO
     - 5
     - under 50
     - 12
   * - all (target at most 6,000)
     - 12,586 (917.5 um2)
     - 2,800 to 3,400
     - **2,286** (166.7 um2)
   * - (a) scan shift inside a region
     - 9,854
     - under 1,000
     - 306 (clock stage 270, global route 36)
   * - (b) SRAM inputs
     - 654
     - about 650
     - 320 (291, 21, ECO 8)
   * - (c) buses between regions or units
     - 1,521
     - about 1,500
     - 1,064 (974, 87, ECO 3); CHEST to DEMAP 456, FRONT to FFT 409
   * - (d) other
     - 557
     - about 550
     - 596 (494, 101, ECO 1)

The scan hops lost 97% of their cells, as planned. Classes (b) and (c),
which the plan left alone, fell by 51% and 30%. The lower margin (12 ps
for 15) applies to every path, which the plan did not count for them;
how much of the drop it explains was not traced. Class (d) grew by 39
cells; that was not traced either. The stages came in below the plan, the global
route most (245 for 400 to 900), because the reordered chains left only
37 SI pins below the margin there.

Before and after
~~~~~~~~~~~~~~~~

Sign-off's figures (5% OCV, TNS 0 everywhere; SRAM paths and power are
estimates on the typical-only SRAM views), run19 from ``runs/eco2.rst``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run19)
     - plan for 1.2
     - release 1.2 (run22)
     - target
   * - ``cell_area_um2``
     - 17,140.8
     - about 16,450
     - 16,408.1
     - at most 16,750
   * - ``placed_cells``
     - 112,553
     - about 103,500
     - 102,449
     - at most 106,000
   * - ``wire_length_um``
     - 792,333
     - 790,000 to 805,000
     - 790,648.7
     - at most 800,000
   * - ``power_mw``, workload at TT (estimate)
     - 77.341
     - about 77.24
     - 77.060
     - at most 77.34
   * - setup WNS func, SS / TT / FF (ps)
     - +3.6 / +140.4 / +201.7
     - within a few ps of 1.1
     - +4.0 / +137.9 / +195.6
     - 0
   * - setup WNS shift, SS / TT / FF (ps)
     - +6,475.8 / +6,636.4 / +6,721.8
     -
     - +6,516.8 / +6,656.9 / +6,729.7
     - 0
   * - hold WNS func and shift, SS / TT / FF (ps)
     - +17.2 / +8.8 / +5.5
     - above 0
     - +26.8 / +15.7 / +6.7
     - 0
   * - output setup func, SS / TT / FF (ps)
     - +193.7 / +287.8 / +324.6
     -
     - +134.3 / +268.9 / +337.6
     - 0
   * - output hold func, SS / TT / FF (ps)
     - +92.9 / +60.8 / +42.1
     -
     - +92.5 / +60.9 / +42.5
     - 0
   * - clock slew at TT, clk_dsp port skew (ps)
     - 53.1, 16.3 (run14, release 1.0's tree)
     -
     - 57.4, 16.2
     - 60, 45.5
   * - IR drop (estimate)
     - 1.72% (run14)
     -
     - 1.77%
     - 3%
   * - mutants caught, control mutants
     - 28 of 30, 18 of 20 (run14)
     -
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20
   * - peak memory, detailed route / ECO route (GB)
     - 41.4 / 44.1 (run17's release 1.0 route and ECO)
     - ECO below the route
     - 40.45 / 42.27
     - ECO below the route
   * - verdict
     - SIGNOFF PASS (29 passed)
     -
     - SIGNOFF PASS (27 passed with ``--record``)
     -

The hold cells' share of ``power_mw`` and the worst paths are below. The
worst output setup is now ``scan_out[11]`` in func at 134.3 ps at SS,
from ``u_fft.count[6]``, the new end of chain 11 (release 1.1's worst
output setup was 193.7 ps): the chain ends sit near the median arrival
and their port buffers, but the func path from a chain end to its
``scan_out`` port is an ordinary register output now.

Power of the hold cells, run22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``BUILD_DIR=build/aisle_demod SIGNOFF_DIR=build/signoff/aisle_demod
scripts/hold_power.sh`` on run22's database with the workload activity
of its own sign-off run (TT; an estimate, since the SRAM views are
typical-only): the 2,286 hold cells take 0.071 mW, 0.30% of the
standard-cell power of 23.40 mW and 0.09% of ``power_mw`` (77.060 mW);
class (a) 0.007, (b) 0.014, (c) 0.023, (d) 0.027 mW. Release 1.1's
12,586 took 0.300 mW (1.27% and 0.39%). The plan predicted about
0.1 mW of hold-cell power and a ``power_mw`` of about 77.24 mW; the
measured drop of 0.28 mW is 0.23 mW from the hold cells and the rest
from the other changes of the rebuild (tree, scan wires, repair), which
were not split further.

Worst paths, run22
~~~~~~~~~~~~~~~~~~

``openroad -exit -no_init -threads 2 scripts/worst_paths.tcl`` on run22's
final database (func constraints, both SPEFs, 5% OCV, one session), after
the release run. Own figures; the command's timing check is the judged
one, and it read the same worst endpoints (+4.0 ps setup at SS, +6.7 ps
hold at FF)::

    setup, slow corner, mode func, ten worst endpoints
    endpoint                                             startpoint                                           launch       capture       slack ps
    u_demap.issue_y_sum[16]$_DFF_P_/D                    u_demap.slot_select[1]$_SDFF_PP0_/QN                 u_demap      u_demap            4.0
    u_chest.u_update.diff_q_q[15]$_DFF_P_/D              u_chest.update_select[26]$_SDFF_PN0_/QN              u_chest      u_chest            6.8
    u_chest.u_update.diff_q_q[16]$_DFF_P_/D              u_chest.update_select[26]$_SDFF_PN0_/QN              u_chest      u_chest            7.3
    u_demap.u_soft.metric_l1_i[26]$_DFF_P_/D             u_demap.u_soft.sum_z_i[26]$_DFF_P_/QN                u_demap      u_demap           12.0
    u_demap.issue_g_difference[15]$_DFF_P_/D             u_demap.slot_select[6]$_SDFF_PN0_/QN                 u_demap      u_demap           13.7
    u_demap.issue_y_sum[14]$_DFF_P_/D                    u_demap.slot_select[1]$_SDFF_PP0_/QN                 u_demap      u_demap           14.9
    u_demap.u_soft.sum_z_q[26]$_DFF_P_/D                 u_demap.u_soft.row_pair[71]$_DFF_P_/QN               u_demap      u_demap           15.1
    u_demap.issue_g_sum[15]$_DFF_P_/D                    u_demap.slot_select[2]$_SDFF_PP0_/QN                 u_demap      u_demap           15.9
    u_demap.issue_y_sum[15]$_DFF_P_/D                    u_demap.slot_select[1]$_SDFF_PP0_/QN                 u_demap      u_demap           16.0
    u_demap.u_soft.level_l2_i[25]$_DFF_P_/D              u_demap.u_soft.metric_l1_i[26]$_DFF_P_/QN            u_demap      u_demap           16.7
    

    hold, fast corner, mode func, five worst endpoints
    endpoint                                             startpoint                                           launch       capture       slack ps
    u_track.u_port.u_loop_state.u_macro/wd_in[15]        u_gate_ctrl.u_ls_data_lo.q[15]$_SDFF_PN0_/QN         u_gate_ctrl  u_track            6.7
    u_track.u_port.u_loop_state.u_macro/wd_in[50]        u_gate_ctrl.u_ls_data_hi.q[18]$_SDFF_PN0_/QN         u_gate_ctrl  u_track            6.7
    u_track.u_port.u_loop_state.u_macro/wd_in[39]        u_gate_ctrl.u_ls_data_hi.q[7]$_SDFF_PN0_/QN          u_gate_ctrl  u_track            6.8
    u_track.u_port.u_loop_state.u_macro/wd_in[52]        u_gate_ctrl.u_ls_data_hi.q[20]$_SDFF_PN0_/QN         u_gate_ctrl  u_track            6.9
    u_chest.u_est_bank1.u_macro/we_in                    u_chest.bank_write_enable[1]$_SDFF_PN0_/QN           u_chest      u_chest            6.9
    

Against release 1.1 (run19, ``runs/eco2.rst``): the worst setup endpoint
moves from lane 4's ``llr_data[32]`` (+3.6 ps) to DEMAP's
``issue_y_sum[16]`` (+4.0 ps); CHEST's ``diff_q_q`` stays second. The
five worst hold endpoints are now TRACK's loop-state SRAM inputs from
``u_gate_ctrl`` and CHEST's bank-1 write enable (+6.7 to +6.9 ps), where
release 1.1's were scan hops and DEMAP inputs at +5.5 to +7.6 ps: no scan
hop is among them. These are class (b) SRAM inputs, just under the ECO's
7 ps repair margin (on its own view), four of them on the loop-state file
whose launching flops sit on the free branch, as the plan found.

Route memory
~~~~~~~~~~~~

The ECO now runs in three sessions (extraction, repair, route), the
route reading the repaired database with no timer loaded, and a
threshold swap keeps its net's wires. In run22 the repair rerouted 40
nets and kept the wires of 378 swapped cells (release 1.0's ECO, run17:
428 nets rerouted). The peaks (GNU time) were 40.45 GB in the detailed
route and 42.27 GB in the ECO's route (run20: 40.7 and 41.8 GB), with
nothing else running; the target, the ECO below the route, is missed by
1.8 GB and stands in ``signoff/pending``. The ECO's route took 2,071 s
against the route's 2,764 s, so it still works through every route
window. The likely reason, from ``runs/eco1.rst`` (Memory of the
detailed router) and not measured here: the router builds each window
with the wires around it loaded, and the ECO's database carries every
net's wires from the start, where the first route starts from guides
alone. Routing only the windows that
hold a changed net, or a held route as in release 1.1, would be the next
step; neither was tried here.

Targets
~~~~~~~

* **Chain length.** The chains keep the flops and ports that placement
  gives them (the floorplan check reads those), so chain 0 (clk_fe) holds
  2,643 flops in release 1.2 as in release 1.1. The target asks for no
  chain longer than 2,642 flops, which is release 1.1's hop count on that
  chain (2,643 flops, 2,642 hops; the hold hop table above). Nothing grew,
  but the figure as written is not met; it stands in ``signoff/pending``
  rather than being met by moving a flop to another tree.
* **Memory.** Missed; above.
* Every other target of the release is met on run22 (README, Status).

Release verdict and drc windows, run22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release run, from ``/work/main`` at the commit that records
run22 (build folder linked to run22's), with the locked files beside it:
``signoff run signoff/aisle_demod.toml --release -j 4 --out
build/signoff/release12`` read ``SIGNOFF PASS aisle_demod: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults`` in 2,630 s
(12.1 GB). The lock check passed and the record check compared 21
figures with ``runs/signoff.csv`` (run22's rows). ``signoff/pending``
held only the project's own two rows (ECO route memory, chain length).

Beside it, ``signoff run signoff/aisle_demod.toml --only drc --seed N -j
2 --out build/signoff/drc12_seedN`` ran for N = 2 to 6, each reading
``PASS drc 3 of 3 items passed`` in 1,769 to 1,874 s (3.7 GB each), with
42,968 to 44,724 markers in the 16 rules that stock blocks break too,
which the command does not judge. ``scripts/drc_windows.py`` over the
release draw and the five::

    build/signoff/release12/drc: 129 windows, 129 distinct
    build/signoff/drc12_seed2/drc: 129 windows, 129 distinct
    build/signoff/drc12_seed3/drc: 129 windows, 129 distinct
    build/signoff/drc12_seed4/drc: 129 windows, 129 distinct
    build/signoff/drc12_seed5/drc: 129 windows, 129 distinct
    build/signoff/drc12_seed6/drc: 129 windows, 129 distinct
    distinct windows over all folders: 371

So the deck was clean on 371 of the 644 windows of release 1.2's
database (at least 355 asked for); the other 273 windows, 42% of the
die, were not checked by it.
