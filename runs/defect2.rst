Release 1.2.2: a channel echo inside the prefix
===============================================

Release 1.2.1 (8444769) told a window 32 samples off its symbol from the
right timing by two phase tests, ``spread`` (the scatter of the six
8-bin differences) and ``step`` (the step between the two sides of the
band). An echo inside the 14-sample prefix turns the reference phases as
far as such a window does, without any intersymbol interference, so
right cuts through an echo were turned away in acquisition and a
tracked stream whose channel gained an echo was dropped. Release 1.2.2
measures the interference itself and lets the phase tests count only
where it is seen.

The fault and its mend
----------------------

Fault 1 is a stream cut at its symbol (QAM unit 88.8 LSB, reference
carriers at 20 units, noise 15 a component, carrier offset -1.424 bins)
through one echo 10 samples late at 0.15 in phase. Release 1.2.1's
check passes read ``spread`` 4,928 to 4,956 against the bound of 4096,
found no timing on every return to the right cut, and walked the cut
round the symbol for good. Fault 2 is a synchronized stream (QAM unit
85) whose channel gains an echo of -0.25 at 6 samples at burst 40. Its
tracking passes read ``step`` -18,699 and -18,646, two side steps in a
row, which dropped sync, and the timing passes took the echo for a late
alias.

Every tracking pass now sums the power of the eight reference bins
(``eref``) and of the 35 empty bins two to four bins from a carrier
(``enull``), and shows leakage when ``64*enull >= 3*eref``. A window
that holds part of the neighbouring symbol spreads every carrier into
the empty bins; a window inside the symbol puts only noise there,
whatever the echo. A side step, a late step and a high spread count
only with leakage. A late step also counts where the slope alone clamps
earlier (``t - bw`` below -1536), because a window 15 to 26 samples
before the body leaks too little (R122-3). The rules are in the
specification (Leakage, Timing pass, Loop filter).

The bins and the bound were chosen on the model's study before the RTL
was written. Each line is ``model/timing_study.py`` on 7 workers with
the rule in a copy of the model:

.. list-table::
   :header-rows: 1

   * - bins, bound (``16*enull/eref``)
     - word-100 sets on the alias (of 400)
     - right cuts with an echo that walked (of 360)
     - right cuts at 15 dB turned away (of 200)
   * - 49 (next to the carriers too), 1.0
     - 0
     - 16
     - 118
   * - 49, 1.5
     - 1
     - 3
     - 40
   * - 49, 2.0
     - 8
     - 0
     - 5
   * - 35, 1.0
     - 1
     - 0
     - 48
   * - 35, 0.75 (chosen)
     - 0
     - 1
     - 110

The bins next to a carrier were left out because a carrier offset of an
eighth of a bin, which acquisition leaves, puts most of its leakage
there. On one right cut at 20 dB with that offset, the 14 bins next to
the carriers gave 0.62 of a ratio of 1.21, which read 0.44 in all with
the offset matched. With leakage
alone as the high test of the checks (no ``spread`` or ``step`` term),
172 of 200 right cuts at 20 dB, 0.12 bin from the grid, were turned
away, so the checks keep their phase tests behind the leakage.

Tests that fail before and pass after:

.. list-table::
   :header-rows: 1

   * - test
     - on 3820688's RTL (release 1.2.1)
     - on 1ac9dd6
   * - bench, ``reset_ring`` run (``echo`` case: fault 1, five right cuts
       with echoes of 0.15 to 0.3 at 8 to 12 samples, fault 2 with -0.25
       and -0.2 at 6 samples)
     - fails: soft-bit word 0 carries tag 56 where tag 50 is due (16 of
       17 runs pass)
     - passes (17 of 17)
   * - ``echo`` case plan in release 1.2.1's model
     - every stream walked off its symbol (19 to 22 host moves, no symbol
       for 50 to 55; 56 and 57 lose sync at round 43)
     - every stream demodulated, no host move
   * - ``tests/unit/acq_track`` (leakage, gated steps)
     - not applicable (new vectors)
     - PASS at seeds 1, 2 and 3

