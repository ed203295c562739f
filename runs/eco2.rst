Release 1.1 with the held route (run17 to run19)
================================================

Run16 (``runs/eco1.rst``) built release 1.1 and failed one goal:
``nets_rerouted`` read 95 against at most 48, because the detailed router
rerouted 47 neighbouring nets while clearing its markers. Run17 rebuilds
release 1.1 with a route that holds every other wire (``eco/README.rst``).
The plan and its goals are unchanged: 18 cells added (two NOR3x1 and one
AO31x2 on bit 0's D input of each of the six lanes of
``u_demap.u_soft.llr_data``), none removed or moved, the 48 D nets
rerouted and 18 nets added.

The machine was replaced again before this run, so release 1.0 was rebuilt
from an empty folder first. Figures that rest on the typical-only SRAM
views (SRAM paths, power, IR drop) are estimates.

What ran
--------

In ``/work``'s checkout with an empty build folder (15 cores, 47 GB, no
swap):

1. ``make gds THREADS=12 ROUTE_THREADS=8`` at b53c27f: release 1.0's final
   database. Release 1.0's flow is unchanged, and its closing lines read
   as run16's (``after the swaps: 3 cells to SLVT, setup 4.57 ps, hold
   5.53 ps``; detailed route 2,743 s at 41.4 GB, its ECO 2,276 s at
   44.1 GB).
2. ``make eco-layout THREADS=12 ROUTE_THREADS=8`` three times on that
   database, as the ECO's plan changed (below); each run redid the edit
   and every ECO stage after it.
3. ``RUN=run17 make signoff THREADS=12 ROUTE_THREADS=8 SIGNOFF_JOBS=6
   SIGNOFF_ARGS=--record`` at fd0ab6c: views of both releases, both
   sign-off runs side by side, and the own checks. Make found release 1.0's
   database and the ECO's layout up to date, by content.

The held route
--------------

``eco/route_held.tcl`` reads the edit's DEF into a scratch database and
turns each of the 113,768 other routed nets into a special net whose wire
segments, vias and patches (2,082,576 shapes) are special wiring. Global
and detailed routing then see only the 66 changed nets as theirs to
route. ``eco/def_wires.py`` reads the changed nets' wiring back from the
scratch DEF, the splice session writes it into the edited database with
OpenDB's wire encoder, and make reads the spliced database's DEF again
and compares the 66 nets' wiring with the scratch route's, line for line
(``cmp``). Before the design, the route was tried on the kit's gcd design
with six nets' wires removed: 0 markers, and the other 435 nets' wiring
read the same as before in the DEF.

ECO stages of the final plan (``build/aisle_demod_eco/logs/resources.txt``,
GNU time)::

    eco_edit 132.58 s 4283424 KB
    eco_route_scratch 133.28 s 7799784 KB
    eco_route_splice 13.90 s 1036668 KB
    eco_extract 47.97 s 1208944 KB
    eco_final 111.91 s 3327548 KB
    eco_gds 14.17 s 935992 KB

The route took 2 min 13 s and 7.8 GB, where run16's took 37 min and
43.6 GB. The router's passes::

    held: 113768 nets as special wiring, 2082576 shapes; routing 66 nets
    [INFO DRT-0199]   Number of violations = 80.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    markers after the held route: 0 (0 report lines)

Three plans
~~~~~~~~~~~

The held route cannot move another wire, so a new cell needs a free M2
track over each pin, and wires around it may detour. The plan's cell and
net counts stayed the same through three tries on the same release 1.0
database; only places changed:

1. Run16's places. The held route left one short: lane 2's AO31x2 at
   (251.262, 98.820) has net ``_060329_``'s held M2 wire over its Y pin
   (M2 at 252.067..252.167, 99.036..99.054 um). The edit now leaves that
   site out, with the reason written beside it in ``eco/clamp.tcl``.
