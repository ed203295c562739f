Aisle-DEMOD integration notes
=============================

Aisle-DEMOD reaches the chip as one hard macro, ``aisle_demod``, hardened
flat in ASAP7 with its 11 SRAM macros inside. It takes samples from the
channelizer on its west edge, hands soft bits to the deinterleaver on its
east edge, sits on the register ring at its north edge, and takes its main
clock, its reset and the scan ports at its south edge. These notes say how
to place it, power it, clock it, reset it and constrain it at the top.

Release 1.2 passes sign-off (run22; see the last section), with two of
its own targets listed as missed. Release 1.2.1, its defect release,
passes sign-off on run28 with every own check (section Release
1.2.1). Release 1.2.2, which mends an acquisition fault of 1.2.1, passes
sign-off on run29 (commit 996824d) with its hold-cell count and the ECO
route's memory over the project's own targets (section Release 1.2.2).
Release 1.2.3 is the same RTL laid out again with the SRAM clocks set
from the registers that write them, and passes sign-off on run30 (commit
96d22ba) with every own check (section Release 1.2.3). Release 1.2's own figures are in the
sections named Release 1.2 and in the view sizes; every other figure
below is release 1.0's or release 1.1's and names the run that made it.
For release 1.0 that is run14, the ninth
route and the release run, with the flow of commit 4ae13e6 (run record
"Ninth route"). Run14 shares run13's database up to the detailed route.
Its ECO took one padding stage off CHEST's clock branch and returned the
clk_fe and clk_ring tree buffers to LVT, so its clock figures, clk_dsp
and clk_fe port arcs, cell counts and power differ from run13's, while
the outline, pins, macro placement and power grid are unchanged. Figures
that rest on the typical-only SRAM views (SRAM timing, power, IR drop)
are estimates.

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's routed database, and for the chip
it differs from release 1.0 in two things. Every LLR on ``sb_data`` now
lies in -127..127: where release 1.0 gave 0x80 (-128), release 1.1 gives
0x81 (-127), and every other bit of ``sb_data``, every ``sb_tag``,
``sb_last`` and ``sb_valid`` and every cycle is unchanged (interface
document, Soft-bit output). The fast timing model now carries the
earliest clock-to-output arrival (Timing views below), which makes it
safe for hold at a top register fed by the block. Release 1.0's fast
model is not.

Nothing else the top sees has changed. The outline, pins, pin order,
abstract, supplies and clock tree are release 1.0's, and the sign-off
command's ``[frozen]`` check holds them. The 18 new cells sit in former
fill sites inside the block. Between the two releases' timing models,
built by the same views script from run17's release 1.0 database and
run19's release 1.1 database (``scripts/lib_compare.py``), no port arc
moves by more than 0.33 ps at SS and 0.29 ps at FF, and only clk_dsp arcs
move (the largest are ``scan_out[7]`` and ``scan_in[8]``; run16's route
gave 0.63 and 0.58 ps). Release 1.1's func constraints name other reference
registers for some clk_dsp ports (``sb_ready`` and ``scan_in[15:10]``,
for example), because the constraints pick each port's reference
register by its clock arrival and the new extraction moves arrivals by
fractions of a picosecond; the registers sit in the same clock region
and the arcs above include the effect. A top timed with
release 1.0's slow model needs no change for setup. It must take release
1.1's fast model for hold.

Scan is unchanged in shift, but in capture a lane of
``u_demap.u_soft.llr_data`` that captures 0x80 now holds 0x81, so test
patterns must be generated from release 1.1's netlist.

Release 1.2
-----------

