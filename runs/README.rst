Runs
====

Each row is one run of the flow on the full design. The fourth run was
stopped (``place5.rst`` says why). Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derate and 27 ps uncertainty, from
the stage's own report with estimated parasitics unless a column says
otherwise. Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - place1 (``place1.rst``)
     - working tree on 9f443c4
     - placement
     - -1,358.9
     - -307,260
     - -13.8
     - 0 (global route)
     - not run
     - 35,325
   * - place2 (``place2.rst``)
     - 2e01e0b
     - placement
     - -384.8
     - -27,720
     - -14.4
     - not run
     - not run
     - 34,169
   * - place3 (``place3.rst``)
     - 8183bc6
     - placement
     - -197.5
     - -4,109
     - -13.5
     - not run
     - not run
     - 34,153
   * - place5 (``place5.rst``)
     - 9a88eae and the delay-driven script
     - placement and setup repair
     - +9.8 (-280.7 before repair)
     - 0
     - -14.2
     - not run
     - not run
     - 35,847
   * - place6 (``place6.rst``)
     - d964910
     - placement and setup repair
     - +10.1 (-145.6 before repair)
     - 0
     - -14.1
     - not run
     - not run
     - 34,177
   * - cts_stock (``cts_stock.rst``)
     - d964910, scratch clock script
     - stock clock tree, exploratory
     - -483.0
     - -61,886
     - -665.6
     - not run
     - not run
     - not counted
   * - cts1 (``cts.rst``)
     - 75b88b3
     - scripted trunk, branch padding, repair
     - +4.2
     - 0
     - -91.0
     - not run
     - not run
     - 113,725 cells
   * - cts2 (``cts.rst``)
     - d892723
     - trunk, group and branch padding, repair
     - -0.6
     - -0.6
     - -64.3
     - not run
     - not run
     - 36,047 (115,440 cells)
   * - route1 (``route1.rst``)
     - cts2
     - global route and repair; detailed route stopped (DRT-0255)
     - -0.6 (global-route parasitics)
     - -0.9
     - -2.9
     - 0
     - not reached
     - 116,610 cells
   * - cts3 (``cts.rst``)
     - 6f790b8
     - the routed tree: trunk, group and branch padding, repair
     - +9.8
     - 0
     - -85.7
     - not run
     - not run
     - 115,208 cells
   * - route2 (``route2.rst``)
     - 6f790b8
     - global route and repair; detailed route stopped in its third pass
     - -2.7 (global-route parasitics)
     - -3.3
     - -0.1
     - 0
     - 21,968 router markers when stopped
     - 116,658 cells
   * - route3 (``route3.rst``)
     - b4bc4c7
     - global route and repair; detailed route stopped in its ninth pass
     - -1.4 (global-route parasitics)
     - -3.0
     - -5.1
     - 0
     - 180 router markers when stopped
     - 116,075 cells
   * - logic1 (``logic1.rst``)
     - b4bc4c7, 5_1_groute
     - sign-off logic, placement, macro and grid checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 17,452 um2 cell area
   * - logic2 (``logic1.rst``)
     - ed47c5e (synthesis with -nofsm, not kept), 2_floorplan
     - sign-off size, equiv and rtl checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 90,384 synthesized cells
   * - logic3 (``logic3.rst``)
     - 36a6009 with the synthesis of c8de48f, 2_floorplan
     - sign-off rtl check
     - not run
     - not run
     - not run
     - not run
     - not run
     - 90,705 synthesized cells
   * - route4 (``route4.rst``)
     - 36a6009
     - whole flow to GDS without the ECO stage, whole sign-off run (SIGNOFF FAIL)
     - -2.9 (sign-off, extracted)
     - -7.4
     - -19.3 (SS), -12.4 (FF)
     - 0
     - 215 router markers; 6,665 deck markers in a fifth of the die
     - 116,514 cells
   * - run5 (``route4.rst``, ``cts2.rst``)
     - c8de48f
     - global route; detailed route stopped in its second pass for memory
     - -0.7 (global-route parasitics)
     - -0.7
     - +1.8
     - 0
     - 22,463 router markers after the first pass
     - 116,663 cells
   * - run6 (``cts2.rst``)
     - 660c782
     - new clock stage through detailed route
     - -0.4 (global-route parasitics)
     - -0.7
     - +5.0
     - 0
     - 18 router markers, all Rect Only on the double-width trunk
     - 112,510 cells
   * - grid_drc (``grid_drc.rst``)
     - bf67ddb, 2_floorplan
     - sign-off drc on the floorplan's GDS
     - not run
     - not run
     - not run
     - not run
     - no V6 or M6 width marker (14,127 and 166 before)
     - 90,705 synthesized cells
   * - run8 (``route5.rst``)
     - e05e4c9
     - ``make signoff`` from empty through the detailed route; the ECO stage failed
     - -0.1 (finish stage, extracted, without the ECO)
     - -0.1
     - -5.2
     - 0
     - 0 router markers
     - 113,382 cells
   * - route5, run9 (``route5.rst``)
     - run8's route, ECO stage of 5a61de4 and a hand fix of one cell
     - ECO, finish, GDS, views, whole sign-off run (SIGNOFF FAIL)
     - +5.8 (sign-off, extracted)
     - 0
     - -0.2 (FF, one SI pin)
     - 0
     - 0 router markers; drc clean in 129 of 644 windows
     - 113,563 cells
   * - cts3 (``cts3.rst``)
     - c1e3f0e on the branch tree_dev, run6's placement
     - next clock stage, two versions and an LVT variant, not in the flow
     - +4.7 (after the stage's repair)
     - 0
     - -63.6
     - not run
     - not run
     - 111,866 cells
   * - run10 (``route5.rst``)
     - run9's ECO result, ECO stage of 24c4068
     - second ECO round, finish; whole sign-off run (SIGNOFF FAIL: clocks open)
     - +5.8 (sign-off, extracted)
     - 0
     - +2.3 (FF)
     - 0
     - 0 router markers; drc clean in 129 of 644 windows
     - 113,582 cells
   * - route6, run11 (``route6.rst``)
     - 9ebb5de (synthesis to the ECO's route by ``make``; ECO on its
       third attempt, 8671005)
     - ``make`` from empty to the ECO stage and finish; ECO route stage
       stopped; swap stage (e965ed0), views, two whole sign-off runs and
       own checks by hand (SIGNOFF FAIL: first run slack and clocks,
       second run clocks only, on a stale pending row; third run
       SIGNOFF PASS, own clock report failing)
     - +3.4 (sign-off, extracted, after the swap; -0.05 before)
     - 0
     - +0.08 (FF)
     - 0
     - sign-off routing clean, drc clean in 129 of 644 windows; 167
       markers in the router's report of the ECO's route
     - 114,053 cells
   * - cts4 (``cts4.rst``)
     - run12's placement, study scripts on the branch ``tree5``
       (a86ef58, 06134ac)
     - clock stage only, three trees judged on a global-route estimate;
       not in the flow
     - +4.9 (best tree, stage repair)
     - 0
     - -4.6
     - not run
     - not run
     - 112,619 cells
   * - route7, run12 (``route7.rst``)
     - fedad4a
     - ``make route`` and ``make signoff`` from an empty folder on a new
       machine, nothing by hand (SIGNOFF PASS, own clock report failing)
     - +6.6 (sign-off, extracted)
     - 0
     - +1.3 (FF)
     - 0
     - sign-off routing clean, router's report of the ECO's route 0
       markers, drc clean in 129 of 644 windows and in 355 distinct
       windows over five draws
     - 116,475 cells
   * - cts5 (``cts5.rst``)
     - working tree on 1475a6e, then 773e542
     - clock stage only on run12's placement, four trees judged on a
       global-route estimate (best 370.1 / 78.2 ps at SS)
     - +9.2 (stage repair)
     - 0
     - -2.3
     - not run
     - not run
     - 111,274 cells
   * - route8, run13 (``route8.rst``), release 1.0
     - 773e542 through the detailed route, f8d8392 from the ECO on
     - ``make signoff`` in a fresh clone from an empty folder, ECO on
       redone after the first finish failed hold (SIGNOFF PASS, own clock
       report failing at 351.1 ps)
     - +4.6 (sign-off, extracted)
     - 0
     - +5.5 (FF)
     - 0
     - sign-off routing clean, router's report of the ECO's route 0
       markers, drc clean in 129 of 644 windows
     - 112,541 cells
   * - route9, run14 (``route9.rst``), release 1.0
     - 4ae13e6 from the ECO on, on route8's stages through the detailed
       route
     - ``make signoff`` in a fresh clone; the ECO takes a stage off CHEST
       (SIGNOFF PASS, every own check passing, make signoff exits 0)
     - +4.6 (sign-off, extracted)
     - 0
     - +5.5 (FF)
     - 0
     - sign-off routing clean, router's report of the ECO's route 0
       markers, drc clean in 129 of 644 windows
     - 112,535 cells
   * - eco1, run16 (``eco1.rst``), release 1.1
     - bc2d15c, from an empty folder (power name fixed at 293ed51)
     - ``make signoff``: release 1.0 rebuilt, then the clamp ECO on its
       final database (18 cells, 0 moved); SIGNOFF FAIL on the goal
       ``nets_rerouted`` (95 against 48), every own check passing
     - +4.6 (sign-off, extracted)
     - 0
     - +5.4 (FF)
     - 0
     - sign-off routing clean, ECO route 0 markers, drc clean in 368 of
       644 windows over six draws
     - 112,553 cells
   * - eco2, run17 (``eco2.rst``), release 1.1
     - fd0ab6c, release 1.0 from an empty folder (b53c27f, flow unchanged)
     - ``make signoff``: release 1.0 SIGNOFF PASS again; the clamp ECO
       with the held route (only the 66 planned nets rewired, 18 cells,
       0 moved); SIGNOFF FAIL on routing and drc (eight M2/M3
       corner-to-corner pairs between new and held wires) and on the goal
       ``nets_rerouted`` (66 against 48, bound since corrected to 66),
       every own check passing
     - +4.6 (sign-off, extracted)
     - 0
     - +5.5 (FF)
     - 0
     - eight corner-spacing pairs in the routing check, five in the drc
       deck's 129 windows; held route 0 markers
     - 112,553 cells
   * - eco3, run18 and run19 (``eco2.rst``), release 1.1
     - 858cd1c (run18) and fdc697f (run19), on run17's release 1.0
       database
     - run18: diagonal spacing of 20 nm on M2/M3 in the scratch route's
       LEF copy and lane 5's lower NOR3 by its flop; SIGNOFF FAIL on
       routing only (two nearly aligned corner pairs). Run19: a second
       scratch route with keepouts at such pairs; SIGNOFF PASS, 29
       passed, goals met (``nets_rerouted`` 66 of 66)
     - +3.6 (sign-off, run19)
     - 0
     - +5.5 (FF)
     - 0
     - run19: sign-off routing clean, held routes 0 markers, drc clean in
       129 of 644 windows, and in 368 of 644 over six draws (seeds 2 to
       6 run after the release run)
     - 112,553 cells
   * - hold1, run20 (``hold1.rst``), release 1.2's first run
     - e48c9df, clone pulled to 8714f4f before the tree and to 7cc42b1
       before the clock stage
     - ``make signoff``: scan order along the tree, hold margins of
       12 ps; sign-off's clocks check failed (clock slew 71.2 ps at TT on
       one free_west leaf); the machine was replaced during sign-off, so
       no verdict line was read
     - +5.07 (finish, extracted)
     - 0
     - +6.13 (finish)
     - 0
     - router's reports 0 markers in the route and the ECO's route
     - 102,285 standard cells, 2,285 hold cells
   * - hold1, run21 (``hold1.rst``)
     - ea1a754 (run20's final flow), clean clone
     - repeated run20 to the detailed route to find the slew miss's
       cause; stopped in the detailed route
     - +7.7 (clock stage, estimate)
     - 0
     - +11.4 (clock stage)
     - not read
     - not run
     - 2,049 hold cells at the clock stage
   * - hold1, run22 (``hold1.rst``), release 1.2
     - e8e1974, clean clone, not pulled
     - ``make signoff``: leaf buffers moved to their loads at the clock
       stage; SIGNOFF PASS (27 passed with ``--record``), every own check
       passing, exit 0 after 2 h 42 min 39 s
     - +4.0 (sign-off, extracted)
     - 0
     - +6.7 (FF)
     - 0
     - sign-off routing clean, router's reports 0 markers in the route
       and the ECO's route, drc clean in 371 of 644 windows over six
       draws
     - 102,449 cells, 2,286 hold cells
   * - speed1, trial A (``speed1.rst``)
     - 50493c5 (run22's flow, constraints at 833 ps), clean clone
     - clock stage, 8 threads
     - -12.4 (clock stage, estimate)
     - -86.2
     - +11.8 (clock stage)
     - not run
     - not run
     - 104,055 cells, 2,190 hold cells
   * - speed1, trial B (``speed1.rst``)
     - trial A and the new ABC script
     - clock stage, 8 threads
     - -3.9 (clock stage, estimate)
     - -3.9
     - +11.7 (clock stage)
     - not run
     - not run
     - 101,434 cells, 2,595 hold cells
   * - speed1, trial C (``speed1.rst``)
     - trial B and the clock plan without the macro move, on B's tree
     - clock stage, 8 threads
     - -3.9 (clock stage, estimate)
     - -3.9
     - +11.9 (clock stage)
     - not run
     - not run
     - 101,184 cells, 2,340 hold cells
   * - speed1, run23 (``speed1.rst``)
     - c43a7a8, clean clone
     - ``make signoff``, stopped after the global route: 19 register
       clock pins over 60 ps at SS on the clock stage (141.9 ps worst)
     - -3.6 (global route, estimate)
     - -4.1
     - +12.0 (global route)
     - 0
     - not run
     - 101,401 cells, 2,464 hold cells
   * - speed1, trial D (``speed1.rst``)
     - 50dedf7's clock stage on run23's tree
     - clock stage, 6 threads
     - -3.9 (clock stage, estimate)
     - -3.9
     - +5.7 (clock stage)
     - not run
     - not run
     - 100,861 cells, 1,996 hold cells
   * - speed1, run24 (``speed1.rst``), release 1.3 attempt
     - 50dedf7, clean clone, not pulled
     - ``make signoff``: SIGNOFF FAIL (gatesim, equiv, rtl, power, ir,
       goals); 27 registers' logic changed in the clock stage; own clock
       report fails (352.3 / 92.8 ps at SS)
     - +2.1 (sign-off, extracted)
     - 0
     - +4.7 (FF)
     - 0
     - sign-off routing and drc clean, router's reports 0 markers
     - 101,516 cells, 2,357 hold cells
   * - defect1, trial (``defect1.rst``)
     - working-tree RTL on 692e19c (one-strike acquisition checks),
       clean copy
     - clock stage, 8 threads: stopped on a register clocked by a cloned
       clock gate
     - +9.7 (placement, estimate)
     - 0
     - -15.7 (placement)
     - not run
     - not run
     - 98,933 cells
   * - defect1, run25 (``defect1.rst``), release 1.2.1 attempt
     - eb1da22, clean clone, pulled to e6d9e8b before sign-off
     - ``make signoff``: SIGNOFF FAIL (gatesim, equiv, rtl, power, ir,
       clocks, goals); the clock stage's scan reorder changed 32
       registers' logic; clock slew 90.0 ps at TT
     - +2.3 (sign-off, extracted)
     - 0
     - +7.5 (FF)
     - 0
     - sign-off routing and drc clean
     - 104,788 cells, 3,192 hold cells
   * - defect1, run26 (``defect1.rst``), release 1.2.1 attempt
     - b9256b1, clean clone, not pulled
     - ``make signoff``: SIGNOFF FAIL (goals: wire 815,749 um against
       800,000); every other check passes; own hold-cell bound missed
       (3,035 against 3,000)
     - +2.2 (sign-off, extracted)
     - 0
     - +7.0 (FF)
     - 0
     - sign-off routing and drc clean
     - 104,647 cells, 3,035 hold cells
   * - defect1, 1.2 placed again (``defect1.rst``, Run26)
     - e8e1974 (release 1.2), clean clone, 12 threads
     - global route, for release 1.2's wire at placement (HPWL 642,565
       um) and global route (985,559 um) against run26's
     - -2.2 (global route, estimate)
     - -2.3
     - +11.8 (global route, estimate)
     - 0
     - not run
     - 97,358 cells at placement, 2,274 hold cells
   * - placement trial without the routability mode (``defect1.rst``, Run27)
     - b9256b1 with the placement change, run26's floorplan, 4 threads
     - clock stage; HPWL 617,568 um, global route of the placed design
       902,618 um against 953,014 with the mode, no overflow
     - +9.4 (clock stage, estimate)
     - 0
     - +11.9 (clock stage, estimate)
     - 0
     - not run
     - 103,529 cells, 2,558 hold cells at the clock stage
   * - defect1, run27 (``defect1.rst``), release 1.2.1
     - 7a3c662 in a clean clone, pulled to 8f56419 before sign-off
     - ``make signoff``: SIGNOFF PASS (27 passed); wire 766,864 um; own
       checks pass but utilization (56.57%), view check passed after
       07f5594
     - +2.4 (sign-off, extracted)
     - 0
     - +6.4 (FF)
     - 0
     - sign-off routing and drc clean
     - 104,742 cells, 2,781 hold cells
   * - synthesis area trials (``defect1.rst``, Area trials after run27)
     - df1cf8f with one synthesis change each, clean clones, 5 to 7
       threads
     - floorplan, and placement for five of them; carry trees, ABC
       settings and resource sharing left the area above 15,013 um2 or
       placed at -327 to -367 ps before repair
     - -79.8 to -366.6 (placement before repair)
     - not run
     - not run
     - not run
     - not run
     - 14,893 to 15,057 um2 cells after scan
   * - defect1, run28 (``defect1.rst``), release 1.2.1
     - b89f17e in a clean clone, pulled to f378b5b after the ECO; sign-off
       from 8444769
     - ``signoff run --record``: SIGNOFF PASS (28 passed); ``--release``:
       SIGNOFF PASS (29 passed); all own checks pass (starting utilization 56.30%);
       route repair stage peaks 0.14 GB over the detailed route
     - +16.5 (sign-off, extracted)
     - 0
     - +7.2 (FF)
     - 0
     - sign-off routing and drc clean; the ECO route left 81 markers,
       which the route repair stage cleared
     - 103,244 cells, 2,826 hold cells
   * - defect2, run29 (``defect2.rst``), release 1.2.2
     - 1ac9dd6 in a clean clone, pulled to 996824d after the views; sign-off
       from 996824d
     - ``signoff run --record``: SIGNOFF PASS (28 passed); ``--release``:
       SIGNOFF PASS (29 passed); own checks pass except the hold-cell bound (3,105 of
       3,000); ECO route peaks 0.14 GB over the detailed route
     - +6.5 (sign-off, extracted)
     - 0
     - +3.1 (FF)
     - 0
     - sign-off routing and drc clean; no marker after the ECO route
     - 104,230 cells, 3,105 hold cells
   * - defect2, run30 (``defect2.rst``), release 1.2.3
     - 3a69ae2 in a clean clone from run29's tree, pulled to 96d22ba
       after the views; sign-off from 96d22ba
     - ``signoff run --record``: SIGNOFF PASS (28 passed); ``--release``:
       SIGNOFF PASS (29 passed); every own check passes
     - +14.8 (sign-off, extracted)
     - 0
     - +6.1 (FF)
     - 0
     - sign-off routing and drc clean; no marker after the ECO route
     - 103,799 cells, 2,694 hold cells
   * - defect2, run31 (``defect2.rst``), release 1.2.3 rebuilt
     - 96d22ba in a clean clone with an empty build folder, ``make
       signoff``; ``--release`` from adba3d7
     - ``signoff run --record``: SIGNOFF PASS (28 passed); ``--release``:
       SIGNOFF PASS (29 passed); every own check passes; ECO route peaks 1.50 GB over
       the detailed route
     - +14.0 (sign-off, extracted)
     - 0
     - +2.5 (SS)
     - 0
     - sign-off routing and drc clean; the ECO route left 43 markers,
       which the route repair stage cleared
     - 103,801 cells, 2,694 hold cells
