Third placement
===============

Commit 8183bc6 (adders mapped to a Han-Carlson prefix tree, gates mapped
against four fifths of the period), 8 threads, 19 minutes from synthesis
to the placed database.

.. list-table::
   :header-rows: 1

   * - figure
     - place2
     - place3
   * - synthesized cells
     - 89,854
     - 90,296
   * - placed area, utilization
     - 34,169 um2, 58%
     - 34,153 um2, 58%
   * - setup WNS, TNS (ps)
     - -384.8, -27,720
     - -197.5, -4,109
   * - failing endpoints
     - 259
     - 130
   * - hold WNS (ps)
     - -14.4
     - -13.5

By unit: ``u_chest`` 22 endpoints, worst -197.5 ps; ``u_track`` 16,
-68.0; ``u_front`` 33, -66.7; ``u_demap`` 44, -56.1; ``u_fft`` 15, -45.4.

CHEST's worst path is stage 1 of the update, where a registered one-hot
select picks the old estimate through OAI22 and two OR4 levels and a
buffer (477 ps) ahead of the 16-bit subtract. The other units' worst
paths still end in ripple chains:

::

    u_front.u_interp.stage5_sum[0] -> out_value[2]      -67 ps  16 x MAJx2
    u_demap.u_soft.sum_z_i[26] -> metric_l1_i[26]       -56 ps  MAJx2 chain

The prefix tree reached every carry unit, but ABC folds a fast adder back
into a ripple chain wherever its own delays, which leave out wires and
fanout, meet the target. The next run maps against three fifths of the
period.
