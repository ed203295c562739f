Release 1.3: clk_dsp at 833 ps
==============================

Release 1.3 is the 1.2 GHz grade of the block: clk_dsp at 833 ps (1.2 GHz
rounded down to the picosecond), 76 ps less than release 1.2, in the same
outline, with the same pins, ports, SRAMs, function and order of soft
bits, and with uncertainty, OCV and port budgets unchanged. This record
holds the measurements of release 1.2 at the new period, the causes and
fixes by path class, the clock and placement plan, the figures we expect,
and the runs that judged them.

Order of the work. The period study of release 1.2's database and three
flow trials to the clock stage (A to C below) were run before this plan
was written, since they are the measurements it rests on; trial A is run22's flow
with only the constraints at 833 ps, B adds the synthesis change and C
the clock changes. No RTL was changed.

Release 1.2 at 833 ps
---------------------

``scripts/period_study.tcl`` times a routed database at another clk_dsp
period: it reads the stage's slow extraction alone in its session, rewrites
the six clk_dsp period lines of ``constraints/func.sdc`` (the clock, the
reset bound and the four crossing bounds) and keeps every port budget,
the uncertainty and the derates. On run22's final database (release 1.2,
e8e1974) at 833 ps and SS:

.. list-table:: failing setup endpoints by capturing unit
   :header-rows: 1

   * - unit
     - below 0
     - below -25 ps
     - below -50 ps
     - below -75 ps
   * - DEMAP (``u_demap``)
     - 268
     - 139
     - 27
     - 0
   * - soft-bit output (``u_packer``, from ``sb_ready``)
     - 128
     - 113
     - 6
     - 0
   * - CHEST
     - 80
     - 33
     - 12
     - 0
   * - TRACK
     - 75
     - 51
     - 5
     - 0
   * - FRONT
     - 43
     - 35
     - 11
     - 0
   * - FFT
     - 33
     - 23
     - 0
     - 0
   * - gate control (``u_gate_ctrl``)
     - 15
     - 10
     - 0
     - 0
   * - all
     - 642
     - 404
     - 61
     - 0

.. list-table:: failing endpoints and worst slack by path class (ps)
   :header-rows: 1

   * - class
     - failing
     - worst slack
     - worst path
   * - arithmetic inside a unit
     - 488
     - -72.0
     - ``u_demap.slot_select[1]`` to ``u_demap.issue_y_sum[16]``
   * - buses between regions
     - 26
     - -54.8
     - ``u_fft.bin_index[18]`` to ``u_track.u_acquire.pick_q[14]``
   * - soft-bit and sample ports
     - 128
     - -58.4
     - ``sb_ready`` to ``u_packer.sb_data[50]``
   * - SRAM read paths
     - 0
     - +276.8
     - ``u_var_table1`` to ``u_demap.u_noise.variance[46]``
   * - SRAM inputs
     - 0
     - +136.5
     - ``u_track.found_flag`` to the loop-state file
   * - enables into the five regional gates
     - 0
     - +260.7
     - ``u_gate_ctrl.open[4]`` to ``u_cg_demap``
   * - scan ports in func
     - 0
     - +58.3
     - ``u_fft.count[6]`` to ``scan_out[11]``

Stage delays of the three worst paths (SS, ps). The clock columns give
the launch and capture leaf arrivals.

.. list-table::
   :header-rows: 1

   * - path
     - launch, capture clock
     - clock to Q and select fan-out
     - logic
     - slack
   * - ``slot_select[1]`` to ``issue_y_sum[16]`` (DEMAP)
     - 329.6, 285.8 (seven padding stages on the launch group)
     - 71.3 + 127.4 (two buffers to 27 loads)
     - 632.3: an AND-OR select and a 17-bit add as a chain of 13 MAJx2 cells
     - -72.0
   * - ``update_select[26]`` to ``diff_q_q[15]`` (CHEST)
     - 344.8, 296.9
     - 74.0 + 139.5 (three buffers)
     - 624.4: OR4 select and a 16-bit add as MAJx2 and OA21 carries
     - -69.2
   * - ``sb_ready`` to ``sb_data[50]`` (port)
     - reference 331.3, capture 279.3
     - 450 outside, input buffer 34.8
     - 296.8: load select, a hold buffer (37.7), a two-level fan-out tree (136) and the output mux
     - -58.4

