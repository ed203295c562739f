Fourth clock tree: gates where the builder roots them, shorter arms
===================================================================

The clk_dsp tree of the third route (commit b4bc4c7, built by the same
clock scripts as 36a6009) reached 588.6 ps of insertion and 207.7 ps
of skew at the slow corner, and 401.9 ps and 153.2 ps at the fast one,
against limits of 350 ps and 80 ps. Figures here are at the slow corner,
with placement parasitics and the platform's clock wire RC (51 ohm/um) as
the clock report uses them, unless a line says otherwise.

Where the time went
-------------------

A scratch script (not kept) walked every clk_dsp sink back to the port on
the third tree's ``4_cts.odb`` and split its arrival by stage. Mean of
each region, ps:

.. list-table::
   :header-rows: 1

   * - region
     - trunk to tap output
     - regional gate
     - tree above local gates
     - local gate
     - group padding
     - tree below local gates
     - mean leaf
   * - FFT
     - 304.2
     - 30.1
     - 187.7
     - none
     - none
     - none
     - 522.3
   * - TRACK
     - 328.8
     - 23.0
     - 163.6
     - none
     - none
     - none
     - 515.6
   * - CHEST
     - 197.8
     - 27.1
     - 122.4
     - 13.7
     - 73.4
     - 61.3
     - 496.1
   * - DEMAP
     - 196.4
     - 35.7
     - 70.4
     - 22.0
     - 91.0
     - 93.1
     - 509.7
   * - FRONT
     - 279.6
     - 29.5
     - 45.4
     - 26.3
     - 30.9
     - 104.3
     - 516.7
   * - free
     - 365.8
     - none
     - 2.9
     - 19.8
     - 50.7
     - 57.0
     - 500.2

The trunk column holds the branch padding at the centre, 3 to 11
BUFx16f stages of 18.5 ps. Without it the trunk takes about 130 to
200 ps to the tap output: 31 ps to the entry buffer's output, 21 ps of
wire to the centre, 36 ps in the centre buffer, then 20 to 36 ps of arm
wire and 30 to 53 ps in the BUFx4 tap. The subtrees are five to eight
buffers deep at 25 to 30 ps a level. Every branch is then padded to the
slowest one, so the insertion delay is the slowest branch's own latency
(DEMAP and CHEST at about 450 ps before padding) plus its spread.

Three faults stood out in the paths of the earliest and latest sinks:

* The tree builder moves the driver of every listed net to the middle of
  its sinks' box, but only after the net above it has been wired to the
  old place. The regional gates moved 20 to 50 um from their taps (the
  BUFx4 taps then took 40 to 53 ps), and local gates moved up to 100 um
  from their parent leaf (a 65 ps wire in front of DEMAP's
  ``u_soft.u_cg_spread``).
* Leaves hung on branch points 100 um away. An FFT leaf at (25, 202) was
  driven from (38, 113), 52 ps of wire, and a TRACK leaf at (139, 179)
  from (85, 224), 98 ps, because the default unbalance ratio forces the
  halves of a branch to share the clusters nearly equally and because
  obstruction-aware placement pushes branch buffers out of the estimate
  banks to their corners.
* The free taps' own registers had no tree and no padding. The tree
  builder skips a net that a buffer drives, and the group padding looked
  only for a ``_regs`` net, so the packer's read pointer stayed at
  381 ps against a branch mean of 500 ps (157 ps of spread).

Two smaller ones: the padding was measured with the tree builder's M5
wire RC, so the report saw the branches 26 ps apart where the stage saw
5, and a SRAM clock pin (25 fF) on a shared leaf net slowed that net's
flops and itself arrived up to 46 ps after its region.

What changed
------------

``cts.tcl``:

* Every clock gate, regional and local, is placed before the tree is
  built at the middle of the box of its loads (of its gate loads where
  it has any), so the builder has nothing left to move. The tap and the
  enable flop follow the regional gate, and are moved again if the
  builder still shifts it.
* Arms longer than 80 um get a BUFx24 relay halfway along the centre
  band, and the entry and centre buffers are BUFx24 (the same input load
  as BUFx16f).
* The builder gets ``-clustering_unbalance_ratio 0.9`` and
  ``-no_obstruction_aware``, clusters of up to 30 sinks within 60 um on
  BUFx16f leaves, and local gates clustered only within 20 um.

``cts_repair.tcl``:

* The clock wires keep the platform RC that the report uses.
* Registers on a free tap get a BUFx12f driver of their own, which the
  group padding can then delay like any register tree.
* The SRAM clock pins are hung after the group padding, on the net
  within 40 um whose loads arrive closest below the region's mean less
  25 ps and one buffer, each through a BUFx8 of its own, and then padded
  with BUFx2 stages as before.
