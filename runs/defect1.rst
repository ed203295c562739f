Release 1.2.1: six port faults mended, laid out at 1.1 GHz
==========================================================

Release 1.2 (e8e1974) was found to break the interface or the
requirements in six places at the ports. Five of them lose, double or
corrupt data. Release 1.2.1 mends each at its cause and is laid out once
by the whole flow at clk_dsp 909 ps, from the mended sources. The
outline, pins, SRAMs and every other rule of 1.2 stay. An ECO on 1.2's
routed database was not an option, because two of the mends change
TRACK's arithmetic (about 1,200 cells).

The faults and their mends
--------------------------

Each test below fails on release 1.2's RTL and passes on 1.2.1's, run by
the project's bench from a copy of 1.2's ``rtl`` and ``sim`` folders.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - cause
     - mend, and the test that fails before and passes after
   * - 1. The ring request in the first cycle after ``rst_ring_n`` is
       released is lost, and so is a packet for another node.
     - ``ring_node`` framed and forwarded on the synchronized reset, which
       is still low at R2, so the header captured at R1 was taken off
       and its data word dropped.
     - Framing and pass-through run through the reset. Its first edge
       sends an idle slot, drops the delay line and cuts the packet at the
       input. After that packets pass two cycles later and requests are
       refused with status in reset. The same cause let a request whose
       data word was taken on the first edge of a reset start an access,
       so the request now crosses a cycle after its data word (state
       ``ACC_SEND``). Test: ``reset_ring``, header at R1 (before: "no ring
       response to request 17").
   * - 2. A burst of a stream in mode 0 or 3 shifts the next burst's
       symbol.
     - ``front_control`` popped every word in DISCARD and the rotator took
       every pop as a datapath word, so the discarded window came out of
       the interpolator into the symbol buffer, some of it after the next
       burst had reset its sample count.
     - The rotator is fed only by STREAM pops (``feed``). Test:
       ``malformed`` with the new ``discard`` case (before: 110 wrong
       soft-bit words from symbol 1).
   * - 3. ``rst_fe_n`` keeps a burst whose last word is taken on the first
       or second edge of the reset.
     - The FIFO's write Gray pointer moved with the write, so the words of
       the first two edges reached clk_dsp before the flush.
     - The pointer is published a cycle after the write and only while
       ``rst_fe_sync_n`` is high. Test: ``reset_fe`` with the new
       ``reset_cut`` case, last word on edges 1, 2 and 3 (before: edge 1
       gave a symbol on every seed, edge 2 on seed 1).
   * - 4. A clean stream can end in a false frequency lock and is never
       demodulated.
     - The first tracking pass after found took the carrier's own phase
       through ``KI`` into ``f``, up to 64 units, and the next phase step
       could alias.
     - The phase pass takes the first phase error into ``theta`` alone.
       Test: ``scan`` with the new ``acquire`` case, six streams 0.12 bin
       off the grid whose seeds false-locked under 1.2's rules (before:
       the watchdog, no soft bits).
   * - 5. Acquisition finds no symbol timing.
     - ``t`` started at 0 and the phase fit pulls in about one sample.
     - The timing pass sets ``t`` from the mean slope over neighbouring
       reference carriers, which resolves the timing modulo 32 samples,
       and the checks until sync turn away an alias. A stream with no
       timing is held for the host, who moves the cut 16 samples later.
       Tests: ``sync`` with the new ``timing`` case, cuts 1.5 to 5 samples
       off both ways, and ``busy`` with the new ``search`` case, the stream
       whose prefix starts at burst word 100, 150 bursts with the host
       reading after every second burst. Before: ``busy`` gets wrong soft
       bits from the first symbol of stream 26, and ``sync`` stops earlier,
       at the ``limits`` case's read of a found stream's word (no ``acq``),
       so the ``timing`` case was not reached there; run alone before the
       split, the two cases gave 837 wrong soft-bit words.
   * - 6. ``sb_valid`` is still 1 at the fourth clk_dsp edge of a reset.
     - ``out_packer`` cleared it from its staged reset copy, a cycle after
       the synchronizer.
     - ``sb_valid`` is cleared by the synchronizer's output
       (``rst_port_n``), and the bench's check is back at the fourth edge.
       Test: every run, and ``reset_dsp`` with a symbol waiting on the port
       (before: "sb_valid is 1 during a clk_dsp reset").