Two findings decide the plan. First, the carry chains: every one of the
worst arithmetic paths ends in a ripple of MAJx2 cells, about 35 ps a bit
at SS, although synthesis maps each adder to a Han-Carlson prefix tree
ahead of ABC. ABC's default script (``dc2``, ``dretime``, choices by
``&dch`` and mapping by ``&nf``) rebuilds them, and the delay target that
the flow passed did not change its result: the mapped netlist was the
same, cell for cell, for ``-D`` 333, 417 and 500. With ``&nf -v`` the
mapper reports a depth of 23.00 for the whole design both with and
without a target, and it recovers area on every cone up to that depth,
which a 16-bit ripple fits. Second, the skew: 590 of the 642 failing
endpoints capture in registers whose own outputs have more slack than
the deficit plus 10 ps, so a later clock on them would close them, but
the skew limit (80 ps over every clk_dsp flop and macro pin) and the
insertion limit (350 ps) leave little room for designed skew on flops,
and the chains in DEMAP's soft-bit pipeline (``row_pair`` to ``sum_z`` to
``metric_l1`` to ``level_l2``) fail at every stage, so skew cannot close
them.

Causes and fixes by class
-------------------------

**Arithmetic inside a unit (488).** Cause: ABC's choices and unit-delay
area recovery turn the prefix adders into ripple carries. Fix: ABC runs
without ``&dch`` and ``dretime``, with level-keeping rewriting (``dc2 -l``),
and ``&nf`` maps for delay with its own bound. Measured on the
synthesized netlists alone (no wires, fan-out loads only, SS, arrival at
the register input in ps):

.. list-table::
   :header-rows: 1

   * - endpoint
     - default script
     - new script
   * - ``u_demap.u_soft.metric_l1_i[26]``
     - 894.3
     - 731.9
   * - ``u_demap.u_soft.sum_z_i[26]``
     - 794.5
     - 708.2
   * - ``u_demap.u_soft.level_l2_i[25]``
     - 918.1
     - 683.4
   * - ``u_chest.u_update.diff_q_q[15]``
     - 937.5
     - 778.8
   * - ``u_front.u_interp.out_value[9]``
     - 837.2
     - 698.0
   * - ``u_track.u_acquire.square_q[61]``
     - 815.6
     - 776.1
   * - ``u_demap.u_soft.weighted[131]``
     - 811.0
     - 647.1
   * - synthesized cells
     - 90,851
     - 88,755
   * - ABC depth (levels)
     - 23
     - 18

It costs no cycle and no cells: the new netlist is 2,096 cells smaller. Two
other scripts were tried on the way: no ABC rewriting at all gave the
fastest adders (``metric_l1_i[26]`` at 492.9 ps) but 99,894 cells, too
close to the ceiling of 100,000, and ``dc2`` without ``-l`` and without
choices made the adders slower (25 levels). The select fan-outs ahead of
the adders (``slot_select``, ``update_select``, ``pair_parity``,
``issue_flip_i``) stay as they are; the tree's repair buffers them.

**Buses between regions (26).** The worst (FFT ``bin_index`` to TRACK's
``pick``) is an incrementer carry (a chain of AND3 cells) behind a
compare; the synthesis fix covers it.

**Soft-bit port (128).** Cause: ``sb_ready`` arrives 450 ps after the
registers' mean and drives the load select of every soft-bit output
register through a fan-out tree, behind a hold buffer on the shared
select net. The study's 52 ps between the reference and the capture is
mostly OCV (late against early derate); without the derates the packer's
registers sat about 13 ps before the mean. Fix: designed skew at the
port. The packer's output gate gets delay stages until its registers sit
about 15 ps after the mean at SS, and the port-register trim brings the
other port registers (27 clk_dsp scan chain ends and the packer's
ungated ``sb_valid``, ``read_pointer`` and ``symbol_sent``) to the same
time. Sign-off holds port registers to 5% of the period (41.65 ps)
around the mean of every clk_dsp register. The soft-bit outputs give up
the same time and keep more than 90 ps. Cost: one or two clock buffers
and the trim's stages. The new netlist's path is shorter too: trial B,
without the pad, had +7.6 ps on the clock stage, and trial C +8.1 ps.

**SRAM read paths and inputs, regional enables, scan ports.** None fails
at 833 ps on release 1.2's database (the nearest is ``scan_out[11]`` at
+58.3 ps). No change beyond the macro clock plan below.

No RTL change is planned: no failing class is left whose cause is logic
depth once the adders are built as prefix trees, so no latency changes at
any port and the model, cases and bench stay as they are.

Clock plan at 833 ps
--------------------

The tree keeps release 1.2's structure (SLVT clk_dsp cells, five
regional gates, one-level local gating, branch and group padding, port
register trim, leaf buffers moved to their loads). Two changes:

