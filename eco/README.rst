Release 1.1 ECO
===============

Release 1.1 clamps every LLR to -127..127 (specification, Soft bits). It
is made as an ECO on release 1.0's final database, so release 1.0's RTL,
simulation models, constraints and flow scripts stay as they are and
``make signoff`` still builds release 1.0's database first.

These files run at fdc697f, the commit of release 1.1, where the Makefile
and CI call them and ``aisle_demod_eco.toml`` stands in ``signoff/``.
Later releases are built by the whole flow from their sources, so the
files are kept here for that release alone and neither the build nor CI
reads them.

.. list-table::
   :header-rows: 1

   * - file
     - what it does
   * - ``patches/1-rtl-clamp.patch``
     - ``llr_of`` in ``rtl/demap_soft.sv`` clamps at -127
   * - ``patches/2-model-clamp.patch``
     - the bit-exact model clamps at -127
   * - ``patches/3-bench-clamp.patch``
     - the testbench fails any offered soft-bit word that holds -128, and
       any case that still expects it
   * - ``make_copy.sh``
     - copies the sources to ``build/aisle_demod_eco/src``, applies the
       patches in order, writes the cases from the patched model and
       points the copy's ``design.json`` into the copy
   * - ``count_clamp.py``
     - counts the LLRs at -128 and -127 in release 1.0's cases and in the
       copy's, and fails when the two differ in anything else
   * - ``clamp.tcl``
     - the netlist ECO on ``build/aisle_demod/6_final.odb``, one session a
       step (``ECO_STEP`` plan, edit, extract)
   * - ``route_held.tcl``
     - routes only the changed nets, with every other wire held
       (``HELD_STEP`` scratch, splice)
   * - ``route_held.sh``
     - runs the scratch route ``HELD_PASSES`` times (default 1), with
       ``corner_probe.py`` after each; later passes add corner keepouts
   * - ``corner_probe.py``
     - lists new wires within the M2/M3 corner-to-corner spacing (20 nm)
       of a held corner, and writes keepouts for the next pass
   * - ``def_wires.py``
     - reads regular wiring from a DEF: the patch rectangles of every net
       for the scratch database, and the changed nets' routes for the
       splice
   * - ``clamp_final.tcl``
     - on the routed and extracted database, SLVT twins for a lane whose
       bit 0 has less than 10 ps of setup, a stop if setup or hold is
       still missed, then the final database, netlist and DEF

The netlist edit finds the 48 flops of ``u_demap.u_soft.llr_data`` by
name and gives bit 0 of each lane's D input
``d0 | (d7 & ~(d6 | d5 | d4) & ~(d3 | d2 | d1))``, with two NOR3x1 and an
AO31x2 a lane. Each new cell takes the sites of abutting fill and decap
cells whose widths add up to its own, next to its loads, so no placed
cell moves. Only the eight D nets of each lane lose their wires.

The detailed router, given the edited database, clears its markers by
rerouting neighbours too, and neither a FIXED wire type nor dont_touch
stops it: release 1.1's first build (run16) rerouted 95 nets against the
48 planned. So ``route_held.tcl`` routes the changed nets in a scratch
database read from the edit's DEF, in which every other routed net is a
special net whose wire shapes, vias and patches are special wires. The
global and detailed routers then see them as fixed shapes and route
only the 48 D nets and the 18 new nets. Any marker the router leaves
stops the stage. The router does not hold the M2/M3 corner-to-corner
rule against special wiring, so ``corner_probe.py`` lists the new wires
that came too close to a held corner (``reports/corner_pairs.rpt``).
With ``HELD_PASSES`` above 1 the next route adds a 2 nm keepout at each
listed corner; run17 found that this moves the pairs rather than clearing
them, and once left a short at a start cell's pin, so the default is one
route and the pairs stay open for the sign-off routing check to judge
(``runs/eco2.rst``). The new wiring is read back from the scratch DEF by
``def_wires.py`` and written into the edited database with OpenDB's wire
encoder, so no other net's wire is touched. The extraction follows in a
session of its own. ``clamp_final.tcl`` then repairs what the change
broke, by threshold swaps that keep every wire, and writes the final
database.

``make eco-views`` runs the whole chain: the patched copy and its
resynthesis (``eco-src``, ``eco-synth``), the ECO's database
(``eco-layout``), its GDS (``eco-gds``) and the hand-off views in
``build/aisle_demod_eco/views``. ``signoff/aisle_demod_eco.toml`` judges
the result against the same limits as release 1.0, with a ``[frozen]``
table on release 1.0's final database and its own goals.
