First functional ECO: the symmetric soft-bit clamp (run16, release 1.1)
=======================================================================

Release 1.1 clamps every LLR to -127..127 where release 1.0 gave
-128..127 (specification, Soft bits). It is an ECO on release 1.0's final
database (``eco/README.rst``). Release 1.0's RTL, models, constraints and
flow scripts are unchanged, so the same command first rebuilds release
1.0's final database.

Run16 ran ``RUN=run16 make signoff THREADS=12 ROUTE_THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a fresh clone of bc2d15c, with an
empty build folder on a new machine (15 cores, 47 GB, no swap). Nothing ran
by hand inside the make run. Figures that rest on the typical-only SRAM
views (SRAM paths, power, IR drop) are estimates. Run15, the first run of
the ECO (at 57ae9ba, on a copy of run14's database), was cut off in its
sign-off phase when its machine was replaced; what it showed is quoted
where it led to a change.

Plan, stated before the run
---------------------------

The edit and its goals were fixed before run15 and are unchanged since:
per lane of ``u_demap.u_soft.llr_data`` (six lanes of 8 bits) two NOR3x1
and one AO31x2 on bit 0's D input, 18 cells in all; no cell removed or
moved; the 48 D nets of the six lanes rerouted, and 18 new nets. The
goals in ``signoff/aisle_demod_eco.toml`` are ``cells_added`` at most 18,
``cells_removed`` and ``cells_moved`` at most 0 and ``nets_rerouted`` at
most 48.

Release 1.0 rebuilt
-------------------

From the empty folder, make built release 1.0 to its views in 2 h 3 min
(synthesis 66 s, floorplan 34 s, placement 640 s, clock 585 s, global
route 561 s, detailed route 2,808 s at 41.2 GB, ECO 2,260 s at 43.9 GB,
finish 271 s, GDS 15 s, views of both corners 164 s; wall time and peak
memory from ``build/aisle_demod/logs/resources.txt``). Its worst setup
and hold endpoints and its hold cells (below) read exactly as on run14's
database, and its sign-off is in the table below.

The ECO
-------

Each step is a session of its own (``eco/clamp.tcl`` with ``ECO_STEP``
edit, route and extract, then ``eco/clamp_final.tcl``)::

    eco_edit 113.04 s 4285020 KB
    eco_route 2230.08 s 43577708 KB
    eco_extract 49.81 s 1219996 KB
    eco_final 104.77 s 3333084 KB
    eco_gds 11.77 s 935572 KB

The edit found the 48 flops of ``u_demap.u_soft.llr_data`` by name, read
each lane's setup slack at bit 0 on release 1.0's timing, and chose LVT for
every lane (lane 4, the nearest to critical, read 35.9 ps with no wire yet on
the new nets). Its lines, from ``reports/clamp.rpt``::

    lane 0: bit 0 setup slack 69.5 ps with LVT cells
    lane 1: bit 0 setup slack 208.9 ps with LVT cells
    lane 2: bit 0 setup slack 176.8 ps with LVT cells
    lane 3: bit 0 setup slack 107.2 ps with LVT cells
    lane 4: bit 0 setup slack 35.9 ps with LVT cells
    lane 5: bit 0 setup slack 121.5 ps with LVT cells
    placed, before routing: setup 4.6 ps, hold 5.5 ps
    nets rerouted: 48
    nets added: 18

Cells added and where
~~~~~~~~~~~~~~~~~~~~~

.. image:: eco1_cells.png

*The window around the 18 new cells (filled, by lane) on the ECO's final
database, with the 66 changed nets' wires; other cells in outline. Drawn
by ``scripts/eco_png.py`` from run15's DEF, whose edit and placement
equal run16's (same coordinates in ``clamp.rpt``).*

Per lane the AO31x2 ``eco_clamp_lane<N>_ao`` drives the new D net
``eco_clamp_lane<N>_d0``; the NOR3x1 ``eco_clamp_lane<N>_upper`` and
``_lower`` drive ``_upper_zero`` and ``_lower_zero``. The cells lie in
DEMAP's soft-bit area between x = 214 and 261 um and y = 46 and 114 um,
each within a few micrometres of its lane's ``llr_data`` flops
(``reports/clamp.rpt`` gives each place). After the repair lane 4's three
cells are SLVT, the other fifteen LVT.

Fill and decap cells removed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell takes the sites of two abutting fill or decap cells whose
widths add up to its own, next to its loads, so that no placed cell moves.
The 36 cells so removed (18 decaps, 18 fillers) are listed in
``reports/clamp.rpt`` with their places; the decap capacitance lost is
18 DECAPx4/DECAPx6 cells among the block's decaps. Fill is not a start
cell of the frozen check, which ignores it.

An excerpt (lane 4)::

    FILLER_268_4016        DECAPx6_ASAP7_75t_L    (219.024, 74.520)
    FILLER_268_4030        FILLER_ASAP7_75t_L     (219.780, 74.520)
    FILLER_227_3942        DECAPx4_ASAP7_75t_L    (215.028, 63.450)
    FILLER_227_3952        FILLERxp5_ASAP7_75t_L  (215.568, 63.450)
    FILLER_246_3961        DECAPx4_ASAP7_75t_R    (216.054, 68.580)
    FILLER_246_3971        FILLERxp5_ASAP7_75t_R  (216.594, 68.580)

Nets rerouted
~~~~~~~~~~~~~

The 48 D nets of the six lanes lost their wires and were routed again with
the 18 new nets; no other net's wire changed::

    _022241_ ... _022272_ (32 nets), _022276_ ... _022282_ (7), _023222_
    _023381_ _023567_ _023658_ _023676_ _023945_ net10421 net10422 net10423
    nets added: 18 (eco_clamp_lane0_d0 ... eco_clamp_lane5_upper_zero)

Route
~~~~~

The detailed router ran in a session of its own with 8 threads on the
edited database, in which only the 66 nets carry no wire. It started its
passes at 4.4 GB and went through 102, 37, 34 and 0 markers in 32 min,
peaking at 42,557 MB inside the router (43.6 GB for the process, GNU
time)::

    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0267] cpu time = 01:36:36, elapsed time = 00:13:14, memory = 39198.88 (MB), peak = 42096.98 (MB)
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:24:41, elapsed time = 00:32:04, memory = 39372.81 (MB), peak = 42556.36 (MB)