* **Macro clock arrival from each macro's slacks.** Release 1.2 aimed
  every SRAM clock pin at 25 ps ahead of its region's mean; run22's
  clock log has them 11 to 73 ps ahead after hanging, with no stages on
  7 of the 13 pins, and the FFT banks 3.5 and 5.0 ps after their
  launching flops. Release 1.3 reads, for each macro after it is hung on
  its region's tree, the worst setup and hold slack at its inputs and on
  its read paths (the worst over both corners), and sets its target so
  that the hold slack is split between its inputs and its read paths,
  between 10 and 50 ps ahead of the region's mean (the skew window), with
  30 ps of setup slack kept on both sides; the setup guard wins over the
  window. A macro more than 8 ps later than its target moves its own
  BUFx8 to an earlier net of its region's tree within 40 um; the others
  get delay stages. The clock stage writes each macro's slacks, target,
  arrival and stages to ``reports/4_cts.macros.rpt``. On trial A's clock
  database every SRAM had more than 180 ps of setup slack on both sides
  and at most 22 ps of hold slack at its inputs against 120 to 208 ps on
  its read paths, so most targets come out at 50 ps ahead; there, the
  move put 6 of the 13 pins (the FFT bank 1 ports, a symbol buffer, two
  CHEST banks and a variance table) 14 to 30 ps earlier, and the other 7
  had no earlier net within 40 um. The move was added after the review
  (rows R13-1 and R13-2 of the design review), so trial C ran without it
  and run23 is its first full run.
* **Soft-bit output registers 15 ps after the mean** (above).

Insertion and skew should stay within 350 and 80 ps: the macro pins
move to at most 50 ps ahead of their region's mean and the packer's
registers to 15 ps after the mean. With release 1.2's routed leaves
(265.9 to 328.7 ps at SS) a macro 50 ps ahead of DEMAP's mean would sit
at about 258 ps, so the skew can reach 70 to 80 ps (review row R13-6).

Placement of DEMAP and CHEST
----------------------------