2. Lane 2's AO31x2 at (252.450, 99.090). The route was clean, but lane 4
   read -20.5 ps of setup after extraction and -0.2 ps with SLVT cells,
   and the final step stopped. Lane 4's NOR3x1s sat next to their inputs'
   drivers, 5 and 11 um from the AO31x2; the NOR3x1 driving 3.9 fF gave
   a 76 ps slew into the AO31x2, and the rerouted d5 net of lane 4 read
   13.7 fF (11.4 fF in release 1.0).
3. Each NOR3x1 next to its AO31x2 (fd0ab6c). Clean route; lane 4 -11.1 ps
   with LVT, +4.9 ps with SLVT; the design's worst setup stays at release
   1.0's +4.6 ps.

The final step's lines (``reports/clamp_timing.rpt``, own timing, both
SPEFs, 5% OCV)::

    routed and extracted: setup -11.1 ps, hold 5.5 ps (both corners, 5% OCV)
    lane 0: bit 0 setup slack 7.0 ps, 21.9 ps with SLVT cells
    lane 1: bit 0 setup slack 195.9 ps
    lane 2: bit 0 setup slack 159.0 ps
    lane 3: bit 0 setup slack 84.8 ps
    lane 4: bit 0 setup slack -11.1 ps, 4.9 ps with SLVT cells
    lane 5: bit 0 setup slack 101.3 ps
    after the repair: setup 4.6 ps, hold 5.5 ps

Lanes 0 and 4 take SLVT cells (six cells), the other twelve stay LVT. Hold
on the six changed endpoints reads 37.3 to 95.9 ps at FF.

Cells added and where
~~~~~~~~~~~~~~~~~~~~~

.. image:: eco2_cells.png

*The window around the 18 new cells (red) on run17's final ECO database,
with the 66 changed nets' wires (green), the ``llr_data`` flops (blue) and
an SRAM (dark blue); other cells in grey. Drawn by
``scripts/eco_png.py`` from ``build/aisle_demod_eco/6_final.def``.*

From ``reports/clamp.rpt``::

    added eco_clamp_lane0_ao         AO31x2_ASAP7_75t_L   at (222.750, 54.000) R0, in place of 2 fill cells
    added eco_clamp_lane0_upper      NOR3x1_ASAP7_75t_L   at (223.020, 52.920) R0, in place of 2 fill cells
    added eco_clamp_lane0_lower      NOR3x1_ASAP7_75t_L   at (219.726, 55.620) R0, in place of 2 fill cells
    added eco_clamp_lane1_ao         AO31x2_ASAP7_75t_L   at (248.184, 90.180) R0, in place of 2 fill cells
    added eco_clamp_lane1_upper      NOR3x1_ASAP7_75t_L   at (248.562, 88.560) R0, in place of 2 fill cells
    added eco_clamp_lane1_lower      NOR3x1_ASAP7_75t_L   at (246.240, 90.180) R0, in place of 2 fill cells
    added eco_clamp_lane2_ao         AO31x2_ASAP7_75t_L   at (252.450, 99.090) MX, in place of 2 fill cells
    added eco_clamp_lane2_upper      NOR3x1_ASAP7_75t_L   at (249.804, 98.550) MX, in place of 2 fill cells
    added eco_clamp_lane2_lower      NOR3x1_ASAP7_75t_L   at (253.962, 101.520) R0, in place of 2 fill cells
    added eco_clamp_lane3_ao         AO31x2_ASAP7_75t_L   at (219.888, 47.790) MX, in place of 2 fill cells
    added eco_clamp_lane3_upper      NOR3x1_ASAP7_75t_L   at (222.588, 47.520) R0, in place of 2 fill cells
    added eco_clamp_lane3_lower      NOR3x1_ASAP7_75t_L   at (222.318, 46.710) MX, in place of 2 fill cells
    added eco_clamp_lane4_ao         AO31x2_ASAP7_75t_L   at (219.024, 74.520) R0, in place of 2 fill cells
    added eco_clamp_lane4_upper      NOR3x1_ASAP7_75t_L   at (221.184, 75.060) R0, in place of 2 fill cells
    added eco_clamp_lane4_lower      NOR3x1_ASAP7_75t_L   at (220.752, 73.440) R0, in place of 2 fill cells
    added eco_clamp_lane5_ao         AO31x2_ASAP7_75t_L   at (260.064, 112.860) R0, in place of 2 fill cells
    added eco_clamp_lane5_upper      NOR3x1_ASAP7_75t_L   at (261.414, 112.590) MX, in place of 2 fill cells
    added eco_clamp_lane5_lower      NOR3x1_ASAP7_75t_L   at (261.630, 110.430) MX, in place of 2 fill cells

