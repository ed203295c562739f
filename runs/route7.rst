Seventh route: hold at global route, no ECO route stage, make signoff in one run
================================================================================

Run12 took the flow of commit fedad4a from an empty build folder to
sign-off in two commands on a new machine: ``make route THREADS=10``,
then ``make signoff THREADS=10 SIGNOFF_ARGS=--record``, which ran the
ECO, finish, GDS and views stages, the sign-off command and the own
checks. Nothing ran by hand. Placement and the clock stage give
run11's figures exactly (cell counts, slack and hold buffers; run11's
databases are gone, so no checksum was compared), so the two runs differ
from global route on. Figures that rest on the
typical-only SRAM views (SRAM paths, power, IR drop) are estimates.

What changed in the flow
------------------------

Run11's extraction read hold up to 9 ps below the global route's
estimate (+4.6 ps there, -4.2 ps extracted), so its ECO found 331
endpoints under its 7 ps margin and put 333 hold buffers into the routed
design. Those, and nine port registers moved onto long CHEST clock nets,
left 709 nets to reroute, and the ECO's route stalled at 167 markers.
The route stage now repairs hold to 15 ps at global route (5 ps before),
and the ECO route stage, which never converged, is gone: the finish stage
reads the ECO's database, as run11's finish did.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - standard cells
     - time
   * - synthesis and floorplan
     -
     -
     - 90,692
     - 2 min
   * - placement
     - +10.5
     - -14.6
     - 97,115
     - 13 min
   * - clock tree and repair
     - +1.7
     - -74.0
     - 112,647
     - 20 min
   * - global route, after repair (-38.0 and -51.1 before)
     - -0.5 (TNS -1.0)
     - +14.0
     - 116,261
     - 42 min
   * - detailed route (five passes: 21,560, 2,198, 1,087, 33, 0 markers)
     -
     -
     -
     - 56 min, 41.9 GB
   * - ECO, on its extraction (-2.1 and -4.4 before)
     - +0.6
     - +7.0 (24 hold buffers)
     -
     - 48 min, 45.2 GB
   * - finish, extracted (the swap stage changed no cell)
     - +6.6
     - +1.3
     - 116,304
     - 1 min
   * - GDS, views, sign-off and own checks
     - +6.6 (sign-off, SS)
     - +1.3 (sign-off, FF)
     - 116,475 placed
     - 5 min views, 72 min sign-off

Global route repaired 2,889 endpoints under the 15 ps margin, which
added about 3,600 cells (the stage's count of hold buffers reads 5, so
the figure comes from the cell counts) and took the stage from 12 to
42 minutes. The ECO stage then found little to do::

    before the ECO   setup -2.1   hold -4.4
    port registers   168, furthest u_demap.word_g[245] at -43.4 ps (slow)
    trim             6 registers padded, 9 moved
    after the trim   furthest u_chest.u_update.capture[520] at -12.4 ps
    repair_design    6 slew violations, 10 buffers in 6 nets
    hold             23 endpoints, 24 buffers, +7.0
    98 nets rerouted
    route            521, 138, 128, 0 markers

.. list-table:: Against run11
   :header-rows: 1

   * - figure
     - run11 (``route6.rst``)
     - run12
   * - hold at global route, after repair
     - +4.6
     - +14.0
   * - hold on the ECO's extraction, before repair
     - -4.2 ps, 331 endpoints under 7 ps
     - -4.4 ps, 23 endpoints under 7 ps
   * - ECO hold buffers, nets rerouted
     - 333, 709
     - 24, 98
   * - router markers when the ECO's route ended
     - 167 (stalled), DRT-1231 retry once
     - 0, no retry
   * - cells after the finish stage
     - 113,882
     - 116,304
   * - setup at finish, extracted
     - -0.1
     - +6.6

The worst hold at extraction stayed where it was (-4.4 against -4.2 ps):
the 15 ps margin moved the bulk of the endpoints clear, not the worst
one. The ECO's route now ends clean in the router's own report, so the
gap between that report and sign-off's routing check that run11 left
unexplained does not arise on this database. A check of run11's
databases in a session of their own (``drt::check_drc`` over the centre
band, 105 to 175 by 105 to 145 um) had found 72 markers on both its
detailed route, whose router had reported 0, and its ECO's route, and
none of the markers on the trunk pad nets that the ECO's router listed.
That check was not kept and was not run on run12.

Sign-off
--------

The sign-off run reads::

    SIGNOFF PASS aisle_demod: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack on routed extraction, 5% derate (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +6.6
     - +155.0
     - +213.2
     - +6.8
     - +3.7
     - +1.3
   * - shift
     - +6,455.5
     - +6,621.4
     - +6,711.4
     - +6.8
     - +3.7
     - +1.3

TNS is 0 in both modes at every corner. The worst data slew at SS is
282.2 ps (limit 320). Static IR drop is 1.64% on VDD and 1.28% on VSS,
and the workload's power 76.8 mW at TT (both estimates on the stated
macro power). Coverage (100% of lines and branches with ten points
excluded) and the mutant sets (27 of 30, 17 of 20, with the same
survivors as run11) are unchanged. Port skew and clock slew pass; the
run prints no figure for them without ``-v``, which was not used. The
run took 72 minutes on four cores, beside a second drc draw and a CI
rehearsal.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist
     - pass, 16 chains, 19,396 flops, no mismatch
   * - four-state run after reset
     - pass, 0 unknown control-output samples
   * - idle power against the workload's
     - pass, 6.5% (1.512 mW against 23.170 mW)
   * - SLVT share of placed cells
     - pass, 0.72% (842 of 116,475)
   * - utilization
     - 60.60% final (no limit), 56.12% at the start (floorplan check)
   * - floorplan check on the placed database
     - pass
   * - clock report
     - fail: clk_dsp 543.5 ps insertion and 152.8 ps skew at the slow
       corner, 343.1 ps and 98.9 ps at the fast (limits 350 and 80)

The clock report reads as run11's within 1 ps, since the tree is the
same: trunk 298.5 ps to the latest gate input, CHEST's subtree 301.9 ps,
DEMAP and CHEST 89.7 and 89.2 ps of skew inside their regions, and the
region means 59.3 ps apart at the slow corner. clk_fe reads 217.9 and
31.7 ps, clk_ring 85.7 and 3.7 ps. The study of ``cts4.rst`` ran on this
run's placement.

Four more draws of the drc deck's windows (``signoff run --only drc
--seed 2`` to ``--seed 5`` on the same database, the first beside the
sign-off run, the others after it, about 11 minutes each on twelve to
fourteen cores) passed on their 129 windows each, with no judged marker.
Counted by each window's GDS extent (``scripts/drc_windows.py``), the
five draws cover 355 distinct windows of the 644::

    aisle_demod/drc: 129 windows, 129 distinct
    drc_seed2/drc: 129 windows, 129 distinct
    drc_seed3/drc: 129 windows, 129 distinct
    drc_seed4/drc: 129 windows, 129 distinct
    drc_seed5/drc: 129 windows, 129 distinct
    distinct windows over all folders: 355

The counting script stops with an error on a folder without window GDS,
as it did when given an empty folder.

Not run or not checked
----------------------

* The clock report still fails, and the stage that would mend it needs
  the plan change reviewed in the design review (Review of the one-level
  gating and SLVT clock plan), not built.
* The drc deck ran on 355 of the 644 windows over five draws; the rest
  of the die has not been checked by it.
* The stage times are from the files' dates. The clock study (four
  threads) shared the machine from the clock stage to the views, the
  second drc draw (three cores) shared the first half of sign-off, and a
  CI rehearsal the second half.
