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
