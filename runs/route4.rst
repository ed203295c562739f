Fourth route: first whole sign-off run
======================================

Commit 36a6009 ran the whole flow from synthesis: the FFT banks now reach
both M9 supplies (register-file grid, banks 3.9 um further west), and the
detailed route stops after eight passes. Synthesis to global route ran on
14 threads, the detailed route on 10. The ECO stage was not run: the
final database was finished straight from ``5_route`` (``FINISH_FROM=5_route``),
and the sign-off command then ran every check on it
(``signoff run signoff/aisle_demod.toml -j 4 --record``, 89 minutes beside
other runs).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - standard cells
   * - placement
     - +9.9
     - -13.7
     - 96,365
   * - clock tree and repair
     - +8.0
     - -49.5 (9,889 hold buffers)
     - 115,611
   * - global route, before repair
     - -27.1 (TNS -1,192.5)
     - -57.0
     -
   * - global route, after repair
     - -0.6 (TNS -0.6)
     - +4.2
     - 116,514
   * - final, extracted
     - -2.9 (TNS -7.4)
     - -18.5
     - 116,514

Global route again had no overflow (M2 37.3%, M3 39.7%). The detailed
route took 1 h 48 min with a peak of 44.4 GB and ended with 215 markers::

    pass      0      1      2    3    4    5    6    7    8
    markers  23,207  2,797  1,779  424  327  281  239  218  215

    210 violation type: Rect Only
      5 violation type: Metal Spacing

Every marker lies on the clk_dsp trunk: at the centre buffer, where
the seven branches' BUFx16f padding chains (up to nine stages a branch)
were all inserted at one point and legalised into a knot (x 131 to
138 um, y 109 to 114 um), and on the double-width wire at the clk_dsp pin.
Since commit 660c782 the padding stages are laid out along their arms.

Sign-off
--------

``SIGNOFF FAIL``: 22 checks passed; rtl, drc, slack, clocks and electrical
failed; routing is open (pending). antenna (the kit has no antenna rules),
frozen, rebuilt, levels, faults and record (first recording of
``runs/signoff.csv``) were not applicable.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - rtl
     - 6,334 of 19,270 next states, 42 macro inputs
     - synthesis renamed memory flops and merged copies (``logic3.rst``),
       fixed in c8de48f, not yet rerun after layout
   * - drc
     - 6,665 markers in 129 of the die's 644 windows: V6.S.1-2-3 6,500,
       M4.W.3 47, M6.W.2 44, M4.AUX.3 32, M5.AUX.3 20, M7.W.3 14,
       M5.W.3 6, M6.W.3 2
     - V6 cuts 34 nm apart in the core grid's two-cut M2-to-M9 stacks;
       M6 pads over 640 nm in the macro grids' M5-to-M8 stacks; the
       trunk's double-width wires (an even multiple of the minimum width
       is illegal on M4 to M7, and wide M4 and M5 may not bend)
   * - routing
     - 215 markers
     - the padding knot and the clk_dsp pin, as above
   * - slack
     - setup -2.9 ps at SS (4 endpoints); hold -19.3 ps SS, -11.5 TT,
       -12.4 FF, from ``scan_in`` ports to the first SI pins, in both modes
     - no ECO round on extracted parasitics
   * - clocks
     - clk_dsp port skew 121.2 ps at SS (limit 45.5); clock slew 201.7 ps at
       TT on 76 pins (limit 60)
     - the free east tap's packer registers had no tree of their own; the
       slew is on the ring-port synchronizers' clock
   * - electrical
     - slew 346.5 ps on 26 pins (limit 320); five ports without a buffer
       (``rst_dsp_n``, ``rst_fe_n``, ``rst_ring_n``, ``sb_ready``,
       ``scan_out[9]``)
     - no ECO round; the flow did not buffer ports

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, power, ir, lvs, corners,
parasitics, sdc, constrained, exceptions and goals. Static IR drop is
1.71% on VDD and 0.94% on VSS (limit 3%), lines and branches are 100%
covered, and the benches catch 27 of 30 mutants and 17 of 20 in control
logic. Sign-off's power on the workload window is 79.4 mW, macros from
the typical-only views included, so power and IR drop are estimates.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (TNS), SS / TT / FF (ps)
     - hold WNS (TNS), SS / TT / FF (ps)
   * - func
     - -2.9 (-7.4) / +148.7 / +214.0
     - -19.3 (-50.1) / -11.5 (-28.2) / -12.4 (-90.7)
   * - shift
     - +6,473 / +6,626 / +6,711
     - -19.3 (-50.1) / -11.5 (-28.2) / -12.4 (-90.7)

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, 16 chains on ``6_final.v``
     - pass, 19,283 flops, no mismatch (293 s)
   * - four-state reset run
     - pass, no unknown control output after reset
   * - idle standard-cell power
     - 5.6% of the workload's (1.45 mW against 25.74 mW), limit 15%
   * - SLVT share
     - 0.49% of 116,679 placed cells
   * - utilization
     - 55.95% at the start, 60.69% final without fill
   * - clock report, clk_dsp
     - insertion 601.7 / 380.5 ps, skew 210.6 / 129.9 ps (slow / fast),
       FAIL; clk_fe 222.6 / 34.5 ps and clk_ring 91.7 / 5.5 ps pass;
       94.1% of clk_dsp flops behind the five gates
   * - named paths
     - regional enables 314 to 489 ps of slack, SRAM reads 178 to 607 ps,
       SRAM input hold -1.3 ps (``u_fft_bank0``) to +20.4 ps at the fast
       corner
   * - floorplan check
     - failed on the final database at 93.8%, because it counted fill;
       it now leaves fill out and runs on the placed database

The layout picture of the final database is ``layout.png``.
