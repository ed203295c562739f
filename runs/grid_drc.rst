Grid via stacks against the deck
================================

The fourth route's DRC found 6,500 V6 cuts 34 nm apart in the core
grid's M2-to-M9 stacks (the deck wants 45 nm) and 44 M6 pads taller than
640 nm in the macro grids' M5-to-M8 stacks (``route4.rst``). Both come
from pdngen's default via arrays. The stacks now use a cut pitch of
0.114 um, and the macro stacks are held to four rows
(``flow/aisle_demod/power.tcl``).

Both grids were built on the floorplan of the same netlist (c8de48f), the
floorplan database streamed to GDS with ``scripts/gds.py``, and the
sign-off command's drc check run on it
(``signoff run ... --only drc -D stage=2_floorplan``, the same 129 of 644
windows). The gds/cells item fails on both, since the floorplan's cells
are not placed yet.

.. list-table::
   :header-rows: 1

   * - rule
     - default arrays
     - cut pitch 0.114 um, four rows
   * - V6.S.1-2-3
     - 14,127
     - 0
   * - M6.W.2
     - 166
     - 0
   * - markers in rules that stock blocks also break (not judged)
     - 38,139 in six rules
     - 22,989 in five rules

grid and macros pass on the new floorplan. Fewer cuts under each macro
raise the grid's resistance there, and the IR check has not been run on
a routed database with these stacks yet. Whether every M6 and M7 pad
height is one of the widths that the kit's width table allows was not
checked (design review, C6).