Release 1.2 keeps release 1.1's soft-bit range, with the clamp in the RTL
(``llr_of`` in ``demap_soft``) instead of an ECO, and the whole flow is
run again from those sources (run22, the run record "Release 1.2: hold
cells taken out at their cause"). Its outline, pins, pin order, supplies,
ports and timing budgets are those of the earlier releases, and
``sb_data`` is bit for bit release 1.1's. The rest is its own database,
and a top must take four things again:

* **Scan patterns.** Each chain keeps release 1.1's flops, ports and
  length (the table under Scan), but the order inside each chain now
  follows its clock tree, so that the hold repair needs far fewer
  buffers (2,286 hold cells in all against 12,586). Test patterns must be
  generated from release 1.2's netlist; release 1.1's patterns shift
  into the wrong flops. Our scan shift simulation on run22's final
  netlist shifted all sixteen chains (19,396 flops) with no mismatch.
* **Port arcs.** The clock tree, its padding and the port registers'
  arrivals are new, so every clk_dsp port arc moves. Release 1.1's
  timing models went with the machine that built them, so run22's models
  were not compared table by table with them (``scripts/lib_compare.py``
  needs both files). Against the figures these notes gave for release
  1.0 (release 1.1 lies within 0.33 ps of them at SS), run22's slow model
  reads the ``sb_ready`` setup arc at 55.0 ps (62.4), its hold arc at
  153.8 ps (138.4) and the ``sb_valid`` clock-to-output delay at
  488.4 ps (450.6). Run20, a run of the same flow without the clock
  stage's leaf-buffer move, was compared table by table with release
  1.1's models: its port arcs moved by up to 105.9 ps at SS and 61.0 ps
  at FF (``scan_out[11]``, whose chain end changed), and ``sb_data`` by
  up to 54.4 and 27.3 ps. A top timed with release 1.0's or 1.1's models
  must be timed again with release 1.2's. Run22's views pass the view
  check against flat timing at both corners (Timing views below).
* **Views.** The sizes change (Hand-off views).
* **Clock.** The clk_dsp mean that a top balances against is 306.7 ps
  at SS and 209.0 ps at FF (run22, own clock report); the table per
  region is under Clocks, Release 1.2 below.

Release 1.2.1
-------------

Release 1.2.1 mends six faults of release 1.2 at the ports and in
acquisition (run record "Release 1.2.1"). It is signed off on run28's
database (SIGNOFF PASS, commit 8444769), whose views are the hand-off
views. What a top and its software must take from it:

* **Resets.** ``sb_valid`` is 0 from the fourth ``clk_dsp`` edge of a
  ``rst_dsp_n`` reset, one edge earlier than in release 1.2. Through a
  ``clk_ring`` reset the node forwards other nodes' packets and answers
  requests to node 1 with status in reset, where release 1.2 held its
  output idle (Resets above).
* **Latency.** A sample word reaches clk_dsp one ``clk_fe`` cycle later,
  and every ring access takes one ``clk_ring`` cycle longer. No port's
  rules change with it.
* **Host software.** Acquisition ends with a timing pass and a phase pass,
  and the loop-state word holds ``acq`` in bits 46:45 and ``strike`` in
  bit 44. The host writes both back as it read them, and follows the
  procedure of the specification's Loop filter section when ``tlim`` is
  set in mode 1 (no timing: move the cut 16 samples later) or mode 2.
  A tracked stream whose window lies 32 samples off its symbol goes back
  to a timing pass by itself, with ``sync`` 0, and then sets ``tlim`` in
  mode 2 (window before the symbol) or finds no timing (window after it),
  so the host's existing procedure brings it back.
  ``CNT_TLIM`` also counts passes that find no timing.
* **Views, scan patterns and port arcs** come from run28's database. Its
  fast view gives each output's earliest clock-to-output less 2 ps.
  Synthesis removes 74 registers that never leave their reset value or
  always equal another (run record "Release 1.2.1", Area trials), so the
  16 chains hold 19,575 flops, 74 fewer than run27's, in the order and
  lengths of run28's netlist. Release 1.2's views are not
  on this machine, so run28's arcs were not compared with them.

Release 1.2.2
-------------

Release 1.2.2 mends one acquisition fault of release 1.2.1 (run record
"Release 1.2.2"). A channel echo inside the symbol prefix turned the
reference phases as far as a window 32 samples off does, so right cuts
through such a channel were turned away and a tracked stream whose
channel gained one was dropped. Every tracking pass now also measures
the power in the empty bins near the reference carriers, and the phase
tests count only where it shows interference (specification, Leakage).
Ports, registers, the loop-state word and its fields, the host's
procedure and ``sb_data`` for every stream that release 1.2.1 kept are
unchanged. What a top and its software must take from it:

* **Host software.** Nothing new. A stream through an echo of up to 0.3
  of the direct path inside the prefix is found at a right cut and kept
  in tracking, and ``CNT_TLIM`` counts fewer passes for such streams.
  ``strike`` (bit 44) is set by high passes and side steps as the
  specification now defines them.
* **Views, scan patterns and port arcs** come from run29's database
  (SIGNOFF PASS, commit 996824d), so test patterns and the top's timing
  must be taken again. The 16 chains hold 19,631 flops, 56 more than
  run28's (the leakage sums), in the order and lengths of run29's
  netlist. The clk_dsp mean that a top balances against is 279.5 ps
  at SS and 189.0 ps at FF (run29, own clock report).
  Run29's arcs were not compared table by table with run28's views.

Release 1.2.3
-------------

Release 1.2.3 has release 1.2.2's RTL, so ports, registers, the
loop-state word, the host's procedure and ``sb_data`` are unchanged. Its
layout comes from a clock stage that sets each SRAM clock pin 30 ps
before the earlier of its region's mean and the registers that write it
(specification, Clock structure, Padding), which takes the hold cells on
the SRAM inputs from 801 to 333 (run record "Release 1.2.2", section
Run30). What a top must take from it:

* **Views, scan patterns and port arcs** come from run30's database
  (SIGNOFF PASS, commit 96d22ba), so test patterns and the top's timing
  must be taken again. The 16 chains hold 19,631 flops in the order and
  lengths of run30's netlist. The clk_dsp mean that a top balances
  against is 282.9 ps at SS and 191.8 ps at FF (run30, own clock
  report). The earliest clk_dsp pins are now the FFT banks' clock
  pins, at 241.9 ps at SS, 37.1 ps before FFT's mean flop arrival. Run30's arcs were not compared
  table by table with run29's views. A full rebuild at 96d22ba on
  another machine (run31) gave the same netlist up to global route but
  a slightly different detailed route, a clk_dsp mean of 283.2 ps at SS
  and 192.3 ps at FF, and 19,631 flops on the chains as before; a top
  takes the views, patterns and arcs of the build it integrates.

Release 1.3 (the 1.2 GHz grade)
-------------------------------

Release 1.3 is to be the 1.2 GHz grade of release 1.2: clk_dsp at 833 ps
with the same outline, pins, supplies, RTL, soft bits and latencies in
cycles at every port (interface document), and the same port budgets.
It is not signed off, and no database of it is for hand-off: run24's
final netlist passes timing at 833 ps at every corner but fails the
command's equivalence and gate-level checks on 27 registers whose logic
the clock stage changed (run record "Release 1.3: clk_dsp at 833 ps").
A top must keep release 1.2's views until a release 1.3 database
passes. What it will have to take again, once it does:

* **Port arcs.** The soft-bit output registers are clocked about 15 ps
  after the clk_dsp mean on purpose (for ``sb_ready``), so ``sb_data``,
  ``sb_tag`` and ``sb_last`` come out later than ``sb_valid`` by that
  much, and every clk_dsp arc moves with the new tree. Run24's arcs were
  not compared with release 1.2's views.
* **Scan patterns.** The chains keep their flops and lengths (chain 0,
  2,643 flops, the longest), but the order inside each follows the new
  tree, so patterns come from release 1.3's netlist.
* **Clock.** Run24's clk_dsp mean is 316.4 ps at SS and its spread
  92.8 ps, above the 80 ps limit (own clock report).

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/aisle_demod/views/``. Each corner's timing model and each mode's
constraints come from an OpenROAD session of their own. The sizes are
those of run14's files, so a copy can be checked against them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - size, release 1.0, run14 (bytes)
     - size, release 1.1, run19 (bytes)
     - size, release 1.2, run22 (bytes)
   * - ``aisle_demod.gds``
     - layout, fill included; the SRAM cells are empty (see below)
     - 146,486,654
     - 146,578,612
     - 142,913,554
   * - ``aisle_demod.lef``
     - abstract: outline, signal pins, M9 supply straps, every layer
       obstructed over the whole outline
     - 47,604
     - 47,604
     - 47,604
   * - ``aisle_demod.v``
     - final netlist, without fill, decap and tap cells
     - 14,381,778
     - 14,385,024
     - 13,602,253
   * - ``aisle_demod.slow.lib``
     - timing model at SS (0.63 V, 100 C), mode func
     - 262,147
     - 262,147
     - 262,094
   * - ``aisle_demod.fast.lib``
     - timing model at FF (0.77 V, 0 C), mode func
     - 261,279
     - 261,184
     - 261,134
   * - ``aisle_demod.slow.spef``, ``aisle_demod.fast.spef``
     - extracted parasitics for flat timing
     - 167,155,461 each
     - 167,298,699 each
     - 163,003,487 each
   * - ``aisle_demod.func.sdc``, ``aisle_demod.shift.sdc``
     - the block's constraints with every reference register resolved
     - 118,834 and 126,209
     - 121,490 and 126,209
     - 121,386 and 127,521

Release 1.1's views were written by the ECO's own make targets at its
commit, fdc697f (README, Releases). Release 1.0's views are those of its
own commit. At later commits the views script writes the new fast model
for release 1.0's database too (261,184 bytes in run15). At the head,
``make views`` writes release 1.2's views, from a clean clone of e8e1974
in run22. Its netlist is 5% smaller than release 1.1's (10,300 fewer
hold buffers), and its constraints name other reference registers for
some ports, since its tree is new.