The acquisition change and its review
-------------------------------------

The first rules for faults 4 and 5 (a timing pass, then a phase pass)
were reviewed from the requirements and the rules alone (design review,
rows R121-1 to R121-8). The reviewer showed that the eight-bin slope
gives the timing only modulo 32 samples, so a cut 16 to 56 samples off
locks 31 samples off with ``sync`` set and half its bits wrong, and that
the fault report's own case (each prefix at burst word 100) then ends 65
samples off. Two further rounds in the model followed:

.. list-table::
   :header-rows: 1

   * - rules
     - word-100 case demodulated (20 seeds, host every second burst, 150
       bursts)
     - right cuts with no timing at 20 dB, worst residual
   * - timing and phase pass
     - 0 of 20
     - not measured
   * - plus a spread check in the phase pass (one strike)
     - 10 of 20
     - 14 of 100
   * - plus checks on every pass until sync, two strikes (released)
     - 20 of 20 (model levels), 19 of 20 (the fault report's levels)
     - 1 of 200

A cyclic-prefix correlation over burst words 0..13 against 256..269 was
tried in the model as the alias test and rejected: the strong reference
carriers are periodic over 256 samples, so the ratio stayed near half of
its full-overlap value at 100 samples off. The limits that remain (about
1% of far cuts end on an alias, and at 15 dB most right cuts are turned
away) are stated in the specification's Loop filter section.

The placement trial
-------------------

A clean copy of the RTL as it stood with the one-strike rules was taken
through placement at 8 threads to see the new logic in the flow:
placement closed at +9.7 ps (setup, estimate) with 98,933 cells, and the
clock stage stopped::

    Error: cts_repair.tcl, 336 u_demap.u_soft.level_l2_q\[18\]$_DFF_P_ in chain 7 has no clock arrival

Placement's setup repair had cloned the clock gate
``u_demap.u_soft.u_cg_level.u_icg``, and the clone's net
(``clonenet_1_u_demap.u_soft.level_clk``) drove that register outside every
clock tree. Every ``repair_timing`` of the flow now runs with the clock
gates held (``repair_timing_held`` in ``flow/lib/stage.tcl``). Release
1.2's run made no such clone, by chance of its paths.

Run25
-----

Run25 is ``make views THREADS=12 ROUTE_THREADS=8`` in a clean clone of
eb1da22, then, once the views were written, the clone pulled to e6d9e8b
(cases, bench and documents only; no flow, RTL or constraint file
differs) and ``make signoff THREADS=12 ROUTE_THREADS=8
SIGNOFF_ARGS=--record``, which found every stage up to date. It read::

    SIGNOFF FAIL aisle_demod (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir, clocks, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run22)
     - run25
   * - setup WNS func, SS / TT / FF
     - +4.0 / +137.9 / +195.6 ps
     - +2.3 / +123.4 / +176.2 ps
   * - setup WNS shift, SS
     - +6,516.8 ps
     - +6,435.7 ps
   * - hold WNS, both modes, SS / TT / FF
     - +26.8 / +15.7 / +6.7 ps
     - +26.1 / +16.6 / +7.5 ps
   * - clock slew at TT (limit 60 ps)
     - 57.4 ps
     - **90.0 ps** (8 pins of ``u_demap``'s ``u_cg_word`` leaves)
   * - clk_dsp insertion / skew, SS; FF (own clock report)
     - 328.7 / 62.8; 232.4 / 51.4 ps
     - 343.7 / 70.6; 241.8 / 58.8 ps
   * - synthesized cells; placed cells; cell area
     - 90,840; 102,449; 16,408.1 um2
     - 92,087; 104,788; 16,705.6 um2
   * - wire (goal 800,000 um)
     - 790,649 um
     - **815,895 um**
   * - hold cells (own bound 3,000)
     - 2,286
     - **3,192** (clock stage 2,872, global route 306, ECO 14)
   * - starting utilization (56% within 0.5 point)
     - 56.13%
     - 56.46%
   * - peak memory, detailed route / ECO route
     - 40.45 / 42.27 GB
     - 40.93 / 41.18 GB
   * - mutants
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20

Routing, drc, LVS, crossings, slack, coverage (99.9% of lines and
branches), the RTL bench (17 of 17), scan shift (16 chains, 19,621 flops),
four-state, SLVT share, utilization, the view check and the floorplan
check pass. The failures have two causes:

* **The clock stage changed logic.** The equivalence check finds 32
  registers whose next states differ from the synthesized netlist
  (``u_front.u_rotator.sine`` and ``cosine`` [15:8],
  ``u_demap.u_soft.spread`` [298:291] and [333:326]); run on the stage
  databases it passes on ``3_place`` and fails from ``4_cts`` on. A
  connection-by-connection comparison of ``3_place.v`` and ``4_cts.v``
  (inputs resolved through buffers) shows, besides commutative pin swaps
  of the setup repair, six inputs moved to another register: the loads of
  ``u_sincos.far[8]`` now read ``u_rotator.word_reflected[1]`` and those
  of ``u_soft.level_l1_q[19]`` read ``level_l1_q[12]``. The scan reorder
  had moved the first buffer on the way from a chain's old last flop to
  ``scan_out`` to the chain's new last flop, and that buffer also drove
  the old flop's logic. The same cause explains the 27 registers of
  release 1.3's run24 (``sine[15:1]`` among them), which had stayed
  unfound. Because the final netlist computes other soft bits, 11 of the
  24 gate-level runs fail, the workload run gives no power, and so the
  IR check and the ``power_mw`` goal have nothing to judge (the idle-power
  ratio reads 6.5%, 1.529 against 23.688 mW, and fails only for the same
  reason). Commit 893584b moves only port-side buffers that drive nothing
  else. Its clock stage on run25's own tree passes the equivalence check
  on ``4_cts`` (6 of 6).
* **Clock slew.** Two leaves below DEMAP's ``u_cg_word`` gate
  (``clknet_1_1_0`` and ``clknet_1_0_0_u_demap.u_cg_word.gated_clk``, 12
  and 6 pins) read up to 128.6 ps at TT on placement parasitics and 90.0
  ps at sign-off. Commit 893584b also brings release 1.3's cut of leaves
  wider than 60 um (21 leaves on run25's tree), but these two are not
  among them. They are not register leaves: on run25's final database
  both are the tree builder's second level below the gate, whose
  BUFx16f drivers feed 12 and 7 leaf buffers spread over about 90 and
  75 um, and ``clknet_1_0_0`` also feeds one register,
  ``u_demap.word_g[126]``, 54 um (Manhattan) from its driver, the pin
  that sign-off reads at 90.0 ps. No stage of the flow cuts or buffers a
  net of that level. The clock stage now moves a register on such a net
  to the nearest leaf below it (``registers_off_inner_nets``). On run25's
  tree, with the reorder mend and the leaf cut, that stage moved
  ``word_g[126]`` to ``clknet_leaf_17`` (8.3 um), read no register clock
  pin over 60 ps at TT on placement parasitics (16 on two nets before),
  setup +7.8 ps and hold +11.0 ps (estimates) with 2,707 hold cells at
  the stage (2,872 in run25), and passed the equivalence check on
  ``4_cts``. Nothing after the clock stage was run with it.

Wire (815,895 um against 800,000) and hold cells (3,192 against 3,000)
miss their goals as well. The TRACK logic added 1,247 synthesized cells
and the clock stage added 843 more hold cells than run22's;
neither was analysed further in this session.

The run took 78 s for synthesis, 10 min for placement, 10 min for the
clock stage, 7 min for the global route, 48 min for the detailed route,
38 min for the ECO and 58 min for the sign-off and own checks. Release
1.2.1 is therefore not signed off. The next run starts from the clock
stage of the head of main, whose clock stage holds all three mends.

Run26
-----

Run26 is ``make views THREADS=12 ROUTE_THREADS=8`` and then ``make
signoff THREADS=12 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of b9256b1, not pulled, nothing heavy beside it. Its clock stage
holds the three mends (scan reorder moves only port-side buffers, leaves
wider than 60 um cut, registers moved off inner tree nets). The synthesized
netlist equals run25's byte for byte; the placement differs in one
mirrored instance (HPWL 662,449.4 um). It read::

    SIGNOFF FAIL aisle_demod (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
            fail wire_length_um: 8.1575e+05 (at most 8e+05)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run22)
     - run25
     - run26
   * - setup WNS func, SS / TT / FF
     - +4.0 / +137.9 / +195.6 ps
     - +2.3 / +123.4 / +176.2 ps
     - +2.2 / +133.1 / +182.3 ps
   * - setup WNS shift, SS / TT / FF
     - +6,516.8 ps (SS)
     - +6,435.7 ps (SS)
     - +6,435.4 / +6,608.4 / +6,700.5 ps
   * - hold WNS, both modes, SS / TT / FF
     - +26.8 / +15.7 / +6.7 ps
     - +26.1 / +16.6 / +7.5 ps
     - +26.8 / +15.7 / +7.0 ps
   * - clock slew at TT (limit 60 ps); port skew
     - 57.4; 16.2 ps
     - **90.0**; 23.9 ps
     - 49.3; 16.7 ps
   * - clk_dsp insertion / skew, SS; FF (own clock report)
     - 328.7 / 62.8; 232.4 / 51.4 ps
     - 343.7 / 70.6; 241.8 / 58.8 ps
     - 340.3 / 61.9; 241.8 / 53.6 ps
   * - clk_fe, clk_ring insertion / skew, SS
     - 226.1 / 31.6, 87.2 / 5.7 ps
     - 235.0 / 41.7, 88.1 / 7.3 ps
     - 222.3 / 31.8, 88.7 / 8.2 ps
   * - synthesized cells; placed cells; cell area
     - 90,840; 102,449; 16,408.1 um2
     - 92,087; 104,788; 16,705.6 um2
     - 92,087; 104,647; 16,701.5 um2
   * - wire (goal 800,000 um)
     - 790,649 um
     - **815,895 um**
     - **815,749 um**
   * - hold cells (own bound 3,000)
     - 2,286
     - **3,192** (2,872, 306, 14)
     - **3,035** (clock stage 2,707, global route 318, ECO 10)
   * - ``power_mw`` at TT on the workload (estimate; goal 78.0)
     - 77.06 mW
     - not measured
     - 77.45 mW
   * - static IR drop (estimate; limit 3%)
     - 1.77%
     - not measured
     - 1.81% (12.6 mV)
   * - idle share; SLVT share; starting utilization
     - 6.5%; 2.45%; 56.13%
     - 6.5% (fails on the bench); 56.46%
     - 6.5% (1.544 against 23.788 mW); 2.40%; 56.5%
   * - peak memory, detailed route / ECO route
     - 40.45 / 42.27 GB
     - 40.93 / 41.18 GB
     - 40.73 / **41.51 GB**
   * - mutants; coverage
     - 28 of 30, 18 of 20; 100%
     - 27 of 30, 18 of 20; 99.9%
     - 27 of 30, 18 of 20; 99.9% of lines and branches

Equivalence (6 of 6, and on ``4_cts`` alone before routing: 6 of 6 in
47 s), the RTL comparison, all 24 gate-level runs, power, IR, clocks,
routing, drc (3 of 3), LVS, crossings, slack (36 of 36), the RTL bench
(17 of 17), coverage and mutants pass. So do the own scan shift (16
chains, 19,621 flops), four-state, idle power, SLVT share, utilization,
clock report (every region within 350 / 80 ps at SS and FF), view check
and floorplan check. The worst setup path at SS is CHEST's
``update_select[1]`` to ``u_update.diff_q_q[15]``; the worst hold path at
FF is ``u_fft.write_data[0][34]`` to ``u_chest.u_staging.lane_data[34]``.

Three figures miss:

* **Wire**, 815,749 um against the goal of 800,000, which release 1.2's
  targets set and this release kept. The global route read 1,014,256 um
  (run25: 1,014,291), so the clock-stage mends did not change it. A sum
  of each net's routed length on run25's final database (OpenDB, own
  script, not committed) read 816,842 um: 738,575 on signal nets,
  60,140 on clock nets and 18,127 on nets of hold cells. The mended
  TRACK logic added 1,247 synthesized cells (1.4%) and the wire grew
  3.2% over run22's. Release 1.2's sources (e8e1974) placed again in a
  clean clone at 12 threads after run26 read 642,564.7 um of HPWL after
  detailed placement with 97,358 standard cells, against run26's
  662,449.4 um with 98,741: 3.1% more wire already at placement, for
  1.4% more cells, and its global route read 985,559 um against
  1,014,256 (2.9% less), so the excess comes in with the mended netlist and its
  placement, not with the clock stage or the router. Grouped by the
  driving instance's unit (own OpenDB script, not committed), the 19,885
  um of extra HPWL lie in TRACK's phase fit (+3,083, 219 more nets), in
  DEMAP (+2,961, same nets), in placement's repair buffers (+5,373) and
  in flat logic cells outside any unit name (+5,230), and in CHEST
  (+1,911); FFT reads 606 um less. So about a sixth is the mended logic
  itself and the rest a different placement of unchanged units. No change
  to reduce the wire was tried. The same clone's clock stage (release
  1.2's flow) added 2,029 hold cells (run22: 2,029), against run26's
  2,707 on the mended netlist with the head's clock stage; which of the
  two makes the difference was not separated.
* **Hold cells**, 3,035 against the own bound of 3,000 (release 1.3's
  bound, kept; release 1.2's target was 6,000). By class: (a) scan shift
  330, (b) SRAM inputs 491, (c) buses between regions 1,803, (d) other
  411. Class (c) from CHEST to DEMAP takes 1,241, against 456 in run22;
  its cause was not traced.
* **ECO route memory**, 41.51 GB against 40.73 GB in the detailed
  route, where the target is below it.

Run time: synthesis 94 s, floorplan 33 s, placement 12.3 min, clock
stage 12.4 min, global route 8.4 min, detailed route 52.7 min, ECO 47.2
min (extraction, repair 4.6 min, route 41.8 min), finish and GDS 5.6 min,
views 5.3 min, sign-off command 59.3 min (11.9 GB) with the own checks
beside it. Release 1.2.1 is not signed off, and ``--release`` was not run.

Run27: the side step and placement without the routability mode
----------------------------------------------------------------

Run27 is ``make views THREADS=12 ROUTE_THREADS=8`` in a clean clone of
7a3c662 (the side step in TRACK and placement without the routability
mode), then, after ``git pull`` to 8f56419 (specification, model, cases,
bench and documents only; no RTL, flow, constraint or sign-off file
changed, and ``make`` rebuilt nothing), ``make signoff THREADS=12
ROUTE_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``. It read::

    SIGNOFF PASS aisle_demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Two changes went in. The placer's routability mode never reached its
congestion target on run26's netlist (29 rounds, the cells inflated by
9.7%) and spread the cells; a trial on run26's floorplan database without
it read 6.8% less HPWL and 5.3% less global-route wire with no overflow,
and its clock stage added 2,558 hold cells against 2,707. The side step
(specification, Timing pass) adds 612 synthesized cells. The layout
picture (``runs/layout.png``) shows the cells packed closer, with more
free space along the die edges.

.. list-table::
   :header-rows: 1

   * - figure
     - run26
     - run27
   * - HPWL after detailed placement
     - 662,449 um (98,741 cells)
     - 620,243 um (99,183 cells)
   * - global-route wire
     - 1,014,256 um
     - 958,501 um
   * - routed wire (goal 800,000 um)
     - **815,749 um**
     - 766,864 um
   * - hold cells (own bound 3,000)
     - **3,035** (2,707, 318, 10)
     - 2,781 (clock stage 2,465, global route 295, ECO 21)
   * - setup WNS func, SS / TT / FF
     - +2.2 / +133.1 / +182.3 ps
     - +2.4 / +151.9 / +215.1 ps
   * - setup WNS shift, SS
     - +6,435.4 ps
     - +6,442.6 ps
   * - hold WNS, both modes, SS / TT / FF
     - +26.8 / +15.7 / +7.0 ps
     - +27.6 / +15.6 / +6.4 ps
   * - clock slew at TT (limit 60 ps); port skew
     - 49.3; 16.7 ps
     - 47.2; 18.4 ps
   * - clk_dsp insertion / skew, SS; FF (own clock report)
     - 340.3 / 61.9; 241.8 / 53.6 ps
     - 328.5 / 64.3; 230.1 / 49.3 ps
   * - clk_fe, clk_ring insertion / skew, SS
     - 222.3 / 31.8, 88.7 / 8.2 ps
     - 230.6 / 26.3, 86.2 / 4.1 ps
   * - synthesized cells; placed cells; cell area
     - 92,087; 104,647; 16,701.5 um2
     - 92,688; 104,742; 16,683.3 um2
   * - ``power_mw`` at TT (estimate; goal 78.0); IR drop (estimate)
     - 77.45 mW; 1.81%
     - 77.20 mW; 1.86% (13.0 mV)
   * - idle share; SLVT share; starting utilization
     - 6.5%; 2.40%; 56.46%
     - 6.3%; 2.26%; **56.57%**
   * - peak memory, detailed route / ECO route
     - 40.73 / **41.51 GB**
     - 40.14 / 40.13 GB
   * - mutants; coverage
     - 27 of 30, 18 of 20; 99.9%
     - 27 of 30, 17 of 20; 11 of 11 items

Equivalence (6 of 6), the RTL comparison, all 24 gate-level runs (the
``alias`` case included), power, IR, clocks, routing, drc (3 of 3 on 129
of 644 windows), LVS, crossings, slack (36 of 36), the RTL bench (17 of
17) and the goals pass. The worst setup path at SS is CHEST's
``update_select[17]`` to ``u_update.diff_q``; the worst hold path at FF
is inside FFT's ``u_cmul0`` row sums. Of the own checks, scan shift (16
chains, 19,649 flops), four-state, idle power (1.494 against 23.544 mW),
SLVT share, clock report, hold cells and the floorplan check pass.

* **View check**, failed in the run: ``fast scan_out[0] hold with
  drivers: liberty 267.505066, flat 266.486511`` (tolerance 1.0 ps). The
  fast view's early clock-to-output was measured without the SDC's clock
  driver. Commit 07f5594 gives it 2 ps more; the fast view of run27's
  database written again with it reads every output 1.0 to 18.0 ps early
  with drivers, and ``scripts/view_check.sh`` passes (``VIEW_CHECK
  PASS``). Nothing the sign-off command reads changed.
* **Utilization**, failed and still open: the starting utilization reads
  56.57% against the plan's 56% within 0.5 point. The outline is fixed,
  and the side step's cells raised the cell area at the floorplan from
  14,990 to 15,052 um2. It stands in ``signoff/pending``.

The picture was drawn (``make picture STAGE=6_final``) beside the
sign-off run; it writes ``6_final.def`` again from the database after the
GDS was streamed, and the GDS was not touched.

Run time: synthesis 95 s, floorplan 29 s, placement 9.3 min, clock stage
10.6 min, global route 5.9 min, detailed route 57.5 min, ECO 50.1 min
(extraction 1.3, repair 5.6, route 43.2), finish and GDS 4.8 min, views
5.7 min, sign-off command 45.1 min (14.3 GB) with ``-j 8`` and the own checks beside
it, next to the CI run for its first 16 minutes.

Release verdict, run27
~~~~~~~~~~~~~~~~~~~~~~

After the record run, from ``/work/main`` at 8f56419 with run27's
``runs/signoff.csv``, the locked files beside it and ``build/`` linked to
run27's build, ``signoff run signoff/aisle_demod.toml --release -j 8
--out`` (a folder under the cache) read ``SIGNOFF PASS aisle_demod: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in
about 45 minutes. The lock check passed (2 of 2), the record check
compared 21 figures with run27's rows. ``flow/aisle_demod/views.tcl`` changed to 07f5594's in the
checkout during the run; the command reads no view.


Area trials after run27: the starting utilization
--------------------------------------------------

Run27's netlist gave 15,052 um2 of cells after scan replacement, 56.57%
of the fixed core with the macros, where the plan asks for 56% within
0.5 point; 15,013 um2 or less passes. The outline stays, so the cells
have to shrink. Each trial below is a clean clone of df1cf8f with one
change to ``flow/aisle_demod/synth.tcl``, run to the floorplan (cell area
after scan replacement, as ``scripts/utilization.tcl`` and the floorplan
script count it) and, where the area served, to placement with 5 to 7
threads. The placement column gives the worst setup slack and the failing
endpoints before the first repair; run27's placement started at -123.0
ps with 122 endpoints and ended at +10.9 ps after repair.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - change
     - cells after scan (um2)
     - placement
   * - ABC's delay target at 0.7, 0.8 or 0.9 of the period (0.6 now)
     - 15,052
     - not run: the netlist is the same, since ABC reaches none of these
       targets and maps for delay throughout
   * - Brent-Kung carry trees (Yosys's own map) for every adder
     - 14,983
     - -365.9 ps, 301 endpoints, worst in ``u_track.u_acquire.square_i``
   * - Sklansky carry trees for every adder
     - 15,025
     - not run
   * - Han-Carlson at 12, 16, 20 or 28 bits and more, Brent-Kung below
     - 14,977 to 14,992
     - -327.4 to -366.6 ps, 266 to 311 endpoints; at 16 bits -94.5 ps
       after repair
   * - the same split at 8 or 12 bits, with TRACK's acquisition and the
       multi-operand sums kept on Han-Carlson
     - 15,027; 15,057
     - not run
   * - ABC's area relaxation (``&nf -R 5``, ``-R 10``)
     - 15,038; 15,028
     - not run
   * - ``share -aggressive``
     - 15,041
     - not run
   * - ``opt_dff -sat`` on every register but u_cmul0's shift code
     - 14,904 (19,576 flops)
     - not run: it merged ``u_front.u_fifo.read_gray[6]`` into
       ``read_ptr[6]``, which renames a crossing's source
   * - ``opt_dff -sat`` without the FIFO, ring, gate controller, reset
       stages and bank address copies (commit b89f17e)
     - 14,893 (19,575 flops)
     - -79.8 ps, 122 endpoints; +10.9 ps after repair (run28)

The split trials map each adder's carry unit by its width. In those of
the fourth row the final adders of the multi-operand sums (Yosys's
``$macc_v2``, mapped later by a plain pass) took Brent-Kung whatever
their width; in those of the fifth row they took Han-Carlson and the area
came back. Almost all of the saving therefore lay in those final adders,
which are also where the worst paths end: TRACK's squarers and the FFT's
and DEMAP's multipliers. Carry trees
therefore stay as they were.

The SAT pass proves 74 registers constant or equal to another and
removes them: the constant and repeated bits of ``u_fft.bin_index``
(lane 0 to 3 share the middle six bits), the paired bits of
``u_chest.u_staging.hit`` (two lanes compare the same bin bits),
``u_fft.u_cmul2``'s valid chain, and constant bits of the FFT's rotation
and twiddle registers. Before the layout, ``signoff run ... -D
stage=2_floorplan --only crossings,structure,rtl,equiv -j 3`` on run28's
floorplan database passed equiv (6 of 6), crossings (7 of 7) and rtl (7 of
7, 89 of 61,388 compare points on random cycles, in the squarers); structure
failed there only on the scan ports and scan inputs, which are stitched
at placement.

Run28: the registers proved by SAT, and a route repair after the ECO
--------------------------------------------------------------------

Run28 is ``make views THREADS=12 ROUTE_THREADS=8`` in a clean clone of
b89f17e (the SAT pass on registers), pulled to f378b5b after the ECO
(the route repair stage; ``make`` redid the repair, finish, GDS and views
only). Sign-off ran from the working checkout at 8444769 with
``build/`` linked to run28's build and the locked files beside it:
``signoff run signoff/aisle_demod.toml --record -j 8`` read::

    SIGNOFF PASS aisle_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and, at the same time from a second clone of 8444769 that still held
run27's ``runs/signoff.csv``, ``signoff run signoff/aisle_demod.toml
--release -j 7`` read::

    SIGNOFF PASS aisle_demod: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock check passed 2 of 2, and its record check compared 21 figures
with run27's row, all within 2%; it was not run again against run28's
row. The make target with ``SIGNOFF_ARGS="--release --record"`` had stopped
at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``); its own checks ran on and all
nine pass.

**The ECO route's markers.** The ECO route stopped in its second pass
on a pin without an access point (``u_front.u_fifo.g_word[19].value[38]``
SI), cleared the four nets of that cell and started again, as
``eco.tcl`` does. The second start ended its six passes with 81 markers
(42 spacing, 25 shorts, 10 cut spacing, 4 end-of-line), 39 of them within
30 um of the clk_dsp trunk's centre beside the ECO's new buffers, and
its last three passes moved none. Run27's single start had ended clean.
The flow went on to finish and views, because neither route stage
stops on markers. The new stage ``flow/aisle_demod/drc_repair.tcl``
(``5_3_drc.odb``) takes the 50 signal nets named in the markers,
destroys their wires, gives them guides by the incremental global route
and routes them again: 328, 43, 20, 3, 3 and 0 markers in six passes,
38.6 minutes, 39.99 GB. The finish stage reads its database.

.. list-table::
   :header-rows: 1

   * - figure
     - run27
     - run28
   * - cells after scan replacement; starting utilization
     - 15,052 um2; **56.57%**
     - 14,893 um2; 56.30%
   * - synthesized cells; flops
     - 92,688; 19,649
     - 91,209; 19,575
   * - HPWL after detailed placement; placed cells
     - 620,243 um; 99,183
     - 607,375 um; 97,577
   * - placement slack before repair; after
     - -123.0; +10.9 ps
     - -79.8; +10.9 ps
   * - global-route wire; routed wire
     - 958,501; 766,864 um
     - 945,700; 755,255 um (detailed route), 755,428 um (sign-off)
   * - hold cells (own bound 3,000)
     - 2,781 (2,465, 295, 21)
     - 2,826 (clock stage 2,472, global route 332, ECO 22)
   * - setup WNS func, SS / TT / FF
     - +2.4 / +151.9 / +215.1 ps
     - +16.5 / +126.5 / +173.7 ps
   * - setup WNS shift, SS
     - +6,442.6 ps
     - +6,441.0 ps
   * - hold WNS, both modes, SS / TT / FF
     - +27.6 / +15.6 / +6.4 ps
     - +29.3 / +18.0 / +7.2 ps
   * - clock slew at TT (limit 60 ps); port skew
     - 47.2; 18.4 ps
     - 38.7; 25.8 ps
   * - clk_dsp insertion / skew, SS; FF (own clock report)
     - 328.5 / 64.3; 230.1 / 49.3 ps
     - 329.6 / 61.7; 227.3 / 49.6 ps
   * - clk_fe, clk_ring insertion / skew, SS
     - 230.6 / 26.3, 86.2 / 4.1 ps
     - 225.0 / 33.5, 85.9 / 4.1 ps
   * - cell area; placed cells (sign-off)
     - 16,683.3 um2; 104,742
     - 16,539.7 um2; 103,244
   * - ``power_mw`` at TT (estimate; goal 78.0); IR drop (estimate)
     - 77.20 mW; 1.86%
     - 77.04 mW; 2.14% (15.0 mV)
   * - idle share; SLVT share
     - 6.3%; 2.26%
     - 6.5%; 2.25%
   * - peak memory: detailed route / ECO route / route repair
     - 40.14 / 40.13 GB / none
     - 39.85 / 39.84 / **39.99 GB**
   * - mutants; coverage
     - 27 of 30, 17 of 20; 11 of 11 items
     - 27 of 30, 17 of 20; 11 of 11 items

Of the own checks, scan shift (16 chains, 19,575 flops), four-state,
idle power (1.518 against 23.388 mW), SLVT share, utilization (56.30%
at the floorplan, 59.08% final, no limit), clock report (94.2% of clk_dsp
flops behind the five regional gates), view check, hold cells and the
floorplan check pass. The route repair stage peaks 0.14 GB above the
detailed route, so the memory target, written for the ECO's route,
is not met by the flow as a whole; the ECO route itself stays 10 MB
below the detailed route as in run27. It stands in ``signoff/pending``.

Run time: synthesis 107 s, floorplan 35 s, placement 8.0 min, clock stage
12.8 min, global route 7.6 min, detailed route 55.5 min, ECO 73.6 min
(extraction 0.8, repair 3.4, route 69.4 with its two starts), route
repair 38.6 min, finish and GDS 5.0 min, views 6.0 min.