* Padding rounds down in every round but the last, with a stage of
  18.5 ps, because the 15 ps guessed before made the second round
  overshoot by 35 ps and the third round added that to every other
  branch.

``flow/lib/clock.tcl`` gains ``place_gate`` and ``place_enable`` and
loses ``drives_flops``, which nothing uses any more.

Results
-------

The new scripts were run on the placement that the third tree was built
on (``3_place.odb`` of commit b4bc4c7, written at 13:40), so that the two
trees differ only by the clock stage. The second step was run in two
pieces, the same commands as ``cts_repair.tcl`` up to the end of the tap
padding and then from the repair on, because full runs were stopped
four times when the machine ran short of memory beside a detailed
route. The clock report, ``STAGE=4_cts``, gives::

    clk_dsp   insertion  524.4 (limit 350) FAIL   skew   93.9 (limit 80) FAIL
              earliest u_chest.u_est_bank1.u_macro/clk, latest u_chest.free$_SDFF_PN0_/CLK
    clk_dsp   insertion  353.7 (limit 350) FAIL   skew   89.6 (limit 80) FAIL

Before is the third tree (b4bc4c7, the clock scripts of 36a6009),
after is the clock stage of commit 660c782 without the spread padding
chains.

.. list-table:: clk_dsp, latest leaf and skew by region (ps)
   :header-rows: 1

   * - region
     - slow, before
     - slow, after
     - fast, before
     - fast, after
   * - FRONT
     - 578.7, 71.7
     - 486.4, 42.9
     - 395.1, 82.0
     - 314.5, 36.7
   * - FFT
     - 588.6, 84.4
     - 506.8, 75.6
     - 401.9, 74.8
     - 335.2, 58.8
   * - TRACK
     - 545.7, 50.4
     - 507.7, 46.1
     - 366.6, 47.5
     - 339.8, 41.7
   * - CHEST
     - 568.7, 93.2
     - 524.4, 93.9
     - 369.0, 84.6
     - 353.7, 89.6
   * - DEMAP
     - 547.0, 65.1
     - 498.8, 55.5
     - 357.9, 71.9
     - 325.1, 44.9
   * - free
     - 537.6, 156.6
     - 489.3, 38.5
     - 356.3, 107.6
     - 336.3, 44.2
   * - all (limits 350, 80)
     - 588.6, 207.7
     - 524.4, 93.9
     - 401.9, 153.2
     - 353.7, 89.6

.. list-table:: Other figures of the report and of the repair
   :header-rows: 1

   * - item
     - before
     - after
   * - mean leaf, slow and fast (ps)
     - 507.5, 321.8
     - 471.9, 301.4
   * - spread of the region means, slow (ps)
     - 26.3
     - 14.6
   * - macro clock advance, smallest and largest, slow (ps)
     - -45.9, 13.4
     - 12.4, 27.0
   * - clk_fe, slow insertion and skew (ps)
     - 236.5, 47.8
     - 236.4, 43.3
   * - clk_ring, slow insertion and skew (ps)
     - 99.4, 3.1
     - 93.8, 2.7
   * - setup WNS after repair, slow (ps)
     - +5.5
     - +7.5
   * - hold WNS after repair, fast (ps)
     - -81.9
     - -88.4
   * - hold buffers
     - 7,805
     - 1,274
   * - standard cells after the stage
     - 115,196
     - 112,151

The same scripts, run whole on the placement that the main flow wrote at
17:08 from 36a6009 (run route4), against the tree that route4 built on it:

.. list-table:: clk_dsp on the placement of 36a6009 (ps)
   :header-rows: 1

   * - item
     - route4
     - new scripts
   * - slow, insertion and skew
     - 614.3, 199.8
     - 525.1, 87.6
   * - fast, insertion and skew
     - 399.9, 131.9
     - 356.7, 78.1
   * - widest region, slow
     - free 157.9, CHEST 109.2
     - TRACK 87.6, FFT 71.7
   * - macro clock advance, slow
     - -25.6 to 8.0
     - 9.0 to 27.5
   * - setup WNS after repair
     - +8.0
     - +2.6
   * - hold WNS and TNS after repair
     - -49.5, -1,994
     - -81.7, -9,324
   * - hold buffers
     - 9,889
     - 148
   * - standard cells after the stage
     - 115,611
     - 113,075

On this placement the skew limit holds at the fast corner. TRACK is the
widest region. Its gate went to x = 121 um, against 82 um on the older
placement, so the box of its flops must reach much further east. That was
not looked into.

