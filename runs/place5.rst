Fifth placement: delay-driven mapping and setup repair
======================================================

Commit 9a88eae's successor with a delay-driven ABC script (strash, dch,
map -D 454) and, new in the place stage, setup repair after detailed
placement with SLVT cells allowed. (The fourth run, with ABC's default
script at a 545 ps target, was stopped: its netlist was identical to the
third placement's, because that script ignores the target.)

.. list-table::
   :header-rows: 1

   * - figure
     - place3
     - place5
   * - synthesized cells
     - 90,296
     - 108,891
   * - standard-cell area after scan swap
     - 14,691 um2
     - 16,016 um2
   * - core
     - 266.33 x 221.94 um
     - 271.51 x 226.26 um
   * - setup WNS before repair (ps)
     - -197.5
     - -280.7
   * - setup TNS before repair (ps)
     - -4,109
     - -13,122
   * - setup WNS, TNS after repair (ps)
     - not run
     - +9.8, 0
   * - placed standard cells, SLVT
     - not counted
     - 119,512, 1,832 (1.5%)
   * - hold WNS, fast corner, ideal clocks (ps)
     - -13.5
     - -14.2

Repair resized 2,004 cells, inserted 118 buffers and swapped 47 pins,
which took the design from -280.7 ps to +10.0 ps with no area growth to
speak of:

::

    Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS  | Viol
      0* |       0 |       0 |        0 | ... | -280.661 | -13121.5 |  845
   final |       3 |    2004 |      118 | ... |   10.041 |      0.0 |    0

On a lone 27-bit adder the delay-driven script gives 13 levels against
24, but on the whole design it cost 20% more cells and placed worse before
repair, so the flow goes back to the default script and keeps the repair.