Repair
~~~~~~

``eco/clamp_final.tcl`` on the routed and extracted database (own
session, slow SPEF, 5% OCV) read lane 4 at -1.2 ps and gave its three
cells their SLVT twins; no wire changed::

    lane 0: bit 0 setup slack 21.0 ps
    lane 1: bit 0 setup slack 199.2 ps
    lane 2: bit 0 setup slack 164.6 ps
    lane 3: bit 0 setup slack 91.5 ps
    lane 4: bit 0 setup slack -1.2 ps, 13.8 ps with SLVT cells
    lane 5: bit 0 setup slack 106.5 ps
    after the repair: setup 4.6 ps, hold 5.4 ps

Hold on the six changed endpoints reads 36.6 to 99.5 ps at FF. Run15 gave
the same lines, at every figure.

Sign-off
--------

``make signoff`` ran both configurations side by side (6 cores each)
beside the own checks, and exited 1::

    SIGNOFF FAIL aisle_demod (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL aisle_demod_eco (not signed off): 25 passed; failed: power, ir, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check passed on both databases (scan shift, four-state, idle
power, SLVT share, utilization, clock report, view check, and the clock
comparison for release 1.1; the floorplan check for release 1.0).

* Release 1.0's routing check failed because the kernel killed one of its
  OpenROAD sessions for memory (``openroad exited with -9``; the kernel log
  reads ``Out of memory: Killed process ... (openroad.bin)
  anon-rss:11922816kB``). Two extra drc draws on the ECO's database had
  been started beside the two sign-off runs, and the machine reached
  46.0 GB at 17:26. That was our scheduling error, not the design's; the
  routing check was not run again on release 1.0 in this session, so run16
  gives no SIGNOFF PASS for release 1.0 (run14's stands). Every other
  check of release 1.0 passed with run14's figures, and its
  ``runs/signoff.csv`` rows were written unchanged.
* Release 1.1's power and IR checks stopped before running: the
  configuration named the workload run ``test=workload``, but the patched
  copy's runs carry ``+cases`` into the copy, so the run is named
  ``test=workload,cases=cases``. Commit 293ed51 fixes the name, and
  ``signoff run signoff/aisle_demod_eco.toml --only power,ir --record``
  on the same database then passed both (77.341 mW at TT, an estimate).
* Release 1.1's goal ``nets_rerouted`` failed: 95 against at most 48. The
  edit destroyed the wires of the 48 planned nets only (``clamp.rpt``),
  but the detailed router, clearing its 102 markers of the first pass,
  also ripped up and rerouted wires of neighbouring nets, which the
  command counts. The other goals pass: ``cells_added`` 18 (at most 18),
  ``cells_removed`` 0, ``cells_moved`` 0, and ``cells_resized`` reads 0.
  The goal stays as planned and is a listed miss of release 1.1. A route
  that keeps the neighbours' wires fixed (their nets marked so that the
  router may not rip them) is the fix we would try next; it was not run.

The ``[frozen]`` check passed with no change to ports, pins, pin order,
outline, clock tree or placement. ``equiv`` (against the resynthesised
patched RTL), ``rtl`` (against the patched RTL; 47 of 60,569 compare
points rest on 20,000 random cycles, 40 in release 1.0) and ``gatesim``
(24 of 24 runs of the patched cases, synthesis and final netlists) passed.

``signoff run signoff/aisle_demod_eco.toml --release -j 7`` ran once, at
4972e4b (power name fixed), on the same database, in 29 min (14.1 GB)::

    SIGNOFF FAIL aisle_demod_eco (not signed off): 28 passed; failed: goals

Its record check compared 21 figures with ``runs/signoff.csv`` and passed;
the only failure is the goal ``nets_rerouted`` (95 against 48).

Before and after
----------------

From the two sign-off reports of run16 (5% OCV; WNS in ps, all TNS are
0 because no endpoint has negative slack). Paths through the SRAMs rest
on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run16)
     - release 1.1 (run16)
   * - setup WNS func, SS / TT / FF
     - +4.6 / +138.8 / +202.6
     - +4.6 / +140.1 / +202.1
   * - setup WNS shift, SS / TT / FF
     - +6,475.8 / +6,636.4 / +6,721.8
     - +6,475.8 / +6,636.4 / +6,721.8
   * - hold WNS func, SS / TT / FF
     - +17.2 / +8.8 / +5.5
     - +17.2 / +8.8 / +5.4
   * - hold WNS shift, SS / TT / FF
     - +17.2 / +8.8 / +5.5
     - +17.2 / +8.8 / +5.4
   * - setup and hold TNS, both modes, every corner
     - 0
     - 0
   * - output setup func, SS / TT / FF
     - +193.4 / +289.4 / +323.8
     - +194.0 / +288.1 / +324.3
   * - output hold func, SS / TT / FF
     - +92.9 / +60.8 / +42.1
     - +92.9 / +60.8 / +42.1
   * - placed cells
     - 112,535
     - 112,553 (+18)
   * - cell area (um2)
     - 17,137.5
     - 17,140.8
   * - wire length (um)
     - 792,081
     - 792,289
   * - power, workload at TT (estimate)
     - 77.341 mW
     - 77.341 mW
   * - clk_dsp insertion max SS / FF
     - 335.7 / 237.0
     - 335.6 / 236.9
   * - clk_dsp skew SS / FF
     - 66.2 / 58.1
     - 66.2 / 58.1
   * - sign-off verdict of run16
     - FAIL (routing check killed for memory)
     - FAIL (power and IR stopped on the run name, fixed and passed on
       re-run; goal ``nets_rerouted`` 95 > 48)