Every other case is byte for byte the same, ``alias`` included, so the
six faults of release 1.2.1 keep their tests.

The study with the final rules (``python3 model/timing_study.py
--workers 8``, 5,521 streams, 275 s):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2.1
     - release 1.2.2
   * - right cuts with one echo, 0.1 / 0.2 / 0.3 at 1 to 13 samples,
       20 and 30 dB, demodulated (of 120 each)
     - 107 / 35 / not run (0.1 and 0.2 at 1 to 12 samples)
     - 120 / 120 / 120 (one walked, 0.2 at 20 dB)
   * - synchronized streams that gain an echo of 0.15 to 0.35 at burst
       40, kept (of 60)
     - not run
     - 60, all demodulated
   * - end-state table, streams on an alias
     - 0
     - 0
   * - word-100 stream and two sets of 200, demodulated; host moves,
       median (largest)
     - 401 of 401; 10 (16)
     - 401 of 401; 10 (16)
   * - right cuts at 15 dB turned away (random offset, grid)
     - 57, 65 of 100
     - 50, 60 of 100

The review
----------

The changed rules went to a reviewer with the requirements and the
specification's acquisition sections alone. Its own signal model (with
guessed reference signs and training word) gave rows R122-1 to R122-8.
R122-3, a walk that cycles between clamps when a window 15 to 26 samples
before the body shows no leakage, was mended by counting the late step
there without leakage; in the study the walks of bodies 18 to 110
samples after burst word 7 came back from 26, 20, 32 and 25 moves at
most to 9, 10, 15 and 17. R122-1 (a stream 200 times below the reset
threshold) and R122-2 (other reference sign patterns) were measured on
the project's model and need no change there. R122-4 (a cut 10 to 16
samples off given the neighbouring quarter bin, with an echo of 0.3, 4%
walking at 20 dB in the reviewer's model) was not measured with the
project's model and is open. R122-9 came from building the case: with
an echo of 0.3 at 9 to 11 samples one draw kept 11% to 22% of its LLRs
at 0 after sync (none of the wrong sign), from CHEST's three-tap average
across neighbours, and the case uses 0.25 at 10 samples for that draw.

Run29
-----

Run29 is ``make views THREADS=12 ROUTE_THREADS=8`` in a clean clone of
1ac9dd6. Before placement the floorplan database passed the command's
``--only crossings,structure,rtl,equiv -D stage=2_floorplan`` on
equivalence, crossings and the RTL comparison (structure fails there
because the chains are stitched at placement), and the starting
utilization read 56.43% (56% within half a point). Synthesis gave 91,941
cells, 732 more than run28's, and 19,631 scan flops (56 more, the
leakage sums and flag).

.. list-table::
   :header-rows: 1

   * - stage
     - run28
     - run29
   * - placement, WNS / HPWL after legalizing
     - not kept / 661,824 um (clock stage)
     - +10.7 ps / 669,943 um (clock stage)
   * - clock stage, setup / hold (estimates); hold cells
     - not kept; 2,472
     - +8.5 / +11.0 ps; 2,805
   * - global route, setup / TNS (estimates); overflow
     - not kept; 0
     - -0.4 / -0.6 ps; 0
   * - detailed route, markers; peak memory
     - 0; 39.85 GB
     - 0; 40.26 GB
   * - ECO: cells, threshold swaps, nets rerouted, hold cells
     - not kept
     - 112,783, 420, 56, 5
   * - ECO route, markers; peak memory; time
     - 81 (restarted after DRT-1231); 39.84 GB
     - 0; 40.40 GB; 32.9 min
   * - route repair stage
     - 50 nets, 0 markers left, 39.99 GB
     - no marker, 0.34 GB

The finish stage's extraction then read hold -0.24 ps at FF on
``u_chest.u_update.wdata[245]`` to ``u_est_bank2``'s write data, where the
ECO's own estimate had read +8.3 ps::

    before the swaps: setup 6.54 ps, hold -0.24 ps
    after the swaps: 0 cells to SLVT, setup 6.54 ps, hold -0.24 ps