The kit ships no layout for its fake SRAMs, so the GDS holds them as
empty cells with the pins of their LEF. A chip GDS needs the real memory
layouts merged in. The Liberty models are written with the block's
drivers left out, list the supplies as ``pg_pin`` and carry the outline's
area. How far they can be trusted is in Timing views below.

Outline and placement
---------------------

.. list-table:: Outline (every run since 6f790b8)
   :header-rows: 1

   * - item
     - value
   * - die (macro size)
     - 270.648 x 226.26 um, 61,237 um2
   * - core
     - 266.328 x 221.94 um, 2.16 um inside the die on every side
   * - signal routing inside
     - M1 to M7
   * - supply
     - M9 straps (pins), M8 over the SRAMs, M1 and M2 rails

The block is placed in R0, the orientation in which it was timed and its
pin edges face their partners. A mirrored copy keeps its timing but moves
its pin edges. Its origin must sit on a multiple of 2.16 um in x and y.
That step is a whole number of M4 and M5 tracks (0.048 um), M9 pitches
(0.08 um), placement sites (0.054 um) and rows (0.27 um), so the pins land
on the top's tracks and the rows beside the block stay on their grid.

The abstract obstructs every layer from M1 to M9 over the whole outline,
so the top can neither route nor run supply straps across the block. It
needs a placement keep-out of 1.5 um around the outline, the halo that
the block keeps around its own macros. This leaves the pins on M4 and M5
free for the top's router and keeps tap and endcap cells clear of the
edge.

Pins
~~~~

Pins are 24 nm wide and 84 nm deep (``clk_dsp`` 240 nm), placed at a
0.528 um pitch inside each edge's span. The figures are those of run14's
abstract, which is the same file as run13's and run12's, byte for byte,
so a top laid out against the earlier pins needs no change. Positions
run from the die's lower-left corner.

.. list-table:: Pin map (run14)
   :header-rows: 1

   * - edge
     - ports
     - count
     - layer
     - span (um)
   * - west
     - ``clk_fe``, ``rst_fe_n``, ``smp_*``
     - 44
     - M4
     - y = 101.58 to 124.28
   * - east
     - ``sb_*``
     - 138
     - M4
     - y = 44.56 to 116.89
   * - north
     - ``clk_ring``, ``rst_ring_n``, ``ring_*``
     - 68
     - M5
     - x = 34.52 to 69.90
   * - south
     - ``rst_dsp_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - M5
     - x = 5.48 to 69.90
   * - south
     - ``clk_dsp``
     - 1
     - M5
     - x = 133.69

``clk_fe`` and ``rst_fe_n`` sit at the low end of the west group, at
y = 101.58 and 102.11 um. ``clk_ring`` sits at the low end of the north
group (x = 34.52 um) and ``rst_ring_n`` at x = 46.14 um. On the south
edge ``rst_dsp_n``, ``test_mode`` and ``scan_en`` sit at x = 60.40, 60.92
and 69.90 um, beside the ``scan_out`` pins, and the ``scan_in`` pins take
x = 5.48 to 13.40 um.

