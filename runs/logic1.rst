Sign-off's logic and placement checks on the third route's database
===================================================================

With the third route's detailed pass too slow to finish in the session,
the sign-off command was run on its global-route database, 3 jobs::

    signoff run signoff/aisle_demod.toml --only gatesim,equiv,rtl,structure,placement,macros,grid \
      -D stage=5_1_groute -j 3 --out build/signoff/logic1

The netlist is the one written with ``5_1_groute.odb`` at commit b4bc4c7
(116,075 cells, tree and repair buffers included). The function checks
ran on their own before (run function1: lock, design, bench, coverage and
mutants all pass).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it says
   * - placement
     - pass, 4 of 4
     - die 61,237 um2, core 59,109 um2, cell area 17,452 um2
   * - structure
     - pass, 6 of 6
     -
   * - equiv
     - pass, 6 of 6
     - compared with scan_en and test_mode at 0; scan outputs not compared
   * - gatesim
     - pass, 24 of 24, 748 s
     - the bench on the synthesized and this netlist
   * - rtl
     - fail, 4 of 6, 957 s
     - 6,262 of 19,313 registers' next states differ; 352 RTL registers and
       144 netlist registers have no partner; 42 macro inputs differ
   * - macros
     - fail, 18 of 19
     - ``u_fft_bank0`` and ``u_fft_bank1`` VDD does not reach the grid
   * - grid
     - fail, 5 of 7
     - 51,914 supply pins on no net, and 124 pins and shapes of the FFT
       banks' VDD cut off

The unconnected supply pins belong to cells added after the floorplan
(tree, repair and hold buffers). The finish stage runs ``global_connect``
before it writes the final database, so that item is expected at this
stage and was not judged further.

The FFT banks (``fakeregfile_128x64``, 8.36 um wide) are the narrowest
macros. The macro grid's M5 straps cross their M4 supply bars, but pdngen
ends each M8 stripe at the last M5 strap of its net, so the banks' VDD
stripes span only x = 75.31 to 80.23 um (VSS 75.07 to 79.99). The core's
M9 straps stand 12 um apart for each net: VSS at 76.36 to 77.96 um crosses
the banks, but the nearest VDD straps lie at 70.36 and 82.36 um, so the
banks' VDD is an island. The other nine macros are wide enough to meet
both. Two fixes were tried at the floorplan and both stopped pdngen with
unrepairable M2 channels (PDN-0179) in the 2.6 um gap between the FFT
banks and the estimate banks: M9 straps 6 um apart, and M8 stripes
extended to the macro's boundary. A VDD strap placed over each FFT bank,
or the banks moved to meet one, is still to be done.

The rtl check matches registers by name. ``u_packer.fill``,
``u_demap.issue_count`` and similar small state registers have no
partner, and 144 unnamed registers appear in the netlist instead, which is
which looked like Yosys's FSM extraction re-encoding a state register.
The unmatched registers then leave the next states of their fan-out
unproved, 6,262 in all. To test that, the netlist was synthesized again
with ``synth -nofsm`` and the check run on its floorplan database (run
logic2, ``-D stage=2_floorplan``): 349 RTL registers still had no partner
(``u_packer.fill`` and ``u_demap.issue_count`` among them) and 6,358 of
19,272 next states were unproved, so FSM extraction is not the cause and
the change was not kept. Run logic3 found the cause in the synthesis
script, which renamed and merged flops. Gate simulation and the
equivalence between the synthesized and final netlists both pass, so the
netlists do what the bench expects.