Each cell takes two abutting fill cells whose widths add up to its own:
36 removed, 18 decaps (DECAPx4 and DECAPx6) and 18 fillers, listed with
their places in ``reports/clamp.rpt``. No placed cell moved.

Nets rerouted
~~~~~~~~~~~~~

Only the 48 D nets lost their wires and were routed again, with the 18
new nets; no other net's wire was written::

    _022241_ ... _022272_ (32 nets), _022276_ ... _022282_ (7), _023222_
    _023381_ _023567_ _023658_ _023676_ _023945_ net10421 net10422 net10423
    eco_clamp_lane<N>_d0, _upper_zero, _lower_zero for N = 0 to 5 (18 nets)

The sign-off command's ``nets_rerouted`` read 66: it counts every net
whose wiring differs from the start database's, the 18 new nets too. So
run16's 95 was these 66 and 29 neighbours, not 48 and 47 as
``runs/eco1.rst`` read it.

Sign-off
--------

Run17's ``make signoff`` took 56 min 54 s at fd0ab6c (views of both
releases, both sign-off runs side by side at 6 cores each, own checks);
the largest process peaked at 15.1 GB (GNU time)::

    SIGNOFF PASS aisle_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL aisle_demod_eco (not signed off): 26 passed; failed: routing, drc, goals; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0, rebuilt from an empty folder, is signed off again, with the
figures of run14. It reads 28 passed with ``--record`` where run14 read
27: this run was made in the working checkout, beside which the lock
folder lies, so the ``lock`` check ran and passed; in run14's and run16's
fresh clones it was not applicable.

Release 1.1 failed three checks:

* ``routing``: eight corner-to-corner spacing pairs (LEF58_CORNERSPACING,
  20 nm), each between a new wire and a held one::

      Corner Spacing/M3: _022244_ and _048970_ at 225.603 91.321 um
      Corner Spacing/M3: _022269_ and _048988_ at 221.391 89.610 um
      Corner Spacing/M3: _022269_ and net12248 at 221.463 86.107 um
      Corner Spacing/M3: _022270_ and clknet_leaf_2_u_demap.u_soft.spread_clk at 223.479 89.040 um
      Corner Spacing/M3: _023658_ and _060015_ at 221.031 43.098 um
      Corner Spacing/M3: net10421 and net12171 at 214.407 80.629 um
      Corner Spacing/M2: _022280_ and _060844_ at 255.841 113.499 um
      Corner Spacing/M2: _023567_ and _060169_ at 246.341 91.971 um

  No open and no short. The detailed router keeps its spacing to the held
  nets' special wiring but does not hold this rule against it, and its
  own marker count read 0.
* ``drc``: the same rule in the deck (M2.S.6 once, M3.S.6 four times) in
  the 129 windows of the draw, at four of the eight places above.
* ``goals``: ``nets_rerouted`` 66 against the bound of 48 then in the
  configuration. The bound now reads 66 (below).

Every other check passed, among them ``frozen`` (ports, pins, pin order,
outline, clock tree and placement unchanged), ``equiv``, ``rtl``,
``gatesim`` (24 of 24 runs of the patched cases), ``slack`` in both modes
at every corner, ``power`` (77.341 mW at TT, an estimate), ``ir`` and
``lvs``. The goals ``cells_added`` 18 (at most 18), ``cells_removed`` 0
and ``cells_moved`` 0 pass; ``cells_resized`` reads 0.

The goal ``nets_rerouted``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan, stated before run15 and unchanged, gives the 48 D nets new
wiring and adds 18 nets. The configuration set ``nets_rerouted`` at most
48 on the belief, written beside it, that the command counts new nets as
added. Run17's route wrote exactly the 66 planned nets and the command
read 66, so the belief was wrong, and a bound of 48 could not be met by
the plan itself. After run17 the bound was set to the plan's 66, with
the reason in ``signoff/aisle_demod_eco.toml``. This is a correction made
after seeing a result, and it is written down as one; run16's route (95)
fails the corrected bound too.