On run28 the finish stage's report and the sign-off command, which
judges one corner at a time with its own extraction, read the same hold
at FF (+7.2 ps), so the sign-off run that had been started was stopped
once the miss was seen (its lock, placement, size, structure,
grid, design and equivalence checks had passed). 996824d adds hold to the
finish stage's threshold swaps: the register that launches the worst
path short of hold takes the RVT flavour of the same size, whose
footprint and pins are the same, so wires and parasitics stay. The clone
was pulled to 996824d, and ``make views`` redid finish, the swaps, GDS
and views (11 min)::

    u_chest.u_update.wdata\[245\]$_DFF_P_ SDFHx1_ASAP7_75t_L to RVT: setup 6.54 ps, hold 3.08 ps
    after the hold swaps: 1 registers to RVT, setup 6.54 ps, hold 3.08 ps

From the checkout at 996824d, with ``build/`` linked to run29's build and
the locked files beside it, ``signoff run signoff/aisle_demod.toml
--record -j 8`` read::

    SIGNOFF PASS aisle_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``--release -j 7`` from a second clone of 996824d, at the same time
and against run28's recorded figures, read ``SIGNOFF PASS aisle_demod: 29 passed`` (lock 2 of 2, record 21 of 21). Setup is +6.5, +126.7
and +184.5 ps at SS, TT and FF (shift +6,426.3 ps), hold +4.1, +6.4 and
+3.1 ps in both modes, clock slew 41.1 ps at TT, port skew 21.8 ps at
SS, wire 762,560 um, cell area 16,631 um2, 104,230 placed cells, power
76.97 mW and IR drop 2.11% (both estimates). The bench passed 17 of 17,
coverage 11 of 11 items, and the mutants 27 of 30 and 17 of 20 with the
same six survivors as release 1.2.1.

The own checks, run beside the sign-off on the same database: scan shift
(16 chains, 19,631 flops), four-state, idle power (6.0%), SLVT share
(2.19%), utilization (56.43% at the floorplan), clock report (clk_dsp
301.4 / 53.3 ps at SS, 213.1 / 44.9 ps at FF), view check and floorplan
check pass. The hold-cell check fails: 3,105 hold cells against the
bound of 3,000 (run28: 2,826)::

    class               cts           eco        groute
    (a)                 293             1            42
    (b)                 730             2            69
    (c)                1314             0           140
    (d)                 468             2            44
    HOLD_CELLS FAIL: 3105 hold cells, more than 3000

Against run28 the clock stage's repair added 166 more on SRAM paths (b),
98 more on buses (c) and 71 more elsewhere (d). The placement of the new
logic differs (HPWL 1.2% longer at the clock stage), and the cause was
not traced further; a second layout run did not fit in the time. The
ECO route peaked 0.14 GB above the detailed route, so the memory target
is missed as well. Both are rows of ``signoff/pending``.

The layout picture (``runs/layout.png``) was drawn from run29's final
database with ``make picture STAGE=6_final`` while the sign-off ran; it
rewrites ``6_final.def`` from the same database and touches nothing else.
CI at 1ac9dd6 took 21 min 50 s beside the detailed route and ended
``ci: 5 passed, 0 failed`` (``ci.rst``).

Run time: synthesis 80 s, floorplan 28 s, placement 7.9 min, clock
stage 10.8 min, global route 6.6 min, detailed route 56.9 min (beside
CI), ECO 37.0 min, finish and swaps 4.8 min, GDS and views 5.9 min.

Run30: hold cells at their cause
--------------------------------