Clock report per region
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_compare.py`` reads the own clock report of both databases
at both corners; the largest change in any region is 0.7 ps (the free
flops' maximum at SS), inside the 1 ps tolerance (``CLOCK_COMPARE
PASS``). clk_dsp, leaf insertion in ps::

    corner region  max 1.0  max 1.1  mean 1.0  mean 1.1  skew 1.0  skew 1.1
    SS     FRONT    316.7    316.7    299.6     299.6     44.3      44.3
    SS     FFT      313.4    312.8    296.9     296.3     39.4      39.4
    SS     TRACK    328.0    328.0    304.6     304.6     47.4      47.4
    SS     CHEST    335.7    335.6    298.4     298.3     66.2      66.2
    SS     DEMAP    324.5    324.6    301.9     302.1     46.4      46.4
    SS     free     309.3    310.0    298.6     298.9     22.9      23.5
    SS     all      335.7    335.6    299.6     299.5     66.2      66.2
    FF     FRONT    217.0    216.9    204.1     204.1     31.6      31.6
    FF     FFT      226.9    226.4    209.1     208.5     38.8      38.8
    FF     TRACK    230.5    230.5    212.2     212.2     39.1      39.1
    FF     CHEST    237.0    236.9    200.4     200.3     58.1      58.1
    FF     DEMAP    221.7    221.8    204.5     204.6     36.9      36.9
    FF     free     217.9    218.5    205.6     205.8     22.2      22.8
    FF     all      237.0    236.9    204.8     204.7     58.1      58.1

