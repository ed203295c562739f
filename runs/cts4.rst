Sixth clock tree: where the insertion delay goes, and a tree judged on global route
===================================================================================

This study ran the clock stage (``cts.tcl``, then ``cts_repair.tcl``)
on run12's placement (``3_place.odb`` of ``route7.rst``, flow fedad4a),
three times with four threads, and judged each tree with the own clock
report. The base run repeats the flow's stage and matches run11's stage
exactly (setup +1.7 ps, hold -74.0 ps, 695 hold buffers, 112,647 cells).
The two changed versions are kept on the branch ``tree5`` (commits
a86ef58 and 06134ac, the second holding the scratch scripts that split
the paths and estimate the routed tree). Neither is in the flow.

The clock report estimates clock wire at the platform's 51.4 ohm/um and
0.145 fF/um, while the extraction rules give 18 to 19 ohm/um on M4 and
M5 and about 12 on M6 and M7. To see the tree as it will route, each
stage's database was also globally routed as the route stage does (no
repair), its layer estimate written as SPEF and read by the unchanged
clock report. On the base tree that reads 557.5 ps and 137.1 ps at the
slow corner, against 594.9 and 132.5 on placement parasitics and run11's
routed 542.7 and 153.6, so the global route figure is a slightly
pessimistic stand-in for the routed one. All figures below are estimates
of that kind, not extractions of a routed tree.

Where the time goes
-------------------

Each clk_dsp sink's arrival was split by the kind of stage it passes.
Mean over the 16,457 sinks of the base tree at the slow corner:

.. list-table::
   :header-rows: 1

   * - part (ps)
     - placement
     - global route
   * - port and its driving cell
     - 6.5
     - 6.5
   * - trunk cells (entry, centre, relays)
     - 87.4
     - 78.9
   * - trunk wire
     - 45.2
     - 24.4
   * - taps and branch padding
     - 144.1
     - 140.9
   * - regional gate
     - 23.1
     - 24.2
   * - tree builder's buffers and wire
     - 172.5
     - 169.2
   * - local gates
     - 12.4
     - 12.8
   * - group padding (BUFx2)
     - 33.3
     - 34.1
   * - mean leaf
     - 525.7
     - 492.2

Four causes stand out:

* Branch padding is matched on the platform's wire RC. There the west
  arm to FRONT (163 um) looks 40 to 90 ps slower than it routes, so FRONT
  became the target and every other branch got up to nine BUFx16f stages
  (CHEST 74 ps more than FRONT). Routed, CHEST, the branch made mostly of
  padding cells, comes last. This is why run11's routed CHEST lay 40 ps
  after the other regions.
* Large local gates sit deep. The builder hangs every local gate at the
  bottom of a two- or three-level tree, and below a gate of several
  hundred registers comes a tree as deep as a region's. The latest groups
  were FRONT's ``u_cg_pipe`` (762 registers), DEMAP's ``u_cg_word`` (531)
  and CHEST's ``u_smooth.u_gate`` (2,048), and group padding raised the
  rest of each region to them.
* The builder's levels alone exceed the subtree budget. TRACK, with no
  local gate, needs 188.6 ps from its gate to its latest leaf on the
  global route, against 130 ps in the plan.
* The trunk cells are slow: the BUFx24 centre takes 40 to 49 ps behind
  its 109 um input wire, each BUFx4 tap 26 to 41 ps, and the first branch
  stage adds 25 ps to the slowest branch too.

What was tried
--------------

* Run A: the second step estimates clock wire at M5 RC, as the tree step
  already did, so the branches are matched on wire close to the routed
  one.
* Run BC: run A, plus every local gate of 400 registers or more moved to
  the output of the builder's root buffer below its regional gate (four
  gates), the entry, centre, relay buffers and taps changed to BUFx12f,
  and the branch that is latest before padding left without a stage.
  Moving the gates onto the regional ICG itself, and upsizing the ICGs,
  were screened on the tree step and made DEMAP later, because an ICG is
  a weak driver (ICGx2 takes 59 ps into 15 fF at SS, a BUFx12f 31 ps).

.. list-table:: clk_dsp on the global route estimate (ps)
   :header-rows: 1

   * - figure
     - base
     - run A
     - run BC
   * - insertion, slow / fast
     - 557.5 / 354.1
     - 515.6 / 344.0
     - 464.8 / 307.7
   * - skew, slow / fast
     - 137.1 / 91.9
     - 92.4 / 82.1
     - 81.1 / 73.4
   * - trunk to the latest gate input, slow
     - 307.2
     - 289.0
     - 251.1
   * - longest subtree below a gate, slow
     - 309.2 (CHEST)
     - 292.6 (CHEST)
     - 256.7 (DEMAP)
   * - largest skew inside a region, slow
     - 92.8 (CHEST)
     - 79.9 (CHEST)
     - 78.2 (CHEST)
   * - region means apart, slow
     - 29.0
     - 16.7
     - 8.6
   * - setup WNS after the stage's repair
     - +1.7
     - +9.2
     - +4.9
   * - hold WNS after the stage's repair
     - -74.0
     - -36.6
     - -4.6
   * - hold buffers
     - 695
     - 9,322
     - 5,205

Run BC takes 93 ps of insertion and 56 ps of skew off the base at the
slow corner, and both limits pass at the fast corner. At the slow corner
it still misses by 115 ps of insertion and 1 ps of skew. On the clock
report's placement RC it reads 543.9 ps and 130.9 ps, because that RC
still charges the long arms 51 ohm/um. DEMAP, the branch that now sets
the target, reaches its gate input at 149.4 ps, inside the plan's trunk
budget, so what is missing lies below the gates.

Why it is not in the flow, and what the plan needs
--------------------------------------------------

Run BC misses the insertion limit by a margin that no padding can give
back, and it was never routed in detail, extracted or signed off. FFT's
skew on placement RC rose from 86.7 to 120.2 ps in both changed runs
(latest sink ``u_fft.bin_info[87]``), perhaps from the port register
trim, which moved ``u_fft.bin_info[95]`` onto an FFT net; that was not
looked into. The hold buffer counts swing with where the repair stops
(RSZ-0064) and do not compare cleanly.

With LVT clock cells, as the plan asks, this structure does not reach
350 ps at SS. From the kit's SS Liberty an SLVT BUFx16f takes 30.7 ps
into 30 fF at a 40 ps edge, against 37.4 ps for LVT, about 18% less per
stage. A change to the plan was therefore written out and reviewed before
any build (design review, Review of the one-level gating and SLVT clock
plan): SLVT trunk, regional gates and builder buffers, local gating one
level deep (an RTL change in FRONT and DEMAP), branch padding on M5 RC,
and a budget of 130 ps of trunk, 30 ps of gate and 165 ps below the gate.
Worked from run BC's figures, that sums to about 320 ps for the latest
branch, against about 369 ps with LVT clock cells even for a region
without local gates. These are Liberty-ratio estimates, not a built tree.

Not run or not checked
----------------------

* No tree of this study was routed in detail or extracted, and none ran
  through the route stage's repair, the ECO or sign-off, so clock slew at
  TT, port skew and routed hold are unchecked.
* The idle power, SLVT share and equivalence checks were not run on any
  of these trees. A lifted gate stays below its own regional gate, so
  gating is unchanged by construction, but no netlist trace showed it.
* The enable paths into the lifted gates and the SRAM input hold were
  not timed.
* Runs A and BC ran once each. Run A's global route and clock report ran
  while run12's detailed route held most of the memory.