Power
-----

The block carries its own top grid on M9: 22 VDD straps at x = 10.36 +
12k um and 22 VSS straps at x = 4.36 + 12k um (k = 0 to 21), each 1.6 um
wide and running from about y = 2.1 to 224.1 um, so each net repeats
every 12 um and the two nets stand 6 um apart. These straps are the
supply pins of the abstract, together with four short VSS pieces on M9
(0.4 um wide at x = 80.56 um and 0.8 um wide at x = 265.96 um), so VSS
has 26 pin shapes and VDD 22. The chip connects to them from above,
through V9 to its bumps or redistribution layer, because M9 is
obstructed over the outline and the straps end about 2.1 um inside it.
Below M9 the block has M8 straps 1.6 um wide at a 9.6 um pitch over its
SRAMs, M5 straps across the SRAM supply bars and the M1 and M2 cell
rails.

The block's sign-off drop analysis fed every M9 pin shape along its
whole length at 0.7 V. The limit of 3% (21 mV) is shared between the
levels, because their drops add, so whatever the block uses is not left
to the chip's path from the bumps to these straps.

.. list-table:: Static IR drop, sign-off of run14 (estimate, SRAM power from the typical views)
   :header-rows: 1

   * - rail
     - block drop
     - left for the chip's path to the M9 straps
   * - VDD
     - 1.72% (12.1 mV)
     - 1.28% (8.9 mV)
   * - VSS
     - 1.37% (9.6 mV)
     - 1.63% (11.4 mV)

The drop analysis counts each SRAM at its workload power from the
typical-only view plus a stated figure of 4 mW for each 256x256 macro
and 1.5 mW for each smaller one, so every macro is taken as active.

.. list-table:: Macro power in the drop analysis, TT, run14 (estimate)
   :header-rows: 1

   * - macros
     - each (mW)
     - of which stated
   * - ``u_est_bank0..3`` (256x256)
     - 5.26
     - 4.0
   * - ``u_var_table0..1`` (256x256)
     - 4.49
     - 4.0
   * - ``u_fft_bank0..1`` (128x64 register file)
     - 6.02
     - 1.5
   * - ``u_sym_buf0..1`` (256x32)
     - 4.59
     - 1.5
   * - ``u_loop_state`` (128x64)
     - 2.44
     - 1.5
   * - all eleven
     - 53.7
     - 31.5

.. list-table:: Block power at TT (0.7 V), run14
   :header-rows: 1

   * - case
     - standard cells
     - SRAMs
     - total
   * - workload (sign-off power, testbench workload run)
     - 23.7 mW
     - 53.7 mW with the stated figures (estimate)
     - 77.3 mW (estimate), about 110 mA
   * - idle, all five gates closed, clocks running (own idle-power script)
     - 1.50 mW
     - 1.42 mW from the views alone (estimate)
     - 2.92 mW (estimate)

Idle standard-cell power is 6.3% of the workload's (limit 15%). The
workload run is link-bound, so FFT is open most of the time and CHEST
and DEMAP seldom. Leakage at SS is several times that at TT, which these
figures do not show.

Run14 has 112,535 placed standard cells, fill, decap and taps aside,
and 2,337 of them (2.08%, limit 32%) are SLVT. Run13 had 112,541 cells
with 2,712 SLVT (2.41%) and run12 116,475 with 842 (0.72%). About three
quarters of run14's SLVT cells, by their instance names, are clock
buffers, clock gates and pad stages. Against run12, the second clock
version raised the standard-cell leakage at TT in the idle window from
0.19 to 0.33 mW and the workload's clock power from 5.97 to 6.62 mW in
run13. Returning the clk_fe and clk_ring tree buffers to LVT brings them
back to 0.30 and 6.56 mW in run14.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - reaches
   * - ``clk_dsp``
     - south, x = 133.69 um, M5
     - 909 ps
     - 16,444 flops and 13 SRAM clock pins
   * - ``clk_fe``
     - west, y = 101.58 um, M4
     - 2,712 ps
     - 2,643 flops (FIFO write side)
   * - ``clk_ring``
     - north, x = 34.52 um, M5
     - 10 ns
     - 309 flops (ring node)

The three clocks are asynchronous to each other. In mode shift the tester
drives all three pins in phase at 100 MHz, and each pin feeds its own
tree.

Insertion delay
~~~~~~~~~~~~~~~

Every port budget counts from the mean leaf arrival of the port's clock,
so the top must balance its clock to each pin against that mean. A top
register that talks to the block should see its clock when the block's
mean leaf does, that is the pin's arrival plus the mean below.

.. list-table:: Leaf insertion from the pin, run14, own clock report (ps)
   :header-rows: 1

   * - clock
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - ``clk_dsp``
     - 269.5
     - 299.6
     - 335.7
     - 178.9
     - 204.8
     - 237.0
   * - ``clk_fe``
     - 192.0
     - 208.3
     - 222.0
     - 111.6
     - 124.2
     - 133.8
   * - ``clk_ring``
     - 81.2
     - 83.1
     - 87.5
     - 47.8
     - 49.6
     - 54.6

These latencies include the block's SDC driver, a ``BUFx4_ASAP7_75t_R``
at each clock pin, as sign-off's do. The timing models give the clock
tree from the pin with no driver, so a top's tool reads somewhat
different figures from them.

