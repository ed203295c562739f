Sixth placement: default mapping and setup repair
=================================================

Commit d964910 (ABC's default script, setup repair after detailed
placement with SLVT allowed), 8 threads, 24 minutes from synthesis to the
placed database. Slow corner, estimated parasitics, ideal clocks. This is
the placement of record for the trial netlist, and the layout picture
(``layout.png``) is of it.

.. list-table::
   :header-rows: 1

   * - figure
     - place3
     - place5
     - place6
   * - synthesized cells
     - 90,296
     - 108,891
     - 90,296
   * - core (um)
     - 266.33 x 221.94
     - 271.51 x 226.26
     - 266.33 x 221.94
   * - setup WNS, TNS before repair (ps)
     - -197.5, -4,109
     - -280.7, -13,122
     - -145.6, -8,875
   * - setup WNS, TNS after repair (ps)
     - not run
     - +9.8, 0
     - +10.1, 0
   * - placed standard cells, SLVT
     - not counted
     - 119,512, 1.5%
     - 96,901, 259 (0.3%)
   * - placed area, utilization with macros
     - 34,153 um2, 58%
     - 35,847 um2, 58%
     - 34,177 um2, 58%
   * - hold WNS, fast corner, ideal clocks (ps)
     - -13.5
     - -14.2
     - -14.1

Repair resized 306 cells, inserted 160 buffers and swapped 14 pins::

    Iter | Removed | Resized | Inserted | Cloned | Pin |   WNS    |  StTNS  | Viol | Worst
      0* |       0 |       0 |        0 |      0 |   0 | -145.600 | -8874.5 |  173 | u_chest.u_update.diff_i...
   final |       1 |     306 |      160 |      2 |  14 |   10.049 |     0.0 |    0 | u_chest.u_update.diff_q...

The paths that the plan names, from ``scripts/named_paths.tcl`` on this
database (ideal clocks, so the early gate clock of the plan's enable
budget is not in these figures yet):

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
   * - regional enables into ``u_cg_front``, ``u_cg_fft``, ``u_cg_track``,
       ``u_cg_chest``, ``u_cg_demap``
     - 682, 719, 660, 714, 555
   * - SRAM read paths, estimate banks 0 to 3
     - 507, 491, 603, 605
   * - SRAM read paths, variance tables 0 and 1
     - 507, 241
   * - SRAM read paths, FFT banks, symbol buffers, loop state
     - 575 to 590

Hold is not repaired at this stage; the 14 ps at the fast corner are the
SRAM inputs' 50 ps hold, which the clock tree's SRAM advance and hold
repair after it are planned to take.

The scan stitcher walks every flop's clock pin up to its port and notes
the regional gate it passes. On this placement 15,367 of the 16,331
clk_dsp flops (94.1%) sit behind the five regional gates (CHEST 6,415,
FFT 2,987, DEMAP 2,451, TRACK 2,297, FRONT 1,217); the other 964 are in
``gate_ctrl``, the packer, the FIFO's read side and the reset copies, most
of them behind local gates of their own. clk_fe has 2,642 flops and
clk_ring 310.