clk_fe (222.0 / 133.8 ps, skew 30.1 / 22.2) and clk_ring (87.5 / 54.6 ps,
skew 6.3 / 6.8) read the same in both releases. The tree is unchanged;
the small moves come from the new extraction around the rerouted nets.

DRC windows
~~~~~~~~~~~

The drc deck runs on 129 of the die's 644 windows a draw. On the ECO's
database, the sign-off run's own draw and ``signoff run
signoff/aisle_demod_eco.toml --only drc --seed N`` for N = 2 to 6 each
passed, with no judged marker (about 43,000 markers a draw lie in the
rules that the command does not judge). ``scripts/drc_windows.py``
counts the distinct windows by their GDS extent::

    build/signoff/aisle_demod_eco/drc: 129 windows, 129 distinct
    build/signoff/eco_drc_seed2/drc: 129 windows, 129 distinct
    build/signoff/eco_drc_seed3/drc: 129 windows, 129 distinct
    build/signoff/eco_drc_seed4/drc: 129 windows, 129 distinct
    build/signoff/eco_drc_seed5/drc: 129 windows, 129 distinct
    build/signoff/eco_drc_seed6/drc: 129 windows, 129 distinct
    distinct windows over all folders: 368

Five draws gave 351, four short of 355; the sixth (seed 6, 23 min at 3
cores beside the ``--release`` run) brought the count to 368.
Draws 2 and 3 took 30 min each at 3 cores beside the sign-off runs, draws
4 and 5 about 17.5 min at 4 cores (3.8 GB each).

Bench on release 1.0's netlist
------------------------------