.. list-table:: Clock tree path in the timing models, run14, rising edge (ps)
   :header-rows: 1

   * - clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk_dsp``
     - 254.4
     - 336.1
     - 171.5
     - 238.8
   * - ``clk_fe``
     - 154.4
     - 198.0
     - 96.1
     - 125.8
   * - ``clk_ring``
     - 65.4
     - 77.7
     - 40.8
     - 50.8

The clock pins load the top's driver with 2.77 fF (``clk_dsp``),
12.54 fF (``clk_fe``) and 3.71 fF (``clk_ring``) at SS, and 3.27,
13.45 and 4.16 fF at FF.

The top should balance ``clk_dsp`` against the mean of the clock
report, 299.6 ps at SS and 204.8 ps at FF, and not against the latest
leaf. That leaf is a CHEST staging flop
(``u_chest.u_staging.lane_data[75]``, 335.7 ps at SS and 237.0 ps at FF),
which talks to no port. The skew across all clk_dsp flops and SRAM clock
pins is 66.2 ps at SS and 58.1 ps at FF (limit 80 ps). The timing models
carry no mean. They give the tree from the pin as 254.4 to 336.1 ps at
SS and 171.5 to 238.8 ps at FF, so a tool that balances the pin to the
model's latest path puts the top's registers about 36 ps (SS) and 34 ps
(FF) later than the mean that the port budgets count from. ``clk_fe`` is
balanced the same way, against 208.3 ps at SS and 124.2 ps at FF. Run13's
means (309.4 and 211.6 ps for ``clk_dsp``, 198.4 and 120.9 ps for
``clk_fe``) and run12's no longer hold, and a top balanced to them must
be balanced again.

Regions of clk_dsp
~~~~~~~~~~~~~~~~~~

The trunk from ``clk_dsp`` feeds five regional clock gates and a free
branch. The gate latency is the arrival at the gate's clock input and
output. Leaf figures cover flops and SRAM clock pins, and skew is max
less min within the region. The idle-power column is the standard-cell
power of the region's unit with every gate closed, at TT, beside the
unit's workload power.

.. list-table:: clk_dsp by region at SS, run14 (ps; power in mW at TT)
   :header-rows: 1

   * - region
     - gate in
     - gate out
     - leaf min
     - leaf mean
     - leaf max
     - skew
     - idle power
     - workload power
   * - FRONT (``u_cg_front``)
     - 148.0
     - 171.8
     - 272.3
     - 299.6
     - 316.7
     - 44.3
     - 0.132
     - 4.576
   * - FFT (``u_cg_fft``)
     - 153.5
     - 173.4
     - 274.0
     - 296.9
     - 313.4
     - 39.4
     - 0.038
     - 8.215
   * - TRACK (``u_cg_track``)
     - 165.6
     - 184.1
     - 280.5
     - 304.6
     - 328.0
     - 47.4
     - 0.020
     - 1.330
   * - CHEST (``u_cg_chest``)
     - 111.2
     - 136.5
     - 269.5
     - 298.4
     - 335.7
     - 66.2
     - 0.038
     - 1.690
   * - DEMAP (``u_cg_demap``)
     - 99.7
     - 122.0
     - 278.1
     - 301.9
     - 324.5
     - 46.4
     - 0.040
     - 0.725
   * - free branch
     -
     -
     - 286.5
     - 298.6
     - 309.3
     - 22.9
     - 1.231
     - 7.138
   * - all of clk_dsp
     -
     -
     - 269.5
     - 299.6
     - 335.7
     - 66.2
     - 1.500
     - 23.668

.. list-table:: clk_dsp by region at FF, run14 (ps)
   :header-rows: 1

   * - region
     - gate in
     - gate out
     - leaf min
     - leaf mean
     - leaf max
     - skew
   * - FRONT
     - 107.5
     - 121.2
     - 185.4
     - 204.1
     - 217.0
     - 31.6
   * - FFT
     - 109.1
     - 120.7
     - 188.1
     - 209.1
     - 226.9
     - 38.8
   * - TRACK
     - 116.7
     - 127.9
     - 191.4
     - 212.2
     - 230.5
     - 39.1
   * - CHEST
     - 78.8
     - 93.4
     - 178.9
     - 200.4
     - 237.0
     - 58.1
   * - DEMAP
     - 72.4
     - 85.4
     - 184.8
     - 204.5
     - 221.7
     - 36.9
   * - free branch
     -
     -
     - 195.7
     - 205.6
     - 217.9
     - 22.2
   * - all of clk_dsp
     -
     -
     - 178.9
     - 204.8
     - 237.0
     - 58.1

The power columns come from the idle-power script by unit (``u_front``,
``u_fft``, ``u_track``, ``u_chest``, ``u_demap``), which is close to,
but not exactly, the split by gate. The free-branch row's power is that
of everything outside the five units. Most of its idle share is the clock
trunk and the buffers that keep running with every gate closed
(1.10 mW), and the rest is the packer, the ring node and gate control.
94.1% of the clk_dsp flops sit behind the five gates and 0.5% are
clocked on every cycle. The clock report also gives ``clk_fe`` 30.1 ps
and ``clk_ring`` 6.3 ps of skew at SS. The command that makes these
figures is::

    STAGE=6_final openroad -exit -no_init -threads 4 scripts/clock_report.tcl

Release 1.2
^^^^^^^^^^^

Release 1.2's tree is built again by the flow (run22, own clock report on
its final database and extraction). Its regions keep their gates and
limits; the means and spreads are its own, so a top balanced to release
1.1's figures above must be balanced again, against 306.7 ps at SS and
209.0 ps at FF for ``clk_dsp``.