Run29 missed the own hold-cell bound by 105 cells, 333 more than run28
from the clock stage's repair alone. The hold-cell report now names each
SRAM and pin in class (b), and on both final databases it showed the
rise on the FFT banks (256 cells on their inputs against 163) and on
``u_var_table0``'s write data (75 against 2). A script that reads every
SRAM's clock pin and the registers that launch its inputs at the end of
the clock stage (placement parasitics, slow corner) gave the cause::

    run28  u_fft.u_fft_bank0  launchers 302.2 ps  wclk 304.6 ps
    run29  u_fft.u_fft_bank0  launchers 287.8 ps  wclk 301.9 ps
    run29  u_fft.u_fft_bank1  launchers 289.7 ps  wclk 305.7 ps

The clock stage padded each SRAM pin to 25 ps before its region's mean,
but the FFT banks' writers stand 21 to 23 ps before that mean, so the
banks were clocked 14 to 16 ps after the registers that write them. The
stage had measured them only 4.7 to 8.8 ps ahead of the mean, since their
four BUFx8s shared one tree net, and padding stages can only delay.

3a69ae2 sets each SRAM pin 30 ps before the earlier of its region's mean
and its writers' mean (each writer by its offset from its own branch's
mean, at most 10 ps before the region's mean), and a pin that comes out
more than half a stage late moves its BUFx8 one level up the tree before
the stages go in (specification, Clock structure, Padding). A first
trial on run29's tree without the 10 ps limit placed 2,368 hold cells
at the clock stage, but set the FFT banks 56 ps ahead of their branch,
and the clk_dsp spread read 105 ps on placement parasitics. The review
of the change (design review rows R123-1 to R123-9) was made from the
requirements and the changed specification while run30 was built.

