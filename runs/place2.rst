Second placement
================

Commit 2e01e0b (RTL of 98121c6), 8 threads, 22 minutes from synthesis to
the placed database. Slow corner, estimated parasitics, ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - place1
     - place2
   * - synthesized cells
     - 98,656
     - 89,854
   * - scan flops
     - 17,274
     - 19,283
   * - core (um)
     - 268.27 x 223.56
     - 266.00 x 221.67
   * - placed area, utilization
     - 35,325 um2, 59%
     - 34,169 um2, 58%
   * - setup WNS, TNS (ps)
     - -1,358.9, -307,260
     - -384.8, -27,720
   * - failing endpoints
     - 2,599
     - 259
   * - hold WNS (ps)
     - -13.8
     - -14.4

By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst (ps)
   * - ``u_track``
     - 56
     - -384.8
   * - ``u_fft``
     - 51
     - -281.4
   * - ``u_demap``
     - 109
     - -280.5
   * - ``u_chest``
     - 11
     - -84.5
   * - ``u_front``
     - 31
     - -61.6
   * - ``u_gate_ctrl``
     - 1
     - -4.5

Every one of the three worst paths ends in a carry chain of MAJ cells,
37 ps a bit:

::

    u_track.u_acquire.pick_q[1] -> u_track.u_acquire.square_q[30]   -385 ps
      ... 11 x MAJx2 (893 ps), 4 more MAJx2, XNOR2 -> 1238 ps arrival
    u_fft.u_cmul1.pair_i_sum[4] -> u_fft.u_cmul1.total_i[33]         -281 ps
      ... 20 x MAJx2 from 391 to 1101 ps
    u_demap.u_soft.row_pair[4] -> u_demap.u_soft.sum_z_i[26]         -281 ps

Yosys maps every adder's carry unit as a ripple chain, and ABC keeps that
structure at any delay target. Synthesis now maps the carry units to a
Han-Carlson prefix tree (commit 8183bc6). The reset fan-out misses of the
first placement are gone with the registered reset copies.