.. list-table:: clk_dsp by region at SS and FF, release 1.2, run22 (ps)
   :header-rows: 1

   * - region
     - SS gate in / out
     - SS leaf min / mean / max
     - SS skew
     - FF gate in / out
     - FF leaf min / mean / max
     - FF skew
   * - FRONT (``u_cg_front``)
     - 146.9 / 169.7
     - 269.7 / 296.7 / 311.9
     - 42.2
     - 107.4 / 120.8
     - 184.5 / 204.3 / 221.4
     - 36.8
   * - FFT (``u_cg_fft``)
     - 163.9 / 182.1
     - 277.9 / 307.0 / 323.1
     - 45.2
     - 115.3 / 126.2
     - 190.3 / 215.2 / 232.4
     - 42.1
   * - TRACK (``u_cg_track``)
     - 181.4 / 199.1
     - 294.7 / 310.9 / 323.8
     - 29.1
     - 127.6 / 138.3
     - 202.8 / 215.8 / 228.0
     - 25.2
   * - CHEST (``u_cg_chest``)
     - 123.9 / 148.3
     - 265.9 / 306.9 / 328.7
     - 62.8
     - 87.0 / 101.2
     - 181.0 / 205.8 / 224.7
     - 43.7
   * - DEMAP (``u_cg_demap``)
     - 96.7 / 119.2
     - 282.3 / 308.4 / 327.8
     - 45.5
     - 70.1 / 83.2
     - 189.2 / 206.3 / 221.1
     - 31.9
   * - free branch
     - -
     - 285.1 / 303.0 / 314.3
     - 29.3
     - -
     - 197.0 / 208.0 / 216.7
     - 19.7
   * - all of clk_dsp
     - -
     - 265.9 / 306.7 / 328.7
     - 62.8
     - -
     - 181.0 / 209.0 / 232.4
     - 51.4
   * - ``clk_fe``
     - -
     - 194.5 / 208.0 / 226.1
     - 31.6
     - -
     - 113.0 / 122.7 / 138.5
     - 25.6
   * - ``clk_ring``
     - -
     - 81.5 / 83.8 / 87.2
     - 5.7
     - -
     - 47.8 / 50.1 / 53.0
     - 5.2

Insertion (latest leaf) is 328.7 ps at SS and 232.4 ps at FF for
``clk_dsp`` (limit 350), ``clk_fe`` 226.1 and 138.5 ps, ``clk_ring`` 87.2
and 53.0 ps; skew over flops and SRAM clock pins is 62.8, 31.6 and 5.7 ps
at SS and 51.4, 25.6 and 5.2 ps at FF (limit 80). 94.1% of the clk_dsp
flops sit behind the five gates and 0.5% are clocked on every cycle.
``clk_fe`` is balanced against 208.0 ps at SS and 122.7 ps at FF.

Resets
------

Each domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. Every flop has a synchronous reset, so the domain's clock must run
while its reset is low, for at least two cycles of that clock. The three
resets may be released in any order. A crossing between two domains
reopens only once both sides have seen the other leave reset, so a later
release only delays the first transfer.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - first access after it
   * - ``rst_fe_n``
     - empties the sample FIFO and drops the burst in flight; the clk_dsp
       side discards its partial symbol. ``smp_ready`` is 0 from the
       fourth ``clk_fe`` edge that sees the pin low until the FIFO has
       reopened.
     - a word offered in the first cycle that ``smp_ready`` is 1 is taken
   * - ``rst_dsp_n``
     - empties the FIFO, resets every setting and counter, drops every
       symbol in the engine, aborts a ring access in flight (answered
       aborted) and clears all 128 loop-state words to acquisition.
       ``smp_ready`` is 0 from the seventh ``clk_fe`` edge after
       ``rst_dsp_n`` falls until the clear has ended (``STATUS[0]``), and
       ``sb_valid`` is 0 from the fourth ``clk_dsp`` edge that sees the
       pin low.
     - the first sample in the first cycle that ``smp_ready`` is 1; a ring
       request is answered in reset until the crossing has reopened
   * - ``rst_ring_n``
     - abandons a ring access in progress without a response. Every
       clk_dsp setting stays as it is. The third ``clk_ring`` edge that
       sees ``rst_ring_n`` low sends an idle slot (``ring_out_valid`` 0
       at the fourth edge). A packet whose header the node took on the
       first edge, or the refusal of a request taken then, leaves
       without its data word, which its addressee discards as a lone
       header, and the packet whose header the node took on the second
       edge is dropped. A request accepted on the first edge or taken on
       the second gets no response. Through the rest of the reset the
       node forwards other packets two cycles later and answers requests
       to node 1 with status in reset.
     - a request in the first cycle after the release is answered, with
       status in reset until the crossing has reopened

A clk_dsp reset shorter than one ``clk_ring`` period is still seen on the
ring side, so a pending access is aborted and never repeated. No port
accepts a transfer while the logic behind it is in reset. ``test_mode``
must be 0 in functional use, because it makes every reset synchronizer
pass its pin straight through.

Constraints
-----------

The block's constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``. They source the sign-off helper that finds
the register nearest each clock's mean leaf arrival, so the views hold
copies with those registers written out (``aisle_demod.func.sdc``,
``aisle_demod.shift.sdc``), which any STA tool reads on the final
netlist. Times are in ps and loads in fF. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. Uncertainty is
27 ps for setup and 8 ps for hold on every clock, with 5% OCV and 10% more
each way on the SRAMs' own delays.