Run30 is ``make views THREADS=12 ROUTE_THREADS=8`` in a clean clone of
3a69ae2, with run29's synthesis, floorplan, placement and tree databases
copied in (their inputs are unchanged, so ``make`` started at the clock
stage's second step). The stage's log::

    macro u_fft.u_fft_bank0.u_macro: 78 launching registers, -22.7 ps from their branch means
    macro u_track.u_port.u_loop_state.u_macro clk: 12.1 ps late, moved from clknet_1_0_0_clk_track to clknet_0_clk_track
    macro u_chest.u_est_bank0.u_macro clk: 12.3 ps late, moved from clknet_2_2_0_clk_chest_regs to clknet_1_1_0_clk_chest_regs
    macro u_fft.u_fft_bank0.u_macro wclk: 22.7 ps ahead of its reference (branch mean -10.0 ps), 0 stages
    hold before repair: SI pins below 0 ps 14, below 12.0 ps 283 (worst -40.4 ps); other register and macro inputs below 0 ps 637, below 12.0 ps 1192

.. list-table::
   :header-rows: 1

   * - stage
     - run29
     - run30
   * - clock stage, setup / hold (estimates); hold cells
     - +8.5 / +11.0 ps; 2,805
     - +8.5 / +12.0 ps; 2,395
   * - global route, setup (estimate); overflow; hold cells
     - -0.4 ps; 0; 295
     - -0.0 ps; 0; 295
   * - detailed route, markers; peak memory; time
     - 0; 40.26 GB; 56.9 min
     - 0; 40.25 GB; 52.0 min
   * - ECO: cells, threshold swaps, nets rerouted, hold cells
     - 112,783, 420, 56, 5
     - 112,351, 422, 41, 4
   * - ECO route, markers; peak memory; time
     - 0; 40.40 GB; 32.9 min
     - 0; 40.22 GB; 38.2 min
   * - final extraction before the swaps, setup / hold
     - +6.54 / -0.24 ps
     - +14.81 / -0.26 ps

Run30's final extraction read hold -0.26 ps at SS from ``scan_in[2]`` to
the scan input of ``u_chest.u_update.capture[519]``, the head of chain
2, through one input buffer and 137 ps of slew. A path
from an input port has no launching register, so the finish stage's hold
swap found nothing to swap. 96d22ba lets it swap the capturing register
instead, taken back unless hold improves. On a copy of the final
database the SLVT flavour of that flop read -9.87 ps and the RVT flavour
+6.08 ps. The clone was pulled to 96d22ba, and ``make views`` redid
finish, the swaps, GDS and views::

    u_chest.u_update.capture\[519\]$_DFF_P_ SDFHx1_ASAP7_75t_L to RVT: setup 14.81 ps, hold 6.08 ps
    after the hold swaps: 1 registers to RVT, setup 14.81 ps, hold 6.08 ps

From a checkout of 96d22ba with ``build/`` linked to run30's build and
the locked files beside it, ``signoff run signoff/aisle_demod.toml
--record -j 8`` read::

    SIGNOFF PASS aisle_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``--release -j 7`` from a second checkout of 96d22ba, at the same
time and against run29's recorded figures, read ``SIGNOFF PASS
aisle_demod: 29 passed`` (lock 2 of 2, record 21 of 21). Setup is
+14.8, +130.8 and +188.3 ps at SS, TT and FF (shift +6,428.4 ps), hold
+6.4, +7.7 and +6.1 ps in both modes, clock slew 38.9 ps at TT, port
skew 24.3 ps, wire 762,041 um, cell area 16,598 um2, 103,799 placed
cells, power 76.92 mW and IR drop 2.10% (both estimates). The bench
passed 17 of 17, coverage 11 of 11 items, and the mutants 27 of 30 and
17 of 20 with the same six survivors.

Every own check passes on the same database: scan shift (16 chains,
19,631 flops), four-state, idle power (6.0%), SLVT share (2.21%),
utilization, view check, floorplan check, the clock report (clk_dsp
308.4 / 66.4 ps at SS and 215.5 / 53.2 ps at FF, SRAM advance 27.3 to
35.0 ps at SS) and the hold cells::

    (b) SRAM inputs                          333      24.28
    all                                     2694     196.39
    HOLD_CELLS PASS

.. list-table:: hold cells by class, final databases
   :header-rows: 1

   * - class
     - run28
     - run29
     - run30
   * - (a) scan shift inside a region
     - 342
     - 336
     - 342
   * - (b) SRAM inputs
     - 657
     - 801
     - 333
   * - (c) buses between regions or units
     - 1,353
     - 1,454
     - 1,509
   * - (d) other
     - 474
     - 514
     - 510
   * - all
     - 2,826
     - 3,105
     - 2,694

The FFT banks' inputs hold 85 cells (run29: 256), and ``u_var_table0``'s
write data none. The buses rose by 55, most of it FRONT to FFT (378
against 329) and TRACK to FRONT (43 against 7). The clk_dsp spread grew
from 53.3 to 66.4 ps at SS, since the FFT banks now stand 34.1 ps ahead
of their region (run29: 4.5 ps), as the review's R123-1 expected. The ECO route peaked 0.03 GB below the detailed route, so
``signoff/pending`` is empty.

The layout picture was drawn from run30's final database with ``make
picture STAGE=6_final`` while the sign-off ran. CI at 3a69ae2 took
18 min 7 s beside run30's routes and ended ``ci: 5 passed, 0 failed``.

Run time: clock stage 11.2 min, global route 5.3 min, detailed route
52.0 min (beside CI), ECO 42.8 min (route 38.2 min), finish and swaps
4.4 min, GDS and views 5.6 min; after the pull to 96d22ba, finish and
swaps 5.0 min and GDS and views 6.4 min.

Run31: release 1.2.3 rebuilt from its commit
--------------------------------------------

Run30 reused run29's synthesis, floorplan, placement and tree databases,
and the machine that held them was replaced before the next run, so
nothing of run30's build was left. Run31 is the release table's recipe
for release 1.2.3, run once in full: a clean clone of 96d22ba with the
locked files beside it and an empty build folder, ``make signoff
THREADS=12 ROUTE_THREADS=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``.

Synthesis, floorplan, placement, the clock stage and global route gave
run30's figures to the cell: the clock stage placed 2,395 hold cells
and global route 295, with the same three SRAM pins moved up the tree
and the same SRAM references in the stage's log. The detailed route
ended with no marker, as run30's did, but its wires differ: it peaked
at 39.87 GB (run30: 40.25 GB), and the ECO that followed read 112,353
cells, 421 threshold swaps, 44 nets rerouted and 4 hold cells (run30:
112,351, 422, 41 and 4). The ECO's route then stopped on a pin without
an access point (DRT-1231 on the scan input of
``u_front.u_fifo.g_word[35].value[33]``), cleared that cell's four
nets and routed again in the same process, as run28's had. It ended
after 92.5 min with 43 markers and a peak of 41.37 GB, 1.50 GB above
the detailed route, so the memory target written for the ECO's route
(ECO below the detailed route, both under 42 GB) is missed. The log
shows the router's own peak at 38.66 GB in the first attempt and
38.71 GB in the second, so most of the excess is the second attempt
in the same process, on top of the first one's heap. The route repair
stage routed the 32 nets of the 43 markers again in 48.8 min (four passes of the router, no marker left, 39.45 GB).

The finish stage's extraction read setup +13.65 ps and hold +2.28 ps,
so neither swap pass changed a cell (run30, before its swap: +14.81 and
-0.26 ps on the same ``scan_in[2]`` path, which now reads +2.5 ps at SS
in sign-off).

The sign-off command, run by ``make signoff`` with the locked files
beside the clone, read::

    SIGNOFF PASS aisle_demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/aisle_demod.toml --release -j 7`` from a clean
clone of adba3d7 (the same layout inputs, with run30's recorded
figures), run at the same time on run31's build, read ``SIGNOFF PASS aisle_demod: 29 passed`` (lock 2 of 2, record
21 of 21).