``signoff run signoff/aisle_demod_eco.toml -D eco_build=build/aisle_demod
--only gatesim`` runs release 1.1's bench and cases on release 1.0's final
netlist (the synthesis netlist is the patched copy's). It failed as it
must, on every run whose soft bits reach -128, from all four starts
(``seed1``, ``seed2``, ``seed3``, ``ones``)::

    fail final/test=reset_dsp,seed=1,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL 2719.865 ns:
      soft-bit word 0 (symbol 0): got tag 100 last 0 data 80807f8080807f7f7f7f807f807f7f80,
      expected tag 100 last 0 data 81817f8181817f7f7f7f817f817f7f81
    SIGNOFF FAIL aisle_demod_eco (not signed off): 0 passed; failed: gatesim

On the ECO's netlist the same bench passes all 24 runs (sign-off above).

Hold cells of release 1.0 by path class
---------------------------------------

``scripts/hold_cells.tcl`` walks every cell named ``hold<N>`` (the names
``repair_timing -hold`` gives) on release 1.0's final database of run16,
follows its net forward and backward through buffers to the driving and
loading flops or macro pins, and sorts it into a class by what it joins:
(a) a scan-in pin fed from a flop of the same region or clock, (b) an
SRAM input, (c) a bus between two units or regions, (d) anything else.
Where a buffer drives loads of more than one class, or sits behind logic,
the class of its worst hold path at FF decides (counted separately
below). Area is the cells' Liberty area. Run in a session of its own with
the func constraints and both SPEFs::

    hold cells (instances named hold<N> by repair_timing -hold): 12586
      BUFx2_ASAP7_75t_R         12586  buffer

    decided by
      traced                              10988
      through logic, worst hold path       1111
      mixed loads, worst hold path          487

    class                                  cells   area um2
    (a) scan shift inside a region          9854     718.36
    (b) SRAM inputs                          654      47.68
    (c) buses between regions or units      1521     110.88
    (d) other                                557      40.61
    all                                    12586     917.52

    by region or unit pair
      (a) clk_fe                                                 3776
      (a) CHEST                                                  3007
      (a) DEMAP                                                   981
      (a) TRACK                                                   613
      (a) FFT                                                     528
      (a) free                                                    491
      (a) FRONT                                                   392
      (a) clk_ring                                                 66
      (b) SRAM                                                    654
      (c) u_chest (CHEST) to u_demap (DEMAP)                      805
      (c) u_front (FRONT) to u_fft (FFT)                          327
      (c) u_fft (FFT) to u_track (TRACK)                          241
      (c) u_front (free) to u_front (FRONT)                        65
      (c) u_fft (FFT) to u_chest (CHEST)                           30
      (c) u_front (FRONT) to u_track (TRACK)                       20
      (c) u_gate_ctrl (free) to u_front (FRONT)                    15
      (c) u_demap (DEMAP) to u_packer (free)                       14
      (c) u_gate_ctrl (free) to u_track (TRACK)                     3
      (c) u_track (TRACK) to u_chest (CHEST)                        1
      (d) inside u_chest (CHEST)                                  132
      (d) inside u_track (TRACK)                                   98
      (d) port smp_data to u_front                                 96
      (d) port ring_in_data to u_ring                              80
      (d) inside u_demap (DEMAP)                                   36
      (d) inside u_front (FRONT)                                   35
      (d) port smp_tag to u_front                                  21
      (d) inside u_fft (FFT)                                       21
      (d) port scan_in to u_fft                                    14
      (d) port sb_ready to u_packer                                 9
      (d) seven smaller groups                                     15

Four fifths of the hold cells (9,854, 718 um2, 78%) sit on scan shift
paths inside a region, about one for every two of the 19,396 scan flops.
A chain's SI pin is fed from the previous flop's QN with no logic between,
so any hop whose capturing flop is clocked later than its launching flop
by more than the flop's clock-to-output needs buffers; at FF the skew
inside a region reaches 58.1 ps (clock report). The clk_fe domain holds
3,776 of them, CHEST 3,007. This is the ground for a later recovery:
chains stitched so that no hop runs from an early leaf cluster to a late
one would remove most of class (a); how many was not measured. Class (c),
the open line on buses between regions, counts 1,521 cells (111 um2), 805
of them on CHEST to DEMAP. The SRAM inputs take 654.

The flow's logs give 11,093 hold buffers at the clock stage, 848 at
global route and 5 in release 1.0's ECO, 11,946 in all; the database holds
12,586 cells named ``hold<N>``. The 640 left over were not traced to a
stage in this run.

Release 1.1 adds no hold cell (the ECO's repair makes threshold swaps
only). The same script on its database gives the same 12,586 cells; 12
move class because a buffer with mixed loads or behind logic is classed
by its worst hold path, and some of those moved in the new extraction::

    class                                  cells   area um2
    (a) scan shift inside a region          9866     719.23
    (b) SRAM inputs                          652      47.53
    (c) buses between regions or units      1512     110.22
    (d) other                                556      40.53
    all                                    12586     917.52


Worst paths
-----------

``scripts/worst_paths.tcl`` on each final database, in a session of its
own with the func constraints, both SPEFs and the flow's 5% OCV: the ten
worst setup endpoints at SS and the five worst hold endpoints at FF, each
with its start point and the units that launch and capture. These are
own figures; the command's timing check is the judged one, and its WNS is
in the table above.

Release 1.0 (run16's rebuild, equal to run14's)::

    setup, slow corner, mode func, ten worst endpoints
    endpoint                                             startpoint                                           launch       capture       slack ps
    u_chest.u_update.diff_q_q[15]$_DFF_P_/D              u_chest.update_select[2]$_SDFF_PN0_/QN               u_chest      u_chest            4.6
    u_chest.u_update.diff_q_q[16]$_DFF_P_/D              u_chest.update_select[2]$_SDFF_PN0_/QN               u_chest      u_chest            5.0
    u_chest.u_update.diff_i_q[15]$_DFF_P_/D              u_chest.update_select[21]$_SDFF_PN0_/QN              u_chest      u_chest            5.1
    u_chest.u_update.diff_i_q[16]$_DFF_P_/D              u_chest.update_select[7]$_SDFF_PN0_/QN               u_chest      u_chest            8.6
    u_chest.u_update.diff_q_q[14]$_DFF_P_/D              u_chest.update_select[2]$_SDFF_PN0_/QN               u_chest      u_chest           12.3
    u_chest.u_update.diff_i_q[13]$_DFF_P_/D              u_chest.update_select[7]$_SDFF_PN0_/QN               u_chest      u_chest           16.2
    u_packer.sb_data[48]$_DFFE_PP_/D                     sb_ready                                             port         u_packer          17.2
    u_chest.u_update.diff_i_q[14]$_DFF_P_/D              u_chest.update_select[7]$_SDFF_PN0_/QN               u_chest      u_chest           17.8
    u_chest.u_smooth.buffer[1935]$_DFF_P_/D              u_chest.u_smooth.current[98]$_DFF_P_/QN              u_chest      u_chest           17.9
    u_demap.u_soft.spread[157]$_DFF_P_/D                 u_demap.u_soft.level_l2_i[25]$_DFF_P_/QN             u_demap      u_demap           18.2

    hold, fast corner, mode func, five worst endpoints
    endpoint                                             startpoint                                           launch       capture       slack ps
    u_demap.word_y[134]$_DFF_P_/D                        u_chest.u_staging.entry[134]$_DFF_P_/QN              u_chest      u_demap            5.5
    u_chest.u_staging.entry[375]$_DFF_P_/SI              u_chest.u_update.capture[244]$_DFF_P_/QN             u_chest      u_chest            5.5
    u_demap.u_soft.level_l0_q[9]$_DFF_P_/SI              u_demap.word_g[167]$_DFF_P_/QN                       u_demap      u_demap            7.0
    u_fft.u_cmul1.total_shift[0]$_DFF_P_/D               u_fft.u_cmul1.pair_shift[0]$_DFF_P_/QN               u_fft        u_fft              7.6
    u_demap.word_y[110]$_DFF_P_/SI                       u_demap.word_g[186]$_DFF_P_/QN                       u_demap      u_demap            7.7

Release 1.1::

    setup, slow corner, mode func, ten worst endpoints
    endpoint                                             startpoint                                           launch       capture       slack ps
    u_chest.u_update.diff_q_q[15]$_DFF_P_/D              u_chest.update_select[2]$_SDFF_PN0_/QN               u_chest      u_chest            4.6
    u_chest.u_update.diff_q_q[16]$_DFF_P_/D              u_chest.update_select[2]$_SDFF_PN0_/QN               u_chest      u_chest            5.0
    u_chest.u_update.diff_i_q[15]$_DFF_P_/D              u_chest.update_select[21]$_SDFF_PN0_/QN              u_chest      u_chest            5.1
    u_chest.u_update.diff_i_q[16]$_DFF_P_/D              u_chest.update_select[7]$_SDFF_PN0_/QN               u_chest      u_chest            8.6
    u_chest.u_update.diff_q_q[14]$_DFF_P_/D              u_chest.update_select[2]$_SDFF_PN0_/QN               u_chest      u_chest           12.3
    u_demap.u_soft.llr_data[32]$_SDFF_PN1_/D             u_demap.u_soft.weighted_exponent[0]$_DFF_P_/QN       u_demap      u_demap           13.8
    u_chest.u_update.diff_i_q[13]$_DFF_P_/D              u_chest.update_select[7]$_SDFF_PN0_/QN               u_chest      u_chest           16.2
    u_packer.sb_data[48]$_DFFE_PP_/D                     sb_ready                                             port         u_packer          17.2
    u_chest.u_update.diff_i_q[14]$_DFF_P_/D              u_chest.update_select[7]$_SDFF_PN0_/QN               u_chest      u_chest           17.8
    u_chest.u_smooth.buffer[1935]$_DFF_P_/D              u_chest.u_smooth.current[98]$_DFF_P_/QN              u_chest      u_chest           17.9

    hold, fast corner, mode func, five worst endpoints
    endpoint                                             startpoint                                           launch       capture       slack ps
    u_demap.word_y[134]$_DFF_P_/D                        u_chest.u_staging.entry[134]$_DFF_P_/QN              u_chest      u_demap            5.4
    u_chest.u_staging.entry[375]$_DFF_P_/SI              u_chest.u_update.capture[244]$_DFF_P_/QN             u_chest      u_chest            5.5
    u_demap.u_soft.llr_tag[5]$_DFF_P_/SI                 u_demap.u_soft.spread_tag[5]$_DFF_P_/QN              u_demap      u_demap            6.0
    u_demap.u_soft.level_l0_q[9]$_DFF_P_/SI              u_demap.word_g[167]$_DFF_P_/QN                       u_demap      u_demap            7.0
    u_fft.u_cmul1.total_shift[0]$_DFF_P_/D               u_fft.u_cmul1.pair_shift[0]$_DFF_P_/QN               u_fft        u_fft              7.6

The setup list changes in one row: lane 4's bit 0 of ``llr_data``
(13.8 ps, after the repair's SLVT swap) enters at sixth place and pushes
out DEMAP's ``spread[157]`` (18.2 ps). The worst setup endpoints stay in
CHEST's update arithmetic at 4.6 ps. In the hold list the scan hop into
``u_demap.u_soft.llr_tag[5]`` comes in at 6.0 ps (it was above 7.7 ps in
release 1.0) and ``word_y[134]`` reads 5.4 ps for 5.5. Neither path has
a changed cell; the likely cause is the coupling of the rerouted D nets
to their neighbours in the new extraction, which was not traced further.
The hold classification of release 1.1 moves 12 cells into scan shift
(9,866) for the same reason: a buffer with mixed loads is classed by its
worst hold path, and those moved by a few tenths of a picosecond.

Memory of the detailed router
-----------------------------

Release 1.0's detailed route peaked at 41.2 GB in run16 and its ECO at
43.9 GB; this ECO's route at 43.6 GB (process) of the machine's 47 GB,
with nothing else heavy beside it. The router's own lines show where it
goes. Before its first pass it holds 4.4 GB (database, guides, pin
access); in release 1.0's route the first pass then grows in steps with
the share of the die done (15.5 GB at 10%, 25.6 GB at 20%, 29.2 GB at 30%,
36.9 GB at 100%), and every later pass stays near 37 to 40 GB even when
only a few hundred markers are left.

Read against the router's source and its log, the cause is the size of a
batch, not the thread count. The die is cut into route windows
(about 3,900 at this size), and each pass works through them in four checkerboard
sets, so that no two windows worked at once touch. Each set, about a
quarter of the die (952 to 986 windows here), is one batch (the router takes at most 1,024 windows a batch): every
window of it is built, routed and held with its search grid and its new wires
until the whole batch is written back. At about 28 MiB a window in the
route and 38 MiB in an ECO pass, where each window also carries the
surviving wires of its neighbours, a batch costs 27 to 37 GB whatever the
number of threads, which is why pinning them from 10 to 8 saved nothing.
An ECO pass visits every window, not only those with changed nets, so
the ECO's peak is the full route's. Run16's ECO started its passes at
4.4 GB where release 1.0's ECO (in the same session as its repair) needs
more, which saved about 1.5 GB, not the difference at the start.

Fixes, in the order we would make them in a later release (each changes
release 1.0's flow, so none is made here):

* Route an ECO in a session of its own that reads the database written
  by the edit, as release 1.1 does, so that the timer and repair data are
  not resident (about 1.5 GB).
* Keep the wires of nets whose cells were swapped for a same-footprint
  twin (threshold swaps), and skip the detailed route for an ECO that
  only swaps; release 1.0's ECO rerouted 428 nets for LVT swaps.
* Smaller batches: cap the windows built at once below a checkerboard set
  (the router's batch size is an internal constant in this OpenROAD; it
  would need a change upstream. The OpenROAD pull request "drt/ta: Remove
  duplicate single threaded and multi threaded code" explains that the
  batches are there to bound memory, the OpenROAD issue "Detailed routing
  increases dramatically in running times with area, surprisingly"
  follows the router on a large die, the router's memory has been
  discussed upstream in other threads too, and the OpenROAD-flow-scripts
  issue "Failed at detailed routing stage 5_2_TritonRoute.log" covers
  its memory on a large design).
* Until then, nothing heavy may run beside the detailed route or an ECO's
  route on a 47 GB machine.

The batch and per-window figures come from reading the router's source
and counting windows from the log's progress lines; they were not
measured with a memory profiler.

What failed, and what was not checked
-------------------------------------

* Release 1.1's goal ``nets_rerouted`` is missed (95 against 48): the
  router rerouted neighbouring nets while clearing its markers.
* Run16's release 1.0 sign-off has no verdict of PASS: its routing check
  was killed for memory by our extra drc draws, and was not re-run.
* Run16's release 1.1 sign-off read FAIL on power and IR for a wrong run
  name in the configuration; the re-run of those two checks passed, but
  the ``--release`` run of the corrected configuration then failed on
  the goal alone (28 passed).
* Shift mode is timed only by the command; the own timing scripts can't
  time it (the ICG Liberty condition leaves its registers untimed in
  OpenSTA), and the hand-off shift SDC's choice of reference flop for
  ``clk_test`` was not proven.
* The 640 hold buffers that the flow's logs do not count were not traced
  to a stage.
* The coupling cause given for the two moved hold paths was not traced.
* ``eco/clamp.tcl`` keeps a final step that make no longer calls.