.. list-table:: Port budgets outside the block, from the clock's mean leaf arrival
   :header-rows: 1

   * - ports
     - mode func
     - mode shift
   * - ``smp_valid``, ``smp_data``, ``smp_tag``, ``smp_last``, ``smp_ready``
     - 1,200 ps on ``clk_fe``, each way
     - 3,000 ps on the ``clk_fe`` tree
   * - ``sb_valid``, ``sb_data``, ``sb_tag``, ``sb_last``, ``sb_ready``
     - 450 ps on ``clk_dsp``, each way
     - 3,000 ps on the ``clk_dsp`` tree
   * - ``ring_in_*``, ``ring_out_*``
     - 4,500 ps on ``clk_ring``, each way
     - 3,000 ps on the ``clk_ring`` tree
   * - ``scan_in[0]``, ``scan_out[0]``
     - 300 ps on ``clk_fe``
     - 3,000 ps on the ``clk_fe`` tree
   * - ``scan_in[1]``, ``scan_out[1]``
     - 300 ps on ``clk_ring``
     - 3,000 ps on the ``clk_ring`` tree
   * - ``scan_in[15:2]``, ``scan_out[15:2]``
     - 300 ps on ``clk_dsp``
     - 3,000 ps on the ``clk_dsp`` tree
   * - ``rst_dsp_n``, ``rst_fe_n``, ``rst_ring_n``
     - asynchronous, at most 909 ps inside
     - held inactive
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1

The minimum delay outside is 0 ps on every port. Only the soft-bit side
is tight: ``sb_ready`` drives the output registers' load enable directly
and leaves about 260 ps for the wire from the east pin at SS, so the top's
register for ``sb_ready`` belongs next to the east edge.

.. list-table:: Timing exceptions
   :header-rows: 1

   * - exception
     - reason
   * - ``set_max_delay 909 -ignore_clock_latency`` and no hold check from
       the three reset pins (func)
     - each reset lands only in a two-flop synchronizer
   * - ``set_max_delay 909 -ignore_clock_latency`` and no hold check
       between ``clk_fe`` and ``clk_dsp``, each way (func)
     - the sample FIFO crosses by Gray pointers, and a word is read only
       once its pointer has been synchronized
   * - the same between ``clk_ring`` and ``clk_dsp`` (func)
     - the ring crosses by a toggle handshake with its data held
   * - ``set_max_delay 10000 -ignore_clock_latency`` and no hold check
       between the three test clocks (shift)
     - the trees differ by about 300 ps and every chain stays inside one
       tree, so only functional D pins, which the scan mux ignores in
       shift, see these paths
   * - case analysis on ``scan_en`` and ``test_mode`` (both modes) and on
       the resets (shift)
     - the mode's static settings

At the top, the crossings and the resets need the same treatment, and
the three clocks must stay asynchronous to each other in func.

Timing views
~~~~~~~~~~~~

``scripts/view_check.sh`` places the abstract and both timing models in
a top of their own and compares their input setup and hold and their
clock-to-output delays with flat timing of the routed netlist at both
corners (run record "Hand-off views against flat timing"). For run14 it
found:

* The models match flat timing without drivers and derates to within
  0.01 ps on every input. With a ``BUFx4_ASAP7_75t_R`` at each port they
  differ from flat timing by at most 5.2 ps at SS (hold of the ``smp_*``
  inputs, from the slew at ``clk_fe``) and 1.3 ps at FF.
* The models carry no OCV derate of the block's inside. Sign-off's 5%
  adds up to 29.9 ps at SS and 18.8 ps at FF (``sb_ready`` setup at both)
  to an input's setup or hold. A top timed with the models must therefore
  keep a margin of 45 ps at SS and 30 ps at FF on the setup and the hold
  of every input of the block, or time the block's ports flat.
* A Liberty arc holds one clock-to-output delay, so the two models serve
  different checks. A top checks setup against the block's outputs with
  the slow model and hold with the fast model. The earliest and latest
  arrival at an output differ by 5 to 18 ps at FF, because the min
  analysis takes every cell input at the low end of its capacitance range
  and the max analysis at the high end.
* The fast model carries the earliest arrival. ``write_timing_model``
  writes only the latest one, and it counts the SDC's 4 fF output load
  twice (once in the arrival and again in each table), so up to and
  including release 1.0 the fast model read up to 24.0 ps later than flat
  timing (``scan_out[13]``), which was optimistic for hold at a top
  register fed by the block. From release 1.1 the views script leaves the
  output load out of the fast session and lowers each output's tables to
  its earliest arrival. At 4 fF the fast model then reads 0.2 to 0.3 ps
  earlier than flat timing at every one of the 187 outputs (run14's
  database with the new views script), and the view check fails any
  output whose fast arc reads more than 1 ps later than flat timing.
  Release 1.0's fast model must not be used for hold at the top.
* The slow model carries the latest arrival with the load counted twice,
  so it reads 12.3 to 14.7 ps above flat timing at SS. We keep that,
  because the model cannot follow the slew at a driven clock port, which
  makes flat timing up to 10 ps later at SS.