Every own check of ``make signoff``'s list passed on run31's database:
scan shift (16 chains, 19,631 flops), four-state, idle power (6.0%),
SLVT share (2.21%), utilization, clock report, view check, hold cells
(2,694: clock stage 2,395, global route 295, ECO 4; SRAM inputs 333)
and the floorplan check (starting utilization 56.5%). The run's figures
were written to ``runs/signoff.csv``, and the layout picture
(``runs/layout.png``) was drawn from run31's final database with ``make
picture STAGE=6_final`` while the sign-off ran.

.. list-table:: run30 and run31, both from 96d22ba's layout inputs
   :header-rows: 1

   * - figure
     - run30
     - run31
   * - sign-off, ``--record``
     - 28 passed
     - 28 passed
   * - setup func SS / TT / FF (ps)
     - +14.8 / +130.8 / +188.3
     - +14.0 / +123.8 / +179.7
   * - setup shift SS (ps)
     - +6,428.4
     - +6,424.4
   * - hold SS / TT / FF (ps)
     - +6.4 / +7.7 / +6.1
     - +2.5 / +4.5 / +3.2
   * - clock slew TT; port skew SS (ps)
     - 38.9; 24.3
     - 41.8; 24.4
   * - clk_dsp insertion / skew SS; FF (ps), own report
     - 308.4 / 66.4; 215.5 / 53.2
     - 308.5 / 64.9; 218.7 / 53.4
   * - wire (um); cell area (um2); placed cells
     - 762,041; 16,598; 103,799
     - 762,101; 16,599; 103,801
   * - power (mW); IR drop (estimates)
     - 76.92; 2.10%
     - 76.92; 2.11%
   * - hold cells (own)
     - 2,694
     - 2,694
   * - peak memory: route / ECO route / route repair (GB)
     - 40.25 / 40.22 / 0.34
     - 39.87 / 41.37 / 39.45
   * - ECO route markers; nets routed again by the repair stage
     - 0; none
     - 43; 32

Run time: synthesis 95 s, floorplan 37 s, placement 6.5 min, clock stage
11.4 min, global route 6.8 min, detailed route 53.2 min (beside CI), ECO
extraction and repair 6.2 min, ECO route 92.5 min, route repair
48.8 min, finish and swaps 7.6 min, GDS and views 9.3 min, sign-off 64 min with the own checks beside it.