DEMAP's data flow runs from CHEST's staging words (``word_y``,
``word_g``) through the issue register, the soft-bit pipeline
(``row_pair``, ``sum``, ``metric``, ``level``, ``spread``, ``weighted``,
``llr``) and the noise path with its two variance tables (the east column
of SRAMs) to the packer at the east edge; CHEST's estimate banks are the
middle column. In run22 DEMAP is spread over the east half around the
pockets beside the SRAM columns. The plan keeps the timing-driven global
placement without fences and judges it on the trials: a fence or guide
would move the pipeline stages together but not shorten their own
logic, and the study shows the worst DEMAP and CHEST paths dominated by
the adder chains (600 ps or more) rather than by wires (the worst DEMAP
path's wire and buffering ahead of its logic is 127 ps of fan-out tree).
If the trials show a DEMAP or CHEST path whose interconnect is the cause,
that path gets a placement guide in a later run.

Trials to the clock stage
-------------------------

Each trial ran the flow from synthesis to the clock stage with 8 threads,
in a clone of its own; slack is the stage's own report (SS, placement
parasitics, setup margin 10 ps in the repair).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - synthesized cells
     - placement WNS / TNS (ps)
     - clock stage WNS / TNS (ps)
     - cells after the clock stage
     - hold cells at the clock stage
   * - run22 (release 1.2, 909 ps)
     - none
     - 90,851
     - +10.7 / 0
     - +5.9 / 0
     - 101,915
     - 2,029
   * - A
     - constraints at 833 ps
     - 90,851
     - -1.3 / -1.3
     - -12.4 / -86.2
     - 104,055
     - 2,190
   * - B
     - A and the ABC script
     - 88,755
     - -24.4 / -24.4 (one endpoint)
     - -3.9 / -3.9 (one endpoint)
     - 101,434
     - 2,595
   * - C
     - B and the clock plan (B's placement and tree)
     - 88,755
     - as B
     - -3.9 / -3.9 (one endpoint)
     - 101,184
     - 2,340

Trial A's placement met 833 ps with ideal clocks after repair (-1.3 ps
against the repair's 10 ps margin), and lost 11 ps more on the tree: its
clock stage ended at -12.4 ps with 89 of the 97 failing endpoints on the
soft-bit port (``sb_ready``, worst -23.3 ps in a session of its own) and
eight in DEMAP and the FFT. Trial B's placement starts from a netlist
whose paths are shorter (TNS before repair -15,328 ps against A's
-52,001) and ends with one endpoint failing, ``u_demap.u_noise.variance[206]``
at -24.4 ps, whose path is three cells and 490 ps of wire and buffers
from the variance table's read port: that endpoint's cells were placed
far from the table.

Expected figures
----------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.2 (run22, 909 ps)
     - expected at 833 ps
   * - setup WNS func, SS / TT / FF
     - 0
     - +4.0 / +137.9 / +195.6 ps
     - 0 to +8 / about +80 / about +130 ps
   * - setup WNS shift, SS
     - 0
     - +6,516.8 ps
     - about +6,500 ps (the shift clocks do not change)
   * - hold WNS, both modes
     - 0
     - +26.8 / +15.7 / +6.7 ps
     - +5 to +10 ps at FF
   * - clk_dsp insertion and skew, SS
     - 350, 80 ps
     - 328.7, 62.8 ps
     - at most 340, 65 to 80 ps (macro pins up to 50 ps ahead of their region)
   * - ``synth_cells``
     - 100,000
     - 90,840
     - 88,755
   * - ``cell_area_um2``
     - 17,700
     - 16,408.1
     - 16,400 to 16,900
   * - placed cells
     - 110,000
     - 102,449
     - 101,000 to 105,000
   * - ``wire_length_um``
     - 830,000
     - 790,649
     - 790,000 to 810,000
   * - hold-repair cells
     - 3,000
     - 2,286
     - 2,200 to 2,700
   * - starting utilization
     - 60%
     - 56.13%
     - 56.09% (trial B)
   * - standard-cell power, workload at TT
     - 25.5 mW
     - 23.40 mW at 1.1 GHz
     - at most 25.5 mW: 23.40 mW scaled by 909/833 if all of it were dynamic, less the leakage share, which does not scale
   * - ``power_mw`` (estimate)
     - 84.0 mW
     - 77.06 mW
     - 79 to 80 mW
   * - longest scan chain
     - 2,643 flops
     - 2,643
     - 2,643 (chain 0 holds every clk_fe flop)
   * - bench cycles, tracking and scan
     - 996, 2,560
     - 804, 2,336
     - 804, 2,336 (no RTL change)
   * - idle power share, SLVT share, IR drop
     - 15%, 32%, 3%
     - 6.5%, 2.45%, 1.77%
     - about 6.5%, 3 to 5%, about 1.9%

ECO route memory, third attempt
-------------------------------

Release 1.1 held the route around its ECO and release 1.2 routed the ECO
in a session of its own; both ECO routes peaked above their detailed
routes (44.1 against 41.4 GB, and 42.27 against 40.45 GB). The router
builds each pass as four checkerboard sets of route windows, up to 1,024
windows a batch, and a window is 7 by 7 global-route cells, so at release
1.2's cell of 0.57 um a set is about 980 windows and one batch. The third
attempt made the windows smaller, so that a set would need four batches
of a quarter of the die each: the global-route cell grid of release 1.2's
repaired ECO database (run22's ``5_2_repair.odb``) was redrawn at
0.285 um (950 by 794 lines) before the ECO's detailed route, with the
route's own arguments and 6 threads (``/usr/bin/time``).

The router's first pass then held 36.3 GB at 10% of its windows, where
run22's own ECO route held 19.5 GB at 10% and 32.3 GB at 20%, and it had
2,355 markers at 10% against none. The memory a window costs did not
fall with its area, so smaller windows gave more of them in each batch
for about the same memory each. The trial was stopped at 10% of the
first pass, to keep the machine's memory for the release run, so its peak and its
final markers were not read. The ECO route memory target therefore stays
missed with three attempts, each of another kind (held route, separate
session, smaller windows); the remaining fix needs the router's batch
size or its window set to be a parameter, which this OpenROAD does not
offer.

Run23 and trial D
-----------------

Run23 was the first release run (``make signoff`` in a clean clone of
c43a7a8). Its clock stage ended at -3.9 ps with 2,189 hold cells, as
trial C, but its own clock-slew report listed 19 register clock pins over
60 ps at SS, the worst 141.9 ps on ``u_demap.u_soft.row_tag[2]``. The
tree builder had put four ``row_tag`` flops and 20 ``row_pair`` flops on
one BUFx16f leaf that spanned 183.5 um (width plus height), although its
clusters are limited to 60 um. Run20 had failed sign-off's clock slew
check in the same way, so run23 was stopped after its global route
(-3.6 ps, no overflow). The clock stage now cuts every register leaf
wider than 60 um at its widest gap and puts the far part on a sibling
buffer fed from the leaf's parent net (22 leaves on this tree). Trial D
ran the new clock stage on run23's tree: no register or macro clock pin
over 60 ps at SS, -3.9 ps, 1,996 hold cells.

Run24
-----

``make signoff THREADS=12 ROUTE_THREADS=8 SIGNOFF_ARGS=--record`` in a
clean clone of 50dedf7, started 14:28 with nothing beside it but a
``free`` sampler (the clean-clone CI run and the stage checks below ran
beside its sign-off step). It did not pass::

    SIGNOFF FAIL aisle_demod (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, goals

Timing at 833 ps passes at every corner and in both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run22, 909 ps)
     - run24 (833 ps)
   * - setup func SS / TT / FF (ps)
     - +4.0 / +137.9 / +195.6
     - +2.1 / +105.4 / +147.6
   * - setup shift SS / TT / FF (ps)
     - +6,516.8 / +6,656.9 / +6,729.7
     - +6,490.6 / +6,638.4 / +6,715.9
   * - hold, both modes, SS / TT / FF (ps)
     - +26.8 / +15.7 / +6.7
     - +13.5 / +8.4 / +4.7
   * - clock slew TT, port skew SS (ps)
     - 57.4, 16.2
     - 47.5, 32.4 (bar 41.65)
   * - ``synth_cells``, ``placed_cells``
     - 90,840, 102,449
     - 88,744, 101,516
   * - ``cell_area_um2``, ``wire_length_um``
     - 16,408.1, 790,649
     - 16,517.7, 866,146 (goal 830,000: missed)
   * - hold cells (cts, groute, ECO)
     - 2,286 (2,029, 245, 12)
     - 2,357 (1,996, 240, 121)
   * - hold cells by class (a) / (b) / (c) / (d)
     - 306 / 320 / 1,064 / 596
     - 340 / 216 / 1,154 / 647
   * - clk_dsp insertion, skew SS (own clock report)
     - 328.7, 62.8 ps
     - 352.3, 92.8 ps: missed
   * - clk_dsp insertion, skew FF
     - 232.4, 51.4 ps
     - 240.5, 65.2 ps
   * - SLVT share, starting utilization
     - 2.45%, 56.13%
     - 3.19%, 56.09%
   * - bench cycles, tracking and scan
     - 804, 2,336
     - 878, 2,336 (the tracking figure counts clk_dsp cycles, which are shorter)
   * - peak memory, detailed route / ECO route
     - 40.45 / 42.27 GB
     - 40.58 / 40.72 GB: ECO still above

The failures have one cause that we located but did not find. The
equivalence check found 27 registers whose next states differ from the
synthesized netlist (``u_front.u_rotator.sine[15:1]``,
``u_demap.u_soft.llr_data[19:16]``, ``u_fft.sum_delay[0][175:173]``,
``u_fft.u_cmul0.operand_q[16:14]``, ``u_fft.write_data[1:0][46]``), the
same 27 against the RTL, and 11 of the 24 gate-level runs of the final
netlist fail on soft-bit data or ring registers; the synthesized
netlist's runs pass. Without a passing workload run there is no power
figure and no IR drop. The command's equivalence check alone, run on
each stage's database (``--only equiv -D stage=...``), passes on
``3_place``, finds only the detached SRAM clock pins on ``4_1_tree`` (as
the flow intends), and finds the same 27 registers on ``4_cts``, so the
clock stage's script changed data logic. The clock path of
``u_front.u_rotator.sine[1]`` runs through the same two gates on both
databases. The stage's data edits are the design and timing repairs
(125 pin swaps and 8 gate clones in its setup repair, against 42 and 1
in run22) and the hold repair; its new clock edits (leaf cuts, the SRAM
clock move, the packer stages) touch only clock nets. Which edit changed
the 27 registers' logic was not found before the session's end.

The own clock report also misses: the latest clk_dsp leaf is CHEST's at
352.3 ps and the earliest pin DEMAP's at 259.5 ps, where the SRAM clock
pins now stand up to 50 ps ahead of their region, so the skew is 92.8 ps
at SS (the review had put it at 70 to 79 ps). Wire length grew by 75,500
um over release 1.2. ``--release`` was not run on run24's database,
since its result would carry the same failures, and release 1.3 is not
signed off.

Not done in this session: the cause of the 27 registers, a run of the
clock stage without each of its new edits, the ten worst paths of the
routed database at SS (run24 passes setup with +2.1 ps), the port arcs
against release 1.2's views, and a drc draw beyond sign-off's own.

``runs/signoff.csv`` keeps run22's figures (release 1.2); run24's
``--record`` wrote its own only in its clone, since run24 is not a
release.