In these hand runs the hold repair stopped (RSZ-0064) after far fewer buffers than before, and
leaves more behind: hold TNS of -9,163 ps and -9,324 ps against -4,013 ps
and -1,994 ps. The worst endpoints are ``SI`` pins fed from ``scan_in``
ports or from a scan neighbour in another part of the same region, so
the fewer buffers do not all come from the smaller skew. The route
stage's repair has not been run on these trees.

The share of clk_dsp flops behind the five gates is unchanged at 94.1%
(0.5% clocked on every cycle). Setup repair started from -78.7 ps on 216
endpoints and ended without a violation. Hold repair found 11,214
endpoints at -118.6 ps and stopped at RSZ-0064 with 1,274 buffers. The
worst hold paths left run from ``scan_in`` ports (their minimum input
delay is 0 against the mean arrival) and along scan chains inside CHEST,
where launch and capture flops are up to 110 ps apart at the fast
corner.

The limits still fail. The slowest branch before padding is now DEMAP at
464 ps (FRONT 458, CHEST 421), and the other branches are padded up to
it. The trunk reaches the latest gate input at 308 ps, and the subtrees
below the gates still take 180 to 316 ps. CHEST's register tree, 2,319
flops spread over both estimate channels and the centre band (about
130 by 210 um), is 94 ps wide on its own and sets both the skew and the
latest leaf. Reaching 350 ps would take about 170 ps more off the
slowest branches, which padding cannot give.

Not finished or not checked
---------------------------

* The figures rest on placement parasitics and the platform's clock RC.
  No tree of these scripts has been routed or extracted, so the M6 and
  M7 trunk rule is still unchecked, and every clock net still routes on
  M4 to M7.
* The runs above were made with ``openroad`` by hand in a separate
  worktree. Run6 below went through ``make``.
* The gates now sit at the middle of their loads' box rather than at the
  centroid that the specification names. The tree builder put them there
  before as well, after the fact.
* No timing of the regional enables into the moved gates was checked. The
  enable flops still sit beside their gates.
* Ideas measured but not kept in the flow: clusters of 30 without the
  other settings gained about 10 ps, and BUFx16f leaves alone changed
  little. Ideas not tried: a tree built by script below the large local
  gates (``u_chest.u_smooth``, ``u_front.u_cg_pipe``), and a separate
  tree for each estimate channel of CHEST.

Through the flow: run6
----------------------

Commit 660c782 takes these scripts, lays each branch's padding stages
out along its arm (``spread_branch``), and buffers every port at
placement. Run6 built it through ``make`` on the netlist of c8de48f, 4
threads, and reached global route. Its clock report on ``4_cts.odb``
(placement parasitics)::

    clk_dsp   insertion  522.8 (limit 350) FAIL   skew  139.8 (limit 80) FAIL
    clk_dsp   insertion  359.9 (limit 350) FAIL   skew  107.4 (limit 80) FAIL

The branch means end within 10 ps (461 to 471 ps at the slow corner).
The skew is wider than in the hand runs because DEMAP now spreads over
116.8 ps (earliest ``u_demap.u_soft.spread[129]`` at 383 ps) and FFT over
88.7 ps, which was not looked into.

.. list-table:: run6, slow corner setup and fast corner hold (ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - standard cells
   * - placement
     - +9.6
     - -14.3
     - 96,797
   * - clock tree and repair (8,633 hold buffers)
     - +7.1
     - -72.6
     - 111,934
   * - global route, before repair
     - -45.0 (TNS -1,866)
     - -33.5
     -
   * - global route, after repair (502 hold buffers)
     - -0.4 (TNS -0.7)
     - +5.0
     - 112,510

The named-path report on run6's ``5_1_groute.odb`` (placement
parasitics) gives the regional enables into the moved gates 227 ps
(DEMAP) to 379 ps of slack, the SRAM reads at least 223 ps, and the SRAM
input hold 6.5 ps (``u_fft_bank0``) to 31.0 ps at the fast corner.

So the tree stage's hold repair behaves as before when the stage runs
whole (the 148 buffers above came from the split hand run), and the
global route's repair closes hold. Global route had no overflow, with
4,150 fewer cells than run5 on the same netlist.

The detailed route of run6 (10 threads, 1 h 12 min, peak 42.2 GB) ended
its eight passes with 18 markers, against 215 in the fourth route::

    pass      0      1      2    3   4   5   6   7   8
    markers  22,634  2,233  1,117  80  45  45  19  18  18

The knot at the centre is gone. Every marker left is Rect Only on M4 or
M5 at a jog of a double-width trunk wire: at the clk_dsp pin, on the
entry buffer's net, and on TRACK's arm and padding net. Commit 2ff7f4b
takes the double width off the trunk (the kit's width rules forbid it),
which should remove these as well. No sign-off run, ECO or extraction
was made on this database.