* Hold at SS and setup at FF taken from the wrong model are optimistic,
  by the figures below (run14's database), and a top that must check
  them times the block's outputs flat.

  .. list-table::
     :header-rows: 1

     * - outputs
       - slow model's early figure above flat timing, SS (ps)
       - fast model's late figure below flat timing, FF (ps)
     * - ``smp_ready``
       - 30.8
       - 9.9
     * - ``sb_valid``, ``sb_data``, ``sb_tag``, ``sb_last``
       - 35.1
       - 12.3
     * - ``ring_out_valid``, ``ring_out_data``
       - 27.0
       - 7.3
     * - ``scan_out``
       - 46.7
       - 18.3

* Neither model carries the block's derate. Sign-off's 5% moves the early
  arrival up to 18.6 ps earlier at FF, which a top must keep as hold
  margin at a register fed by the block.
* The models are for mode func. ``scan_en`` and ``test_mode`` carry no
  arcs in either model, and the resets carry only a setup arc. In shift,
  every port is a plain register port on its own tree, and the top's
  shift timing of them can be taken from flat timing with
  ``aisle_demod.shift.sdc``.

Against run13's models, run14's ECO moved the clk_dsp port arcs by up
to 17 ps at SS and 12 ps at FF, some earlier and some later. At SS the
``sb_ready`` setup arc went from 45.7 to 62.4 ps and its hold from 155.7
to 138.4 ps, and the ``sb_valid`` clock-to-output delay from 467.8 to
450.6 ps. The clk_fe arcs moved by up to 12 ps at SS and 4 ps at FF, and
the clk_ring arcs by less than 1 ps. A top timed with run13's or run12's
models must be timed again with run14's.

Scan
----

The block has sixteen scan chains, each inside one clock tree, so no chain
crosses between trees and none ends on a synchronizer's first stage.
Every flop is a ``SDFH`` cell with only an inverted output, so a chain
passes its stream inverted when its length is odd.

.. list-table:: Scan chains, run14 (the same flops and lengths in run22)
   :header-rows: 1

   * - chain
     - tree, region
     - flops
   * - 0
     - ``clk_fe``
     - 2,643
   * - 1
     - ``clk_ring``
     - 309
   * - 2 to 6
     - ``clk_dsp``, CHEST
     - 1,292 each
   * - 7, 8
     - ``clk_dsp``, DEMAP
     - 1,228 each
   * - 9, 10, 11
     - ``clk_dsp``, FFT
     - 1,012, 1,012, 1,011
   * - 12
     - ``clk_dsp``, free branch
     - 969
   * - 13
     - ``clk_dsp``, FRONT
     - 1,218
   * - 14, 15
     - ``clk_dsp``, TRACK
     - 1,153 each

That is 19,396 flops, all on a chain. The longest chain, 2,643 flops,
takes 26.4 us to load at the 100 MHz shift clock. In shift the tester
holds ``scan_en`` and ``test_mode`` at 1 and the three resets inactive,
and drives ``clk_dsp``, ``clk_fe`` and ``clk_ring`` in phase. ``scan_en``
opens every clock gate. Our scan shift simulation on the final netlist
of run14 shifted every chain with no mismatch, and so did the one on
run22's, release 1.2's, whose order inside each chain is new. Only shift is timed:
capture with ``scan_en`` low is not a constrained mode, and ``scan_en``
itself is untimed in both modes, so the tester must change it with the
shift clock stopped.

Sign-off status
---------------

Release 1.2 is signed off by the command: run22, ``make signoff`` in a
clean clone of e8e1974, read ``SIGNOFF PASS aisle_demod: 27 passed``
(run record "Release 1.2: hold cells taken out at their cause"), with
every timing check passing in both modes at every corner (setup +4.0 ps
at SS, hold +6.7 ps at FF), routing and drc clean, and every own check
passing. The command with ``--release`` on the same database read ``SIGNOFF PASS aisle_demod: 29 passed``, and its drc deck was clean in 371 of the 644 windows over six draws (the sign-off draw and seeds 2 to 6); the other 273 windows were not checked by it. Two of the release's own targets stand in
``signoff/pending``: the ECO's route memory (42.27 GB, above the
detailed route's 40.45 GB) and the longest scan chain (2,643 flops, as
in release 1.1, against 2,642). The rest of this section is release
1.1's and release 1.0's.

Release 1.1 is signed off by the command: run19's database read
``SIGNOFF PASS aisle_demod_eco: 29 passed`` (the run record ``eco2``),
with routing and drc clean, every timing check passing in both modes at
every corner, and the ECO's goals met. Its drc deck was clean in the
129 windows of that draw and in 368 of the 644 windows over six draws
(the sign-off draw and seeds 2 to 6); the other 276 windows were not
checked by it. Run17's and run18's databases, with other routes,
failed on corner-to-corner spacings and are not releases. The rest of
this section is release 1.0's, which run17 signed off again.

The run14 database passes the sign-off command (``SIGNOFF PASS
aisle_demod: 27 passed``), and every one of the project's own checks
passes, the clock report included, so no item is pending for the block.
Run13's open item, the clk_dsp insertion delay, now meets its target:

.. list-table::
   :header-rows: 1

   * - item
     - run13
     - run14
     - limit
   * - clk_dsp insertion
     - 351.1 ps at SS, 247.4 ps at FF
     - 335.7 ps at SS, 237.0 ps at FF
     - 350 ps
   * - clk_dsp skew
     - 78.9 ps at SS, 61.9 ps at FF
     - 66.2 ps at SS, 58.1 ps at FF
     - 80 ps

The ECO that takes a pad stage off the latest branch ran in run14's
flow and took one of CHEST's three. The latest leaves are still CHEST
staging flops, 14.3 ps inside the limit at SS.

Some checks have not run in full. The drc deck ran on 129 of the 644
windows of run14's layout in one draw, and the rest of the die is not
checked by it. The SRAM timing, power and drop figures rest on the kit's
typical-only SRAM views, so they are estimates at every corner.