``signoff run signoff/aisle_demod_eco.toml --only frozen,goals`` on the
rebuilt database (identical DEF) with the corrected bound then read
``frozen`` PASS (6 of 6) and the ECO goals ``cells_added`` 18,
``cells_removed`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 66 (at most
66) passing. That partial run errs on the three goals whose figures only
a full run measures (bench cycles, die area), so its verdict line is
SIGNOFF FAIL; those figures passed in run17's full run.

Own checks
~~~~~~~~~~

Every own check passed on both databases: scan shift, four-state, idle
power, SLVT share, utilization, clock report, view check, and for release
1.0 the floorplan check. The clock comparison reads a largest change of
0.4 ps in any region (``CLOCK_COMPARE PASS``, tolerance 1 ps); clk_dsp's
free flops' skew at SS moves from 22.9 to 22.8 ps, and every other
figure of the per-region table in ``runs/eco1.rst`` reads the same.

Before and after
----------------

From run17's two sign-off reports (5% OCV; WNS in ps; all TNS 0, since
no endpoint has negative slack; SRAM paths rest on typical-only views).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run17)
     - release 1.1 (run17)
   * - setup WNS func, SS / TT / FF
     - +4.6 / +138.8 / +202.6
     - +4.6 / +141.0 / +203.1
   * - setup WNS shift, SS / TT / FF
     - +6,475.8 / +6,636.4 / +6,721.8
     - +6,475.8 / +6,636.4 / +6,721.8
   * - hold WNS func and shift, SS / TT / FF
     - +17.2 / +8.8 / +5.5
     - +17.2 / +8.8 / +5.5
   * - output setup func, SS / TT / FF
     - +193.4 / +289.4 / +323.8
     - +193.7 / +287.0 / +323.0
   * - output hold func, SS / TT / FF
     - +92.9 / +60.8 / +42.1
     - +92.9 / +60.8 / +42.1
   * - placed cells
     - 112,535
     - 112,553 (+18)
   * - cell area (um2)
     - 17,137.5
     - 17,140.8
   * - wire length (um)
     - 792,081
     - 792,346
   * - power, workload at TT (estimate)
     - 77.341 mW
     - 77.341 mW
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (routing, drc: eight corner pairs; goals: 66 > 48,
       bound since corrected to 66)

The own worst-path report (``scripts/worst_paths.tcl``) on the ECO's
database puts lane 4's bit 0 second among the setup endpoints at SS::

    u_chest.u_update.diff_q_q[15]$_DFF_P_/D   u_chest.update_select[2]$_SDFF_PN0_/QN          u_chest  u_chest   4.6
    u_demap.u_soft.llr_data[32]$_SDFF_PN1_/D  u_demap.u_soft.weighted_exponent[0]$_DFF_P_/QN  u_demap  u_demap   4.9
    u_chest.u_update.diff_q_q[16]$_DFF_P_/D   u_chest.update_select[2]$_SDFF_PN0_/QN          u_chest  u_chest   5.0

and the five worst hold endpoints at FF are release 1.0's (5.5, 5.5, 6.8,
7.1 and 7.6 ps). Release 1.0's lists are in ``runs/eco1.rst`` and read the
same on run17's rebuild.

Corner keepouts, tried after run17
----------------------------------

``eco/corner_probe.py`` reads the scratch DEF after the held route and
lists each M2 or M3 box of a new wire that lies diagonal to a box of a
held signal net within 20 nm corner to corner. On run17's route it lists
38 pairs; all eight that the sign-off routing check found are among
them, and the rest are corners that the probe does not test for
convexity (corners inside a held net's own union of boxes), so it errs
on the side of listing. It steers the route and is not a check of
record. ``eco/route_held.sh`` runs the scratch route ``HELD_PASSES`` times
(default 1); each later route adds a 2 nm square at every listed held
corner, on the new wire's side, to that held net's special wiring in the
scratch database, so that the router's spacing to the square keeps the
corner at least 20.8 nm away diagonally.

* Four passes through make (``make eco-layout``, with the working tree of
  fd0ab6c and the first version of ``route_held.sh``, which ran up to four
  routes): the second
  route (38 keepouts) ended with one short the router could not clear,
  ``_022280_`` against held ``_060792_`` on M2 at (255.766..255.808,
  113.616..113.634) um, at the output pin of the start cell
  ``_124760_`` (NAND2x1), which drives ``_022280_``. With the keepout at
  held ``_060844_``'s corner, the held wires leave that pin no access that
  reaches both the flop to the west and lane 5's lower NOR3 to the
  south-east. The stage stopped, as it must with a marker.
* By hand, in a scratch folder (not through make): the same route with
  the 36 keepouts that do not belong to ``_060844_`` routed with no marker
  (98, 9, 7, 3, 3, 0 markers over the passes), and the probe then listed
  18 pairs: the one at ``_060844_`` and new ones where the rerouted wires
  moved next to other held corners.

So keepouts alone converge slowly at best, and the pair at
``_124760_/Y`` needs another route for ``_022280_``. At f3aa11f release
1.1 was built with ``HELD_PASSES=1``, which gives run17's database
exactly (its DEF was compared with run17's and is identical), with its
eight corner pairs open; run18 and run19 below then cleared them. The next tries: keep each old D net's original wiring near its
start-cell pins and route only from there, or place lane 5's cells so
that ``_022280_`` can leave its driver westward as release 1.0 routed it.

DRC windows
-----------

The drc deck ran on 129 of the 644 windows of run17's ECO database (the
sign-off run's own draw). Further draws towards the 355 windows that the
plan asks for were not run, since the database already fails the corner
rule that the deck checks; they are open with it.

Peak memory and time
--------------------

Release 1.0's detailed route peaked at 41.4 GB and its ECO at 44.1 GB
(GNU time, ``build/aisle_demod/logs/resources.txt``); release 1.1's held
route at 7.8 GB in 2 min 13 s, against run16's 43.6 GB in 37 min. The
sign-off phase of ``make signoff`` (both releases side by side, own checks)
had no process above 15.1 GB.

Run18: diagonal spacing in the scratch route
--------------------------------------------

At 858cd1c two changes went into the ECO, each from a cause read off
run17 and its trials:

* ``eco/route_held.tcl`` gives the scratch session a run-time copy of the
  technology LEF in which M2 and M3 read a spacing table of 20 nm where
  two shapes do not run parallel and the kit's 18 nm where they do. The
  router holds spacing tables against special wiring, so it keeps most
  corners 20 nm apart itself. Only the scratch route reads the copy.
* Lane 5's lower NOR3 sits next to the flop of its input d2
  (``eco/clamp.tcl`` gives the reason). d2's driver ``_124760_`` has its
  output pin closed in by held wires, and a route leaving it both west
  and south-east broke the corner rule against held ``_060844_`` in
  run17; with the NOR3 by the flop, d2 leaves westward only, as release
  1.0 routed it.

``make eco-layout eco-gds`` on run17's release 1.0 database: the held
route ended with 0 markers (the probe listed 26 candidates), the final
step read setup +4.6 ps after the SLVT swaps (lane 4 +4.6 ps, lane 0
+21.4 ps with SLVT), hold +5.5 ps. ``signoff run
signoff/aisle_demod_eco.toml -j 12`` (without ``--record``, so the
record check compared with run17's rows) took 22 min 20 s::

    FAIL  routing      5 of 6 items passed, 1341 s
            fail rules/Corner_Spacing/M3: 2 in .../eco_run18/routing/violations.txt:
            _022269_ and _048988_ at 221.391 89.610 um, _023658_ and _060015_ at 221.031 43.098 um
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL aisle_demod_eco (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults

Every other check passed, drc included (clean in its 129 windows), and
the goals: ``cells_added`` 18, ``cells_removed`` 0, ``cells_moved`` 0,
``nets_rerouted`` 66 (at most 66). Timing, from its report (ps, TNS 0):
func setup SS / TT / FF +4.6 / +140.4 / +201.7, shift setup +6,475.8 /
+6,636.4 / +6,721.8, hold in both modes +17.2 / +8.8 / +5.5; power
77.341 mW at TT (estimate); wire length 792,333 um.

The two pairs left are corners offset 18 nm in one axis and 2 nm in the
other (18.1 nm apart; the probe's boxes read so): the router's diagonal
spacing does not catch a pair so nearly aligned. The own clock report
and the other own checks were not run on run18's database.

Run19: release 1.1 signed off
-----------------------------

At fdc697f a second scratch route adds a 2 nm keepout at each corner pair
that ``eco/corner_probe.py`` lists as offset by at most 4 nm in one axis
(the kind the diagonal spacing misses); the stage fails if such a pair is
left. ``HELD_PASSES=2 make eco-layout eco-gds`` on run17's release 1.0
database (the working tree then equal to fdc697f but for messages of
``route_held.sh``; make later rebuilt the route at fdc697f itself and read
the same counts)::

    held: 113768 nets as special wiring, 2082576 shapes, 0 corner keepouts; routing 66 nets
    markers after the held route: 0 (0 report lines)
    corner pairs: 26, 12 offset by at most 4 nm in one axis
    held: 113768 nets as special wiring, 2082576 shapes, 12 corner keepouts; routing 66 nets
    markers after the held route: 0 (0 report lines)
    corner pairs: 9, 0 offset by at most 4 nm in one axis
    eco_route_scratch_1 138.10 s 7833412 KB
    eco_route_scratch_2 129.27 s 7819728 KB

The final step (own timing, both SPEFs, 5% OCV)::

    lane 0: bit 0 setup slack 6.3 ps, 21.3 ps with SLVT cells
    lane 1: bit 0 setup slack 196.0 ps
    lane 2: bit 0 setup slack 159.0 ps
    lane 3: bit 0 setup slack 84.6 ps
    lane 4: bit 0 setup slack -12.7 ps, 3.6 ps with SLVT cells
    lane 5: bit 0 setup slack 99.6 ps
    after the repair: setup 3.6 ps, hold 5.5 ps

``signoff run signoff/aisle_demod_eco.toml -j 12 --record`` at fdc697f,
in 20 min, beside own checks::

    PASS  routing      6 of 6 items passed, 1080 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS aisle_demod_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Goals: ``cells_added`` 18 (at most 18), ``cells_removed`` 0,
``cells_moved`` 0, ``nets_rerouted`` 66 (at most 66); ``cells_resized``
0. ``frozen``: no change to ports, pins, pin order, outline, clock tree or
placement. The drc deck was clean in the 129 windows of this draw; no
further draws were run at this point (355 windows are asked for); the
draws that followed are under DRC windows on run19's database below.

.. image:: eco3_cells.png

*Run19's final ECO database around the 18 new cells (red), with the 66
changed nets' wires (green); lane 5's lower NOR3 is the red cell by the
flops in the upper middle. Drawn by ``scripts/eco_png.py`` from
``build/aisle_demod_eco/6_final.def``.*

Before and after, run19
~~~~~~~~~~~~~~~~~~~~~~~

From run17's release 1.0 report and run19's release 1.1 report (5% OCV;
WNS in ps; TNS 0 everywhere; SRAM paths are estimates).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run17)
     - release 1.1 (run19)
   * - setup WNS func, SS / TT / FF
     - +4.6 / +138.8 / +202.6
     - +3.6 / +140.4 / +201.7
   * - setup WNS shift, SS / TT / FF
     - +6,475.8 / +6,636.4 / +6,721.8
     - +6,475.8 / +6,636.4 / +6,721.8
   * - hold WNS func and shift, SS / TT / FF
     - +17.2 / +8.8 / +5.5
     - +17.2 / +8.8 / +5.5
   * - output setup func, SS / TT / FF
     - +193.4 / +289.4 / +323.8
     - +193.7 / +287.8 / +324.6
   * - output hold func, SS / TT / FF
     - +92.9 / +60.8 / +42.1
     - +92.9 / +60.8 / +42.1
   * - placed cells
     - 112,535
     - 112,553 (+18)
   * - cell area (um2)
     - 17,137.5
     - 17,140.8
   * - wire length (um)
     - 792,081
     - 792,333
   * - power, workload at TT (estimate)
     - 77.341 mW
     - 77.341 mW
   * - verdict
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed)

Release 1.1's worst setup endpoint at SS is now lane 4's bit 0,
``u_demap.u_soft.llr_data[32]`` from ``u_demap.u_soft.weighted_exponent[0]``
(+3.6 ps, inside DEMAP), 1.0 ps below release 1.0's worst (CHEST, +4.6 ps).

Worst paths, run19
~~~~~~~~~~~~~~~~~~

``BUILD_DIR=build/aisle_demod_eco openroad -threads 4 -exit
scripts/worst_paths.tcl`` on run19's database (func constraints, both
SPEFs, 5% OCV, one session; 1 min 47 s, 3.2 GB), after the release run.
Own figures; the command's timing check is the judged one::

    setup, slow corner, mode func, ten worst endpoints
    endpoint                                             startpoint                                           launch       capture       slack ps
    u_demap.u_soft.llr_data[32]$_SDFF_PN1_/D             u_demap.u_soft.weighted_exponent[0]$_DFF_P_/QN       u_demap      u_demap            3.6
    u_chest.u_update.diff_q_q[15]$_DFF_P_/D              u_chest.update_select[2]$_SDFF_PN0_/QN               u_chest      u_chest            4.6
    u_chest.u_update.diff_q_q[16]$_DFF_P_/D              u_chest.update_select[2]$_SDFF_PN0_/QN               u_chest      u_chest            5.0
    u_chest.u_update.diff_i_q[15]$_DFF_P_/D              u_chest.update_select[21]$_SDFF_PN0_/QN              u_chest      u_chest            5.1
    u_chest.u_update.diff_i_q[16]$_DFF_P_/D              u_chest.update_select[7]$_SDFF_PN0_/QN               u_chest      u_chest            8.6
    u_chest.u_update.diff_q_q[14]$_DFF_P_/D              u_chest.update_select[2]$_SDFF_PN0_/QN               u_chest      u_chest           12.3
    u_chest.u_update.diff_i_q[13]$_DFF_P_/D              u_chest.update_select[7]$_SDFF_PN0_/QN               u_chest      u_chest           16.2
    u_chest.u_update.diff_i_q[14]$_DFF_P_/D              u_chest.update_select[7]$_SDFF_PN0_/QN               u_chest      u_chest           17.8
    u_packer.sb_data[48]$_DFFE_PP_/D                     sb_ready                                             port         u_packer          17.8
    u_chest.u_smooth.buffer[1935]$_DFF_P_/D              u_chest.u_smooth.current[98]$_DFF_P_/QN              u_chest      u_chest           17.9

    hold, fast corner, mode func, five worst endpoints
    endpoint                                             startpoint                                           launch       capture       slack ps
    u_demap.word_y[134]$_DFF_P_/D                        u_chest.u_staging.entry[134]$_DFF_P_/QN              u_chest      u_demap            5.5
    u_chest.u_staging.entry[375]$_DFF_P_/SI              u_chest.u_update.capture[244]$_DFF_P_/QN             u_chest      u_chest            5.5
    u_demap.u_soft.level_l0_q[9]$_DFF_P_/SI              u_demap.word_g[167]$_DFF_P_/QN                       u_demap      u_demap            6.8
    u_demap.u_soft.llr_tag[5]$_DFF_P_/SI                 u_demap.u_soft.spread_tag[5]$_DFF_P_/QN              u_demap      u_demap            7.2
    u_fft.u_cmul1.total_shift[0]$_DFF_P_/D               u_fft.u_cmul1.pair_shift[0]$_DFF_P_/QN               u_fft        u_fft              7.6

The same script on run17's release 1.0 database gave exactly release
1.0's lists of ``runs/eco1.rst`` (Worst paths). Against them, lane 4's
bit 0 of ``llr_data`` (3.6 ps) comes in first and pushes out DEMAP's
``spread[157]`` (18.2 ps); ``sb_data[48]`` from ``sb_ready`` reads 17.8
ps for 17.2. In the hold list the scan hop into
``u_demap.u_soft.llr_tag[5]`` comes in at 7.2 ps and pushes out
``word_y[110]`` (7.7 ps), and ``level_l0_q[9]`` reads 6.8 ps for 7.0.
None of these hold paths has a new cell; the likely cause is the
coupling of the rerouted D nets to their neighbours in the new
extraction, which was not traced further.

Own checks on run19's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commands of ``scripts/signoff.sh`` for release 1.1, run one by one on
run19's database (``build/aisle_demod_eco``), all passed: scan shift
(16 chains, no mismatch), four-state, idle power (6.3%, 1.500 mW against
23.669 mW), SLVT share, utilization, clock report, and the clock
comparison with run17's release 1.0 report (largest change 0.4 ps in any
region, ``CLOCK_COMPARE PASS``). The views were written by
``flow/aisle_demod/views.tcl`` from run19's database into a folder outside
the build's (make's ``eco-views`` would have rewritten the final database
while ``--release`` read it), and the view check passed on them
(``VIEW_CHECK PASS``). Between release 1.0's and release 1.1's timing
models no port arc moves by more than 0.33 ps at SS and 0.29 ps at FF.

Release run
~~~~~~~~~~~

``signoff run signoff/aisle_demod_eco.toml --release -j 8`` ran once on
run19's database, at f9c6622 (the ECO's scripts of fdc697f), beside the
own checks for part of its time, in 27 min 12 s (GNU time; 15.2 GB peak)::

    PASS  routing      6 of 6 items passed, 1323 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS aisle_demod_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared 21 figures with run19's rows of
``runs/signoff.csv`` and passed; nothing was pending.

DRC windows on run19's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release run, on the same database (``6_final.odb`` sha256
``faa39bec...``, ``6_final.gds`` ``241ead38...``, as in the sign-off
report's inputs), ``signoff run signoff/aisle_demod_eco.toml --only drc
--seed N -j 3 --out build/signoff/eco_drc_seedN`` ran for N = 2 to 6,
five side by side at 3 cores each, nothing else running. Each read::

    PASS  drc          3 of 3 items passed, 1245 to 1305 s
        note: the deck ran on 129 of the die's 644 windows; --seed draws others
        note: 42633 to 44622 markers lie in 16 or 17 rules that stock blocks break too, and are not judged

in 20 min 47 s to 21 min 47 s (GNU time), at 3.8 to 4.0 GB each.
``scripts/drc_windows.py`` counts the distinct windows of the sign-off
draw and the five::

    build/signoff/aisle_demod_eco/drc: 129 windows, 129 distinct
    build/signoff/eco_drc_seed2/drc: 129 windows, 129 distinct
    build/signoff/eco_drc_seed3/drc: 129 windows, 129 distinct
    build/signoff/eco_drc_seed4/drc: 129 windows, 129 distinct
    build/signoff/eco_drc_seed5/drc: 129 windows, 129 distinct
    build/signoff/eco_drc_seed6/drc: 129 windows, 129 distinct
    distinct windows over all folders: 368

So the deck was clean on 368 of the 644 windows of release 1.1's
database (at least 355 asked for), with no judged marker in any draw.
Run16's database gave the same count, 368, with the same seeds, which
suggests that the draw follows the seed and the die rather than the
route; the two sets of windows were not compared (run16's folders are
gone with the earlier machine).

``scripts/eco_windows.py build/aisle_demod_eco/6_final.def eco_clamp_``
with the six folders lists the draws whose windows hold each new cell's
origin (a window taken as the box around its layers of window size, as
``drc_windows.py`` takes it). Every one of the 18 cells lies in at least
two of the six draws, in 12 distinct windows; lane 1's and lane 4's cells
are in two draws each, lane 2's and lane 5's in four to six. The other
276 windows, 43% of the die, were not checked by the deck on this
database.

