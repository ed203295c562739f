Design review
=============

The plan was reviewed before any design work, from the requirements and
the plan alone, by engineers who had no part in writing it. The review
worked concrete cases through the design and recomputed its budgets, and
it reports only faults that a failing case shows. After the fixes the
plan was reviewed a second time in the same way. The bit-exact model then
found three more faults in the arithmetic before any RTL existed. Every
fix is now in the specification or the interface document. A run marked
planned does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - R1. With all eight words of a stream in one single-port estimate
       bank and the write five cycles behind the read, cycles 5 to 7 need
       a read and a write on the one port. Eight reads and eight writes
       take 16 port cycles, so only four subcarriers a cycle get through.
     - serious
     - Pair = stream[0], bank within the pair = word[0], address =
       stream[6:1] x 4 + word[2:1]. One bank of the pair reads word c while
       the other writes word c - 5. CHEST stages the stream's 64
       measurements before the chain starts.
     - the bank-port assertion in ``chan_est`` (no bank reads and writes
       in one cycle), and the workload case's back-to-back streams on one
       pair
   * - R2. Choosing ``FFT_BUTTERFLIES`` by cell count alone can pick 3,
       whose third butterfly the two working banks can never feed, or 4,
       whose single stages need eight samples a cycle.
     - moderate
     - Only 2 or 4. At 4 the engine fuses pairs of stages, 384 cycles a
       pass plus turnarounds. 1 misses the throughput bounds.
     - synthesis count at 2 butterflies in the run records (90,296
       cells); 4 is not implemented, so no count at 4 exists, and the scan
       run's ``scan_symbol_cycles`` at 2 (2,336 against 2,560)
   * - R3. The clk_fe FIFO storage (2,560 flops) and 15% of free clk_dsp
       flops clock in idle, about 1,500 flop-GHz, against about 5,400 at
       the link-bound full load, where CHEST and DEMAP are mostly closed.
       Clock power alone gives 28%.
     - serious
     - FIFO words gated by their write enables, packer registers by their
       load enables, at most 5% of clk_dsp flops free, SLVT kept to repair.
     - the idle-power script on the routed and extracted fourth route
       (run record ``route4``): idle standard-cell power 5.6% of the
       workload's (1.45 mW against 25.74 mW), and sign-off's power check
       passes on the same database; on the fifth route (run record
       ``route5``) 6.0% (1.38 mW against 22.94 mW), and on the sixth
       (run record ``route6``, run11) 6.5% (1.51 mW against 23.14 mW)
   * - R4. A clk_ring reset clears the request toggle after an odd number
       of accesses, and clk_dsp performs a phantom access with default
       address and data. A clk_dsp reset clears the acknowledge with the
       request still set, and the last access repeats. A clk_fe reset moves
       the FIFO write pointer from 45 to 0 in one edge.
     - serious
     - Each reset is synchronized into the other side of every crossing it
       touches, both halves are cleared, and the crossing reopens only
       after each side has seen the other leave reset.
     - the ``reset_fe``, ``reset_dsp`` and ``reset_ring`` runs
   * - R5. Settings held in clk_ring flops: a ring reset changes a
       smoothing weight from 101 to 000 at an edge unrelated to clk_dsp, a
       capturing flop can see 100 or 001, and the recursive smoother
       carries the wrong value on.
     - serious
     - Every setting the datapath uses is a clk_dsp flop, written only
       through the handshake, and takes effect at a symbol boundary. A ring
       reset leaves the settings alone.
     - the ``reset_ring`` run, with the output compared bit for bit
   * - R6. DEMAP, closed while idle, shows a frozen ready and CHEST's first
       two words are handed over and lost. FRONT reads ``u_loop_state`` on
       TRACK's stopped tree and gets the previous stream's word. A region
       closed at reset is never reset.
     - serious
     - A region's enable is its occupancy OR an offer from upstream OR
       another region's request for its SRAM OR reset. The ready it shows
       upstream is qualified by its open state. Enables reset open and stay
       open until every region has seen two edges in reset.
     - the ``gates`` run
   * - R7. With ``smp_ready`` cleared by the same synchronized reset as the
       clk_fe logic, a word offered in that cycle is taken and lost. After a
       clk_dsp reset, clk_fe learns of it three to four cycles late and
       accepts samples into a FIFO that is then emptied.
     - moderate
     - ``smp_ready`` is cleared from an earlier synchronizer stage. A
       clk_dsp reset empties the FIFO's clk_fe side only once
       ``smp_ready`` is seen low in clk_fe.
     - the ``reset_fe``, ``reset_dsp`` and ``reset_ring`` runs, with a word
       offered around each reset edge and an access in the first cycle
       after it
   * - R8. No rule for malformed bursts. A 200-word burst either swallows
       70 words of the next stream or loads 70 stale positions into the
       FFT, a 300-word burst overruns its slot, and a tag change inside a
       burst corrupts the first stream's state.
     - moderate
     - Framing on ``smp_last``. A burst that is not 270 words of one tag is
       dropped whole, nothing is written for it, the drop is counted, and
       framing restarts after ``smp_last``.
     - the ``malformed`` run
   * - R9. Free taps run a gate delay early, and CHEST and DEMAP subtrees
       need one more buffer stage than the west regions. A packer leaf at
       265 ps against a CHEST leaf at 330 ps is 65 ps apart before in-tree
       skew and the SRAM advance, against an 80 ps limit.
     - serious
     - Free taps carry a delay matched to a gate, and after CTS each trunk
       tap is padded until the seven subtrees' mean leaf latencies agree.
       The skew limit is split into 30 ps in a region, 20 ps between
       regions and 20 to 30 ps of SRAM advance.
     - the clock report on the routed fourth route (run record
       ``route4``): 210.6 ps of skew over all of clk_dsp at the slow
       corner, and the rebuilt clock stage of run6 (run record ``cts2``):
       branch means within 10 ps, but 139.8 ps over all of clk_dsp with
       116.8 ps inside DEMAP, so the fix is only partly carried out and
       the 80 ps limit is open; the routed fifth route (run record
       ``route5``) reads 140.1 ps at the slow corner and 89.6 ps at the
       fast, with 88.2 ps inside DEMAP; the routed sixth route (run record
       ``route6``, run11), whose free registers now have a tree of their
       own, reads 153.6 ps and 98.9 ps, with 90.4 ps inside DEMAP and
       89.4 ps inside CHEST
   * - R10. Soft blockages over the estimate channels push their 1,044 pin
       registers and the pair mux into the centre band, already 72% full
       before repair, and every pin net then crosses the channel mouth.
     - moderate
     - No blockage in the estimate channels or the DEMAP column. Soft
       blockages only on the narrow gaps between small macros and at the
       channel mouths.
     - the floorplan check in CI, the
       layout picture and the global route of the first placement, which
       had no overflow, and the global routes after the clock tree with
       115,440 cells (run record ``route1``) and 116,514 cells (run
       record ``route4``, M3 at 39.7%), also without overflow, and the
       fifth route (run record ``route5``, 113,382 cells, M3 at 39.3%),
       which also routed without a marker, and the sixth (run record
       ``route6``, 113,528 cells, M3 at 39.1%), whose first detailed
       route also ended without a marker

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - 1. A stream whose timing drifts out of the 14-sample prefix can never
       be brought back. The channelizer cuts the bursts, so the
       interpolator has no samples outside them.
     - serious
     - The timing loop clamps ``t``, sets ``tlim`` and counts the clamp.
       The host then moves the stream's bursts by ``t_int`` whole samples
       and writes the loop-state word back (specification, Loop filter).
     - the ``sync`` run's stream driven into the clamp and brought back
       by the host procedure
   * - 2. Registering ``sb_ready`` before using it makes the block act on
       the previous cycle's ready, so a word is repeated or lost.
     - serious
     - ``sb_ready`` drives the output registers' load enable directly, with
       a two-word skid buffer behind them (interface, Soft-bit output).
     - the ``backpressure`` run
   * - 3. A clk_dsp reset shorter than one clk_ring period is missed on the
       ring side, which then replays an old access.
     - serious
     - The reset request is held in clk_dsp until clk_ring acknowledges it
       (interface, Resets).
     - the ``ring`` run's 5 ns clk_dsp reset during a write
   * - 4. The loop-state write-back overwrites a ring command to the same
       word, and a following burst of the same stream reads the state
       from before the write-back.
     - serious
     - A stream is busy from FRONT's read to TRACK's write-back. A
       following burst of it and a ring loop-state access both wait
       (interface, Loop-state access).
     - the ``busy`` case and run, and the ``gates`` run's loop-state write
       to a stream with a burst in flight
   * - 5. A ring access that arrives during a clk_dsp reset can be neither
       refused nor answered, and a second access has nowhere to wait.
     - serious
     - Every ring reply carries a status: busy, in reset, aborted or no
       such register (interface, Register ring).
     - the ``ring`` and ``reset_dsp`` runs

Faults found by the model
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - With the first reset gains (KP 2, KI 6) the phase loop diverged,
       ``|a|`` growing from 47 to 4,975 over 12 symbols, because the
       integral step reaches the next phase multiplied by 270.
     - serious
     - Reset gains KP 0, KI 8 (KT 2 unchanged), and the stability rule is
       stated in the specification (Loop filter).
     - the ``workload`` and ``sync`` runs
   * - The ``|I| + |Q|`` acquisition metric varies by up to 41% with a
       bin's phase and picked the wrong quarter bin for about one stream in
       five.
     - serious
     - Bin power is used instead (specification, Acquisition).
     - the ``scan`` run
   * - Estimates and variances both initialized from a stream's first
       symbol gave every variance 0, because the variance was measured
       against an estimate made from the same measurement. Nearly every
       LLR saturated.
     - serious
     - The variances are initialized one symbol after the estimates
       (specification, CHEST).
     - the ``workload`` run, where every stream starts with both valid
       flags 0

Review of the rebuilt clock stage
---------------------------------

The rebuilt clk_dsp stage (run record ``cts2``) changes how the plan's
trunk is built: gates at the middle of their loads' box, BUFx24 entry,
centre and arm relays, padding stages laid out along the arms, a driver
for the free taps' registers, SRAM clock pins hung by measured arrival,
a legal trunk wire rule, smaller via stacks in the macro grids and a
buffer on every port. It was reviewed in the same way as the plan, from
the requirements, the plan and the list of changes with run6's clock
report. Cell delays in the cases are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - C1. Padding only adds delay. With the branch means at about
       465 ps, the least padded branch already averages 455 ps, and the
       deepest subtree (308 ps below its gate) puts a leaf past 390 ps
       whatever the padding, against 350 ps.
     - serious
     - Open. The subtrees below CHEST's and DEMAP's large local gates must
       be built shallower (a scripted tree, or the local groups balanced
       inside the region's own tree run) before padding can meet the
       limit.
     - the clock report of run6 (522.8 ps slow, 359.9 ps fast); not
       fixed
   * - C2. DEMAP spreads 116.8 ps and FFT 88.7 ps inside one region, so the
       80 ps limit fails whatever the branch padding does, and a scan hop
       from DEMAP's earliest to its latest leaf needs about 85 ps of hold
       delay. The fast corner is 11 ps worse than scaling predicts,
       because padding is cell delay and the arms are wire.
     - serious
     - Open. Region skew is to be met inside each region's tree, and
       branch means are to be measured at both corners.
     - the clock report of run6 (139.8 ps slow, 107.4 ps fast); not fixed
   * - C3. The soft-bit outputs must leave by 432 ps after the clock at
       the pin. Padded to the branch mean (about 465 ps), the packer's
       port registers miss that by about 88 ps, where the early registers
       of the fourth route met it and failed port skew instead.
     - serious
     - Open. Port skew and the output budget can both hold only once the
       insertion delay is near 350 ps. Until then the output paths are
       to be read first at every placement.
     - sign-off's slack and clocks checks on the next routed run
   * - C4. In a region that meets its 30 ps skew budget, no leaf net is
       25 ps ahead of the mean, so a macro hung on a leaf net through its
       own BUFx8 arrives at or after the mean, and its input hold then
       needs about two more delay cells an input.
     - moderate
     - Open. Macro pins are to hang one level above the leaves, at the
       node 20 to 30 ps ahead of the macro's own registers, with BUFx2
       stages only to trim.
     - the named SRAM hold report on the next routed run
   * - C5. A triple-width trunk is no legal width on M4 to M7. The width
       tables allow only 0.024 and 0.12 um on M4 and 0.032, 0.16, 0.288 um
       and up on M6 and M7, and wide M4 and M5 may not bend.
     - serious
     - The trunk keeps the minimum width with double spacing, which is
       legal on every layer and costs about 9 ps on the longest arm.
     - sign-off's drc and routing checks on the next routed run
   * - C6. Limiting the macro stacks' rows to keep M6 pads under 640 nm
       may still leave a pad height outside the width table, and the M7
       pads of the same stacks are not covered.
     - moderate
     - Open. The stacks are to be sized to the kit's via-bar classes
       (4, 8, 12 or 16 cuts) and the IR check rerun.
     - sign-off's drc check on the floorplan GDS
   * - C7. Branches that leave the centre in the same direction (DEMAP
       and the east free tap, FRONT, FFT and the west free tap) get their
       padding stages on nearly the same sites, and CHEST's gate lies
       within a few microns of the centre, so its chain has room for one
       stage.
     - moderate
     - Open. Padding is to move between each gate and its subtree root,
       which also gates it in idle.
     - the detailed route of run6
   * - C8. A BUFx24 relay halfway along an arm saves a quarter of the
       arm's wire delay (3 to 11 ps on these arms) and costs about 18 ps,
       so every relay adds insertion delay and toggles in idle.
     - minor
     - Open. The relays are to be dropped.
     - the clock report of the next tree

Review of the clock stage with SLVT clock cells
-----------------------------------------------

The next clk_dsp stage (run record ``cts3``, first round) puts the clock
buffers, trunk buffers and clock gates in SLVT, drops the region taps and
arm relays, pads each branch between its gate and its loads, lifts late
local gates up their gated tree and gives the free taps' registers a tree
of their own. On run6's placement it reached 427.3 ps of insertion and
99.3 ps of skew at the slow corner and 336.3 ps and 93.5 ps at the fast
one, with 10,792 hold buffers and -55.1 ps of hold left. This change to
the plan was reviewed from the requirements and the changed plan alone,
by worked cases with cell delays and leakage read from the kit's Liberty.
Figures marked as estimates rest on an assumed 0.2 fF/um of clock wire.
The review found that the change cannot be taken as it stood. A second
version (run record ``cts3``, commit c1e3f0e on the branch ``tree_dev``)
carries out the fixes below marked as done there. It reads 540.7 ps and
145.9 ps at the slow corner, worse than the tree in the flow, so neither
version is in the flow and every row stays open for the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - D1. The limits still fail: 427.3 ps against 350 and 99.3 ps
       against 80 ps, and the branch means agree within 6 ps, so about
       90 ps of the spread lies inside the regions.
     - serious
     - Open. The spread inside regions goes first (D5, D6, D8), then the
       branches are balanced again.
     - the clock report and sign-off's clocks check on the next routed run
   * - D2. About half of the insertion is wire at the platform's
       51 ohm/um, against 19 ohm/um on M5 and 12 on M6 and M7. SLVT
       accounts for only about 58 ps of the 143 ps that the cells gave
       back (estimate from the SS to FF ratios).
     - moderate
     - Open. Judge the tree on routed extraction. An LVT run of the same
       scripts separates the two effects.
     - the clock report on the routed database
   * - D3. An enable flop clocked from behind its own gate would lock its
       region shut in func mode.
     - serious
     - Each enable flop is to sit on the ungated net that feeds its
       gate, and the scripts are to say so. Done in the second version,
       which puts it on its side's free tap and stops on any other clock.
     - a netlist trace of each enable flop's clock
   * - D4. Branches are matched at SS only. One made of padding cells
       (CHEST, about 103 ps behind its gate) and one made of wire (the
       east free arm) drift about 26 ps apart at FF, and a short path
       between them then needs about 96 ps of hold delay, which costs
       about 200 ps of setup at SS.
     - serious
     - Open. Every branch gets a similar mix of cells and wire, with
       relays part way down long arms, and the means are matched at both
       corners. Done in the second version, whose branch means still lie
       17.3 ps apart at SS and 21.6 ps at FF.
     - sign-off's hold at SS and FF, and the hold-buffer count
   * - D5. The SRAM clock pins arrive only 6 to 25 ps ahead of their
       region, so inputs near 6 ps need a hold buffer each (2,041 macro
       inputs).
     - moderate
     - Open. Macro clock pins hang one level above their leaf buffers,
       both clock pins of a register file on one net (review C4). The
       second version tried that and found macros 52 to 85 ps late, so it
       keeps a BUFx8 for each macro aimed 25 ps ahead (25.7 ps on average
       at SS, 17.6 ps at FF).
     - the named SRAM hold report
   * - D6. Local gates keep their ICGx1 size, whose delay spreads about
       72 ps over 5 to 24 fF, and a gate lifted by up to 80 um carries
       about 65 ps of wire in front of it.
     - moderate
     - Open. Local gates become ICGx4, every gated net is listed for the
       tree builder, and a gate is lifted only within about 30 um. Done
       in the second version.
     - the region skew of the clock report
   * - D7. Arms up to 90 um are driven straight from the centre buffer,
       and the arm buffers of longer arms sit beside it, so the clock pins
       of far gates see 75 to 110 ps of slew at 51 ohm/um (limit 60 ps
       at TT). This reverses review C8 for arms longer than about 50 um.
     - moderate
     - Open. Long arms get a relay at their middle. Done in the second
       version, on every arm.
     - sign-off's clock slew check
   * - D8. Removing a buffer that is the only load of another within
       10 um also removes padding chains and can leave a weak driver on
       a large load.
     - moderate
     - Open. Removal runs before padding and skips padding cells and
       gate outputs. Done in the second version.
     - the clock report after the last clock step
   * - D9. About 1,000 SLVT clock buffers and 189 gates raise clock-cell
       leakage about tenfold, and the idle ratio at SS from about 13.5%
       to 14.9% against 15% (estimate with assumed region activity).
     - moderate
     - SLVT only on the trunk, the five regional gates and the padding.
       Leaf buffers, local gates and the clk_fe and clk_ring trees stay
       LVT, as the plan's cell rule says. Done in the second version (64
       SLVT clock cells), at about 110 ps more insertion.
     - the idle-power script at a named corner
   * - D10. clk_fe skew rose from 42.9 to 61.8 ps when it was built in
       the same call as clk_dsp.
     - minor
     - clk_fe and clk_ring get their own LVT tree call.
     - sign-off's clocks check for clk_fe
   * - D11. 94.1% of clk_dsp flops behind the five gates meets the 85%
       requirement, but leaves 5.9% outside against the plan's 5% free.
     - minor
     - The gated-share script is to count flops behind no gate,
       enable flops included, on their own.
     - the clock report
   * - D12. A scan hop between branches at FF needs about 72 ps of hold
       delay.
     - minor
     - Free and enable flops head a chain on their own branch, and the
       flow keeps scan_en free for hold repair.
     - sign-off's shift-mode hold and the scan shift run
   * - D13. The soft-bit port registers lie along a strip of about
       190 um and must stay within 45.5 ps of their mean.
     - minor
     - Port registers are kept on leaf clusters near the branch mean.
       The second version trims them to within 42.1 ps of their mean.
     - sign-off's port skew check
   * - D14. The plan's clock budget (trunk 150, gate 40, subtree 130 ps),
       its enable-path figure, its cell rule and the matched taps no
       longer describe the design.
     - minor
     - Open. The clock section of the plan is to be rewritten from the
       measured budget once a tree meets the limits.
     - the next plan review

Review of the one-level gating and SLVT clock plan
--------------------------------------------------

The clock study of run record ``cts4`` found that the planned structure
with LVT clock cells does not reach 350 ps at the slow corner, because
the subtrees below the regional gates need 189 to 257 ps against the
130 ps budget. The changed plan makes the trunk, relays, branch stages,
taps, regional gates and the builder's buffers below them SLVT, keeps
local gating one level deep (FRONT's rotator gate leaves the pipe gate,
DEMAP's 31 local gates become at most eight, and gates of 400 registers
or more hang on the root buffer below their regional gate), matches the
branch padding at M5 wire RC with the latest branch unpadded, and splits
the budget as 130 ps of trunk, 30 ps of gate and 165 ps below the gate.
This change was reviewed from the requirements and the changed plan
alone, by worked cases with cell delays and leakage read from the kit's
Liberty (SS 0.63 V 100 C, TT, FF) and the kit's layer RC table. Stage
models of several cells are the review's own estimates, scaled to the
plan's figures, and no tree, netlist or run was read. The change is now
built into the clock stage and settled row by row in the specification
(Clock structure), but it has not been through a full run, so the rows
that rest on measured figures wait for the next one.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - E1. The 165 ps below the gate comes from TRACK, which has no local
       gate, while DEMAP, the latest branch, keeps LVT local gates. With
       a local gate on the root buffer DEMAP's latest leaf comes to 330
       to 346 ps, and with a gate one buffer level down 361 to 377 ps
       (estimates), before the root buffer's added load of 80 to 110 fF.
     - serious
     - Settled in the specification; to be confirmed on the next full
       run. The 165 ps below the gate is taken from the latest branch
       with its local gates, every clk_dsp local gate and every buffer
       below it is SLVT, and a local gate of 400 clock sinks or more
       hangs on the builder's root buffer below its regional gate
       (Clock structure, sections Local gating and Budgets). Every
       region's latest leaf must come within 350 ps.
     - the own clock report's latest leaf of each region at the slow
       corner, on the next full run
   * - E2. The flavour of the buffers below a local gate is SLVT in the
       clock section and LVT in the power section, and the buffers below
       the free taps have none. About 16 ps of DEMAP's leaf rests on that
       choice, and the word "taps" names both trunk cells and tap cells.
     - moderate
     - Settled in the specification. One table gives every class of
       clock cell with its cell, flavour and instance name (Clock
       structure, section Clock cells). Every clk_dsp clock cell is
       SLVT, including the buffers below the local gates and below the
       free taps, and the clk_fe and clk_ring trees are LVT. The
       second version has no cell between an arm and its regional gate,
       so "tap" now names only the two free taps.
     - the clock stage's log (gates made SLVT, clk_fe and clk_ring
       buffers kept LVT) and the SLVT share script
   * - E3. SLVT and LVT chains scale differently from SS to FF (cell
       delay ratio about 0.58 against 0.53 to 0.55), so branches matched
       at SS drift about 10 ps apart at FF. A direct path from a DEMAP
       flop behind a local gate to the packer on the east free tap then
       misses hold at FF by about 11 ps, and the SRAM advance for FRONT
       and FFT reading other regions' SRAMs shrinks to about 15 ps.
     - moderate
     - Settled in the specification; to be confirmed on the next full
       run. Every clk_dsp clock cell is SLVT, so no mix of SLVT and LVT
       stages drifts between branches. Branch means are matched at the
       slow corner, the region means must also agree within 20 ps at
       the fast corner, and the hold cells on the buses between regions
       are counted from the run's hold repair and listed in the run
       record (Clock structure, section Budgets).
     - the own clock report's region means at FF, sign-off's hold at
       FF, and the hold cells listed in the next full run's record
   * - E4. The skew table sums to exactly 80 ps (30 in a region, 20
       between regions, 30 of SRAM advance) with no margin, and the
       padding step (about 24.5 ps for the smallest SLVT stage) and the
       wire estimate (M5 RC against about 6 ohm/um for the wide M6 and M7
       trunk, 7 to 11 ps on an unpadded arm) add errors the table does
       not count.
     - moderate
     - Settled in the specification; to be confirmed on the next full
       run. The skew table holds 25 ps in a region, 15 ps between
       regions, 25 ps of SRAM advance from the region's mean leaf
       arrival at the slow corner and 15 ps of margin. Padding is
       estimated at M5 RC, the latest branch gets no stage, and the
       residual is at most half a BUFx16f SLVT stage of about 15 to
       19 ps (Clock structure, sections Padding and Budgets). The clock
       report re-measures the routed extraction, and the ECO stage takes
       stages off the latest branch down to the next branch's mean and
       adds stages to a branch that routes more than one stage early
       (run14: 335.7 ps and 66.2 ps at SS).
     - the own clock report on the routed extraction of the next full
       run
   * - E5. Merging DEMAP's gates ORs enables of different rates, such as
       a per-stream word loaded once a symbol and an LLR stage loaded
       every subcarrier, so a register then sees edges it did not see
       before and must keep its own load enable as a hold mux.
     - moderate
     - Settled in the specification; to be confirmed on the next full
       run. DEMAP gates are merged only where their enables are
       identical, never with hold muxes (Clock structure, section Local
       gating). No two of DEMAP's 31 enables are equal, so none were
       merged and DEMAP keeps 31 gates, against the plan's eight. No
       member of a merged gate can be enabled alone, so the bench needs
       no case for it.
     - the gating equivalence check against the frozen RTL, and the
       bench on the changed RTL
   * - E6. Only regional enables are forced open in reset. FRONT's gate
       taking the AND of the pipe and rotator enables, or a merged DEMAP
       gate, can stay closed or unknown in reset, so its synchronous
       reset registers get no edge.
     - moderate
     - Settled in the specification; to be confirmed on the next full
       run. A local gate whose registers have a synchronous reset is
       open while its region is held in reset. FRONT's pipe gate,
       twelve ``gate_ctrl`` gates and the packer's output gate carry the
       term, and no register behind any other local gate has a reset,
       so the rule is narrower than the finding's wording. FRONT's
       word gate now takes the region's clock and the AND of both
       enables instead of the pipe gate's output (Clock structure,
       section Local gating).
     - the four-state run after reset, and the bench's ``reset_dsp``
       and ``gates`` runs on the changed RTL
   * - E7. The leakage quoted for an SLVT BUFx16f (51.1 against 5.0 nW)
       is the kit's CKINVDCx10 figure. BUFx16f leaks 102.1 against
       10.1 nW at TT and 615.8 against 96.7 nW at SS 100 C, so about 470
       cells add about 43 uW at TT, not 21 uW, and the plan does not name
       the corner of the idle ratio.
     - minor
     - Settled in the specification. Idle power gives the BUFx16f
       figures at TT and SS 100 C and takes the ratio at the typical
       corner (TT, 0.7 V, 25 C), the corner of sign-off's power check.
       Against route7's 1.51 mW idle and 23.17 mW workload, 43 uW would
       move the ratio from 6.5% to about 6.7%. The built version also
       makes the local gates, the buffers below them and all padding
       SLVT, about 2,000 cells on run12's tree, which gives about
       117 uW at TT and about 7.0% (estimate).
     - the idle-power script on the next full run
   * - E8. The enable path's loss is now about 195 ps (up to 247 ps), not
       170, and the enable flop beside the CHEST gate at the centre band
       has no free tap near it, while the free taps sit at the west and
       east.
     - minor
     - Settled in the specification; to be confirmed on the next full
       run. The loss is given as about 195 ps in the budget and up to
       about 247 ps, with worked slacks of 551 ps and 499 ps after
       derate. Each enable flop is placed beside its gate and hangs on
       the free branch of its side of the die's centre line, so it
       counts in the free share and the skew limit (Clock structure,
       section Regional enables).
     - the named-path report of the regional enables on the next full
       run

Review of the symmetric soft-bit clamp
--------------------------------------

Release 1.1 clamps every LLR to -127..127 where release 1.0 gave
-128..127, as an ECO on release 1.0's routed database (specification,
Soft bits). The change was reviewed from the requirements and the changed
documents, patches and scripts alone, by worked cases: scripts and Icarus
runs of the clamp over every code and every shifted value, an evaluation
of each lane's D cone in release 1.0's final netlist from the cells'
Liberty functions over all 2**26 inputs, and OpenSTA on release 1.0's
final netlist with its slow SPEF and 5% OCV, with the 18 cells added in
the session. No sign-off ran for the review. Release 1.2 moves the
clamp into the RTL and drops the ECO, so the cases that name the edit,
its cells or its route apply to release 1.1 alone.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - S1. The edit over all 256 codes of a lane, bit 0 becoming
       ``d0 | (d7 & ~(d6 | d5 | d4) & ~(d3 | d2 | d1))``.
     - none
     - Only 0x80 changes, to 0x81, and every result equals
       ``max(code, -127)``.
     - the equivalence check against the resynthesised patched RTL
   * - S2. The RTL patch's ``llr_of`` against the model patch, shifted
       values -130 to -125 and 125 to 129, then all 2**22 values.
     - none
     - Identical, and equal to release 1.0's function followed by the edit.
     - the bench on the patched copy
   * - S3. Does each D net of ``llr_data`` carry the true bit, and is the
       cone behind it release 1.0's ``llr_of``?
     - none
     - SDFH stores the inverse of D and drives QN, and D keeps true
       polarity. Each lane's cone equals release 1.0's ``llr_of`` over all
       2**26 inputs, and with the edit release 1.1's.
     - equivalence on the ECO's database
   * - S4. A -128 that was exact rather than clamped.
     - none
     - The RTL test ``< -127``, the model's ``max`` and the edit all take
       it. 24 of the 29,288 LLRs at -128 in release 1.0's cases were
       exact.
     - release 1.1's case count in every build of its patched copy, and
       from release 1.2 CI's comparison of the model's cases with the
       committed ones
   * - S5. Any other reader of ``llr_data`` or the soft bits.
     - none
     - Only ``out_packer`` reads them, and it copies bytes without testing
       them. No counter or ring register reads an LLR.
     - the bench's word comparison
   * - S6. Scan. Only bit 0's D pin moves, so shift is unchanged, but in
       capture a lane that holds 0x80 now loads 0x81.
     - minor
     - Test patterns must be generated from release 1.1's netlist
       (integration notes, Scan).
     - the scan shift script on the ECO's netlist
   * - S7. Reset and unknowns after reset.
     - none
     - ``llr_data`` has no reset in either release (``$_SDFF_`` in the
       names is the upper clamp, which synthesis took as a synchronous
       set), so nothing changes.
     - the four-state run of the patched RTL
   * - S8. Setup on lane 4, whose paths are the nearest to critical. The
       release had 81.0 ps at bit 0 and 79.6 ps at bit 1. The script
       chooses SLVT for a lane with less than 10 ps before routing, when
       the new nets carry no wire, and read 35.9 ps there. With 2 fF on
       each new net it is 13.3 ps, with 5 fF -18.3 ps.
     - moderate
     - Fixed. The first routed ECO (run15) read -1.2 ps at lane 4's bit
       0 in the own session (5% OCV, slow SPEF). Release 1.1's final ECO
       stage, in a session of its own on the routed and extracted
       database, gives a lane with less than 10 ps at bit 0 the SLVT
       twins of its three cells, keeping every wire, and stops when setup
       or hold is still missed; on run15 lane 4 then read +13.8 ps. The
       sign-off slack is in the run record (``eco1``). The edit still
       picks the flavour before routing, without wire.
     - sign-off's setup check on the ECO's database
   * - S9. Hold on the changed endpoints.
     - none
     - The edit only adds delay. The routed report gives 36.6 to 99.5 ps
       at FF on the six new endpoints.
     - sign-off's hold check
   * - S10. ``flow/aisle_demod/views.tcl`` changed after release 1.0 (the
       fast timing model), so ``make views`` at release 1.1 no longer
       gives release 1.0's delivered views. The database is not affected.
     - minor
     - Kept, because release 1.0's fast model is optimistic for hold. The
       README lists it as the second change of release 1.1, and release
       1.0's views are built from its own commit.
     - the view check on both databases
   * - S11. What the integrator sees, and where release 1.1 is described.
     - minor
     - The README has a section for release 1.1 with both changes, and the
       integration notes say what changed at ``sb_data``.
     - the README
   * - S12. An AO31 input left open gives an unknown bit 0 exactly for
       0x80, and the bench compares with ``!=``, which an unknown passes
       in a four-state simulator.
     - none
     - No change. The bench and gatesim run two-state in Verilator, where
       an open input reads a value, and the equivalence check and the
       netlist check for undriven nets catch an open pin.
     - equivalence and structure on the ECO's database
   * - S13. If the RTL and model patches share one mistake, such as a
       clamp at -126, the bench, equivalence and the range check all
       pass.
     - moderate
     - Fixed. Release 1.1's copy build counted the clamped LLRs and
       stopped when the regenerated cases differed from release 1.0's in
       more than -128 becoming -127. Those cases are the committed ones
       from release 1.2, and CI fails when the model writes anything else.
     - every build of release 1.1's patched copy, and CI from release 1.2
   * - S14. Do the cases reach every input of each lane's new cells?
     - none
     - Every lane sees 0x80 between 4,492 and 5,421 times, and every code
       that tells one NOR input from the others appears in every lane,
       the rarest once (lane 3 at 0xA0, lane 5 at 0x88).
     - the bench on the patched copy and gatesim on the ECO's netlist
   * - S15. Resynthesis names bit 0 of each lane ``$_SDFF_PP1_``, while
       the ECO's netlist keeps ``$_SDFF_PN1_``.
     - none
     - Renamed registers are paired by the equivalence check.
     - equivalence on the ECO's database

Review of release 1.2's scan order and hold repair
--------------------------------------------------

Release 1.2 orders each scan chain along its own clock tree after the
tree is built, repairs hold to 12 ps at the clock and global-route stages,
and runs the ECO's repair and route in sessions of their own. The change
was reviewed in the same way as the plan, from the requirements and a
written description of the change, without the flow scripts. Positions
and arrivals in the cases are assumed where the review had no layout.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - R12-1. Two sibling subtrees whose means lie within 4 ps can be
       taken in an order where the hop from the first subtree's earliest
       leaf to the second's latest captures 8 ps after it launches and
       parts near their fork, leaving about 2 ps against the 12 ps margin.
     - minor
     - No change. It costs about one hold cell at each fork above the
       leaf level, well inside the 6,000 target.
     - ``scripts/hold_cells.tcl`` on the final database
   * - R12-2. Chain ends at the median arrival force a climb from the
       first flop to the latest leaf and from the earliest leaf to the
       last flop, about 40 and 15 ps in CHEST.
     - none
     - Every order that starts and ends near the median pays it, about
       100 cells over 16 chains.
     - ``scripts/hold_cells.tcl``
   * - R12-3. SDFH has only QN, so a long new hop loads the launching
       flop's functional net: a 50 um hop adds about 8.7 fF and 47 ps at
       SS on every functional path from that flop.
     - moderate
     - Covered. The reorder runs ahead of the clock stage's design repair
       (slew, capacitance) and setup repair, which see the new hops.
     - setup at sign-off
   * - R12-4. Ends picked by arrival alone can lie far from their port
       buffers, which stay where the placement stage put them for the old
       ends: a DEMAP end 200 um from its buffer adds about 50 fF.
     - moderate
     - Fixed before run20's clock stage. Each end is the flop nearest its
       port buffer among those within 3 ps of the chain's median arrival.
     - ``wire_length_um`` goal
   * - R12-5. The CI floorplan check reads the placed chains, so a flop
       that the reorder drops or visits twice would first show in the scan
       shift run, and the rule that no chain ends on a synchronizer's
       first stage now applies to a different flop.
     - moderate
     - Fixed. The reorder stops when a chain's distinct flops differ from
       its flops before the reorder. The end rule is kept by the reorder
       and judged on the final database by sign-off's crossings check.
     - ``scripts/scan_shift.sh`` and crossings at sign-off
   * - R12-6. The ECO's route session routes nets stripped by the repair
       session, and a detour on a stripped functional net can cost setup
       that the repair never saw.
     - minor
     - No change. The repair session closes the incremental global route
       before it saves, so new nets have guides, and the finish stage
       extracts the routed ECO and swaps threshold twins where setup is
       short.
     - setup at sign-off
   * - R12-7. A chain end picked at FF may sit further from the port
       registers' mean at SS (32 ps at FF is about 45 ps at SS).
     - none
     - The port-register trim after the reorder, and again in the ECO,
       brings every end within the limit.
     - port skew at sign-off
   * - R12-8. A threshold twin that keeps its wires must have the same
       pins and obstructions.
     - none
     - The R, L and SL views of all 212 masters have equal size, pins and
       obstructions, and differ only in the implant layers.
     - routing and drc at sign-off
   * - R12-9. Inversion parity, test patterns and cell names.
     - none
     - Chain lengths do not change, so each chain keeps its parity. Every
       flop's place in its chain changes, so patterns must come from 1.2's
       netlist (integration notes). The stage prefixes of hold cells cannot
       collide.
     - ``scripts/scan_shift.sh``
   * - R12-10. The clk_fe chain crosses FIFO word gates between words, and
       the ECO returns the buffers below those gates to LVT.
     - none
     - The walk takes each word's subtree whole, and the LVT return comes
       ahead of the ECO's hold repair.
     - hold at sign-off

Review of release 1.3's speed plan
----------------------------------

Release 1.3 moves clk_dsp to 833 ps with a new ABC script, an SRAM clock
arrival set per macro from its slacks, and the soft-bit output registers
clocked after the mean (run record ``speed1``). The plan was reviewed
from the requirements, the plan and the flow changes, with the trial
reports; nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - R13-1. The macro rule only pads, and the hang step still aims at
       the region mean less 50 ps, so no macro later than its target moves
       earlier: in trial C the FFT banks stood 7 to 8 ps ahead of FFT
       with -25.7 and -20.5 ps of input hold before repair, and release
       1.2's macros stood 11 to 73 ps ahead, not 25.
     - serious
     - Fixed before run23. A macro more than 8 ps later than its target
       moves its own BUFx8 to an earlier net of its region's tree within
       40 um, and is padded only after that; tried on trial A's clock
       database, where 6 of 13 pins moved 14 to 30 ps earlier.
     - ``reports/4_cts.macros.rpt`` and hold cells by class on run23
   * - R13-2. The skew clamp wins over the 30 ps setup guard: trial C's
       ``u_var_table1`` (read setup 45.0 ps) was padded two stages later.
     - serious
     - Fixed before run23. The setup guards are applied after the
       window clamp.
     - SRAM read class in the period study on run23
   * - R13-3. The soft-bit gap was read from late- and early-derated
       arrivals; undone, the packer registers sit about 13 ps before the
       mean, so 15 ps after the mean gives about 18 ps, not 50.
     - serious
     - No further change. The new netlist's sb_ready path is shorter: on
       trial C's clock stage it had +8.1 ps (trial B without the pad
       +7.6 ps). The plan's text is corrected.
     - ``sb_ready`` at sign-off on run23
   * - R13-4. A hold buffer on the shared ``sb_ready`` select net adds
       about 38 ps to every ``sb_data`` path, and padding the other port
       registers raises the hold need of ``sb_valid``, ``read_pointer``
       and ``symbol_sent``.
     - serious if traced
     - Not traced before run23. The sb_ready paths are judged by
       sign-off on run23; a trace is listed as open if they fail.
     - setup and hold at sign-off
   * - R13-5. Sign-off's port skew bar is 5% of the period (41.65 ps at
       833 ps) around the mean of every clk_dsp register, while the flow
       measures the port registers around their own mean.
     - serious
     - No change to the flow. Trial C's port registers sit within about
       25 ps of the all-register mean at SS; sign-off judges run23.
     - ``port_skew`` at sign-off
   * - R13-6. Macro pins up to 50 ps ahead of their region can widen the
       skew beyond the expected 70 ps, up to about 79 ps.
     - minor
     - The expectation in the plan is widened to 80 ps.
     - own clock report on run23
   * - R13-7. The two clock pins of an FFT bank get the same slacks,
       slacks are the worst over both corners, and they are read before
       branch padding.
     - minor
     - The report header says so. Branch padding moves a macro with its
       region, so the offset from the region's mean is kept.
     - ``reports/4_cts.macros.rpt``
   * - R13-8. The ABC change keeps function, but the claim that ``-D``
       did not bind rests on three identical netlists, not on the delay
       unit; ``&nf`` still recovers area up to its own critical depth.
     - minor
     - The synthesis comment is reworded to what was measured.
     - RTL against netlist at sign-off
   * - R13-9. The packer pad moves the soft-bit arcs (``sb_data``,
       ``sb_tag``, ``sb_last`` but not ``sb_valid``), and the count of chain
       ends was wrong (28 ends, one of them in the packer group).
     - minor
     - The integration notes give 1.3's arcs against 1.2's views.
     - own view check and ``scripts/lib_compare.py``
   * - R13-10. The packer step divides by a fixed 16 ps step and runs
       after the scan reorder, so a hop into the packer group loses the
       pad in shift hold.
     - minor
     - No change. The clock stage's hold repair sees the pad.
     - hold in shift at sign-off
   * - R13-11. The 25.5 mW standard-cell figure and the setup expectation
       had no derivation, and a comment in the sign-off configuration still
       gave the scan port budget as a third of a period.
     - minor
     - The plan derives the power figure from 23.40 mW and the clock
       ratio, and the comment is corrected.
     - own idle-power figures on run23

Review of release 1.2.1's acquisition change
--------------------------------------------

Release 1.2.1 ends acquisition with a timing pass and a phase pass, so
that a found stream gets its symbol timing from the slope of the
reference phases and takes its first phase error into ``theta`` alone
(specification, Acquisition, Timing pass and Loop filter). The change
was reviewed from the requirements and the changed rules, with the
reviewer's own model of them. The rows below led to the alias checks,
the held word and the host's order rule that the release has.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - R121-1. The eight-bin slope gives the timing modulo 32 samples.
       Cuts 16 to 56 samples off lock about 31 samples off with
       ``sync`` = 1 and 140 to 190 of 336 bits wrong, and a symbol whose
       prefix starts at burst word 100 ends 65 samples off after three
       host moves.
     - serious
     - The phase pass and every check pass before sync test the reference
       spread, and a second spread of a sixteenth of a turn or more finds
       no timing. That still left about 1% of far cuts on an alias, which
       the side step of rows R121-9 to R121-16 resolves.
     - the ``acquire``, ``timing`` and ``search`` cases of the ``scan``,
       ``sync`` and ``busy`` runs
   * - R121-2. A found decision clears ``tlim``, so a host reading every
       second burst can miss every no-timing result at a cut 16 samples
       off (7 found and 7 no-timing results in 14 bursts).
     - serious
     - A word in mode 1 with ``tlim`` set is not found again until the
       host writes it.
     - ``tests/unit/acq_track`` directed cases; ``timing`` and ``search`` cases
   * - R121-3. When the channelizer's move lands one burst after the host's
       write, the pass on the unmoved burst clamps again and the host
       moves twice, or a phase pass and a moved burst give a false sync.
     - serious
     - The host writes the word only once the move has taken effect, or
       writes mode 0 first (specification, Loop filter).
     - the ``timing`` and ``search`` cases follow the rule
   * - R121-4. A host written for release 1.2 writes bits 46:44 as 0, so
       a clamp during the timing pass skips the phase pass and the false
       frequency lock returns (3 of 40 streams cut 8 to 12 samples off).
     - moderate
     - The host writes ``acq`` back as it read it (specification, Loop
       filter; interface, Register map). ``ID`` is not changed: it has
       not changed between releases, and the loop-state rules are the
       specification's.
     - none
   * - R121-5. At 5 dB a right cut finds no timing in 10 of 100 timing
       passes, and the host then moves it away.
     - moderate
     - No change to the timing pass. The checks' false rates from 15 to
       30 dB are in the specification, and 64-QAM is not demodulated
       usefully below about 15 dB.
     - model study in the specification
   * - R121-6. A host that writes ``acq`` = 2 on a synchronized stream
       gets every later symbol one training index behind.
     - moderate
     - A timing pass of a synchronized stream advances ``cnt``.
     - ``tests/unit/acq_track`` directed cases
   * - R121-7. ``acq`` = 3 had no meaning.
     - minor
     - 3 is the check pass.
     - ``tests/unit/acq_track`` directed cases
   * - R121-8. ``CNT_TLIM`` now counts no-timing results too, and once a
       pass while a clamped timing pass repeats.
     - minor
     - The interface's register map says so.
     - counter reads of the ``timing`` and ``search`` cases

Review of the side step
-----------------------

The timing pass reads the timing modulo 32 samples, and the spread checks
of release 1.2.1's first rules left about 1% of far cuts synchronized on
an alias, with nothing in the word to tell the host. Each tracking pass
now also forms ``step``, the phase step between the two sides of the
band in a least-squares fit of a line and a step to the eight reference
phases. An alias 32 samples off turns it by a quarter turn, because the
sides are 66 bins apart (specification, Timing pass and Loop filter).
The rules were reviewed from the requirements and the changed plan with
the reviewer's own signal model and walk, and then measured with the
project's model (``model/timing_study.py``). The rows below are that
review's findings and one from the measurement (R121-16).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - R121-9. An echo of 0.15 three samples late, inside the prefix,
       holds ``step`` near -9,500 on every pass with a bound of 8192, so
       each timing pass of a right cut reads a late alias and the host
       walks it round the symbol (0 of 42 demodulated in the reviewer's
       walk, 42 of 42 with the rules before the step).
     - serious
     - The bound is 12288, three quarters of the way to an alias. With
       one echo of 0.1 to 0.2 at 20 and 30 dB the final rules demodulate
       about as many right cuts as the rules before the step (49 and 58
       against 49 and 59 of 60 at 0.1), and most losses come from the
       spread bound of the checks. The leakage test of the rows R122-1 to
       R122-9 lifts that limit.
     - echo part of ``model/timing_study.py``
   * - R121-10. A synchronized stream walked off an alias keeps estimates
       and variances made 31 samples off, which carry wrong-sign LLRs for
       50 to 120 symbols.
     - moderate
     - Two side steps in a row in tracking clear ``sync``, ``cnt``,
       ``hist``, ``est_valid`` and ``var_valid`` with ``acq`` = 2, so the
       stream synchronizes afresh after its timing pass.
     - ``tests/unit/acq_track`` directed tracking sequence
   * - R121-11. While a synchronized stream clamps in timing passes, a
       burst at the old cut advances ``cnt`` before the host writes back
       the word it read, and ``cnt`` stays one behind.
     - moderate
     - A stream that the side step sends back has ``sync`` = 0, so its
       timing passes leave ``cnt`` alone. For clamps in tracking the
       host's order rule stands (specification, Loop filter).
     - none beyond R121-3's
   * - R121-12. ``ysum`` does not fit in 23 bits (six differences of
       -32768 give -4,325,376).
     - minor
     - The specification gives 24 bits, or 20 bits modulo 2**20, which
       gives the same ``step``. The RTL sums modulo 2**20.
     - ``tests/unit/acq_track`` bounds with their rounding residues
   * - R121-13. The late branch always clamps, and ``t - bw'`` reaches
       14,335.
     - minor
     - The timing sum is 17 bits. The moves are in the study's figures.
     - ``tests/unit/acq_track`` late steps from the ends of ``t``
   * - R121-14. ``D`` and ``Y`` already name the training-bit sum and a
       bin.
     - minor
     - The specification calls them ``step`` and ``ysum``.
     - none
   * - R121-15. A host-written word with ``acq`` = 0 and ``strike`` = 1
       reads ``strike`` = 0 after a pass without a side step, so words
       are not exactly unchanged.
     - minor
     - The cases were regenerated. Only ``search`` changed among the
       existing cases.
     - the cases of every run
   * - R121-16. A body 10 to 14 samples before burst word 7 puts as many
       samples of the next symbol in the window, and their side step made
       the timing pass find no timing, so 17 of 150 such streams walked
       round the symbol in 17 to 22 moves.
     - serious
     - An early side step finds no timing only where ``t - bw`` is -1536
       or more. Otherwise the pass clamps earlier as for a right reading.
       None of the 750 streams within 14 samples of word 7 then needed
       more than two moves.
     - end-state table of ``model/timing_study.py``; ``tests/unit/acq_track``
       early steps at the clamp


Review of the leakage test
--------------------------

The spread and step tests of release 1.2.1 also respond to a channel echo
inside the prefix, so right cuts through such a channel were turned away
and a tracked stream whose channel gained one was dropped. Every tracking
pass now measures the power in 35 empty bins near the reference carriers
against the power of the carriers, and a side step or a high pass counts
only where that shows leakage (specification, Leakage, Timing pass and
Loop filter). The rules were reviewed from the requirements and the
changed specification with the reviewer's own signal model, whose
reference signs and training word were guesses, and then measured with
the project's model. R122-9 comes from building the ``echo`` case.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - R122-1. A weak stream (reference carriers at 74 LSB, ``eref``
       about 40) rounds every empty bin's power to 0, shows no leakage 32
       samples off, and synchronizes on the alias for good.
     - serious
     - None in the RTL. Such a stream lies 200 times below what the reset
       ``ACQ_THRESH`` finds. In the project's model windows 32 samples off
       still leak in 80% of passes or more down to an ``eref`` of about
       140, and right cuts never do. The specification states that level
       and that ``eref`` = 0 shows leakage.
     - none (model probe only)
   * - R122-2. With some reference sign patterns a late alias whose
       training bit does not change leaks on no pass, so its timing pass
       misses the 32-sample move half the time.
     - moderate
     - With the block's ``REF_SIGN`` and ``TRAIN`` the project's model at
       noise 15 reads ``16*enull/eref`` of at least 0.82 at a late alias
       without a change of the bit and 1.72 with one, and 1.51 at an early
       alias, so every such pass leaks. Windows 20 to 28 samples before
       the body without a change leak on 3% to 22% of passes, which
       R122-3's rule covers.
     - end-state table of ``model/timing_study.py``
   * - R122-3. A window 15 to 26 samples before the body leaks too little
       for its late step to count, its slope reads 6 to 15 samples early,
       and the walk can cycle between clamps (61 host moves in the
       reviewer's walk). In the project's model the walks of bodies 18 to
       110 samples after word 7 took up to 32 moves, against 19 before.
     - moderate
     - A late step also counts without leakage where ``t - bw`` lies below
       -1536, which no right cut with an echo reaches. Bodies 18 to 110
       samples after word 7 then take 3 to 9 moves in the median and 17
       at most, as before the leakage test.
     - end-state table and word-100 sets of ``model/timing_study.py``;
       ``tests/unit/acq_track`` late steps without leakage
   * - R122-4. A cut 10 to 16 samples off that acquisition gives the
       neighbouring quarter bin runs its first passes with ``f`` 36 to 48
       units off. With an echo of 0.3 the leakage of that offset makes
       about 4% of such streams at 20 dB walk round the symbol in the
       reviewer's model.
     - moderate
     - None. Such a stream is found after its walk, and the project's
       end-state table (no echo) shows none. Listed as open, not measured
       with the project's model.
     - none
   * - R122-5. An echo 12 or 13 samples late with the window 1 or 2
       samples early puts the echo's tail in the window.
     - none
     - It reads at most 0.28 at 20 dB against the bound of 0.75.
     - echo part of ``model/timing_study.py``
   * - R122-6. Strong streams from 60 samples before to 107 after burst
       word 7, with and without an echo.
     - none
     - All ended at their timing in the reviewer's walk (3,600 streams).
     - end-state table
   * - R122-7. ``eref`` and ``enull`` widths.
     - minor
     - The specification gives 25 and 27 bits, as the RTL has.
     - ``tests/unit/acq_track`` bound cases
   * - R122-8. At low SNR the noise adds to the leakage of an alias.
     - none
     - It only helps to turn the alias away.
     - none
   * - R122-9. Right cuts with an echo of 0.3 at 9 to 11 samples can keep
       11% to 22% of their LLRs at 0 after sync (one draw in the model),
       none of them of the wrong sign, while the timing is right.
     - moderate
     - None in this release. CHEST's three-tap average across neighbours
       does not follow the channel's ripple, and the variances grow. The
       ``echo`` case uses 0.25 at 10 samples for that draw, and the README
       lists the limit.
     - none

Review of the SRAM clock advance
--------------------------------

Run29's clock stage set every SRAM clock pin 25 ps before its region's
mean leaf arrival. The FFT banks' writers stood 21 to 23 ps before that
mean, so the banks were clocked after the registers that write them and
hold repair put 256 cells on their inputs. Since run30 each pin is set
30 ps before the earlier of its region's mean and its writers' mean, at
most 10 ps before the region's mean, and a pin that comes out late moves
up its region's tree first (specification, Clock structure, Padding).
The change was reviewed from the requirements and the changed sections
with worked cases while run30 was being built, and the resolutions
quote run30's measurements.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - case
     - severity
     - fix or reason for none
     - covered by
   * - R123-1. With run14's figures an FFT bank 40 ps before FFT's mean,
       CHEST's latest leaves 37.3 ps after CHEST's mean and 7.7 ps
       between the region means sum to 85 ps of clk_dsp skew, 94 ps with
       half a padding stage, over the 80 ps limit. The plan's budget
       lines now add up to 95 ps.
     - serious
     - None in run30's clock stage, whose routed extraction reads
       66.4 ps at SS and 53.2 ps at FF. A pass after the branch
       padding that adds stages to any SRAM pin earlier than the
       block's latest leaf less 70 ps, at both corners, is open for the
       next change of the clock stage.
     - own clock report
   * - R123-2. A move up the tree can put a BUFx8 and a long wire on a
       regional gate's output. With about 12 fF more on an ICGx2 the
       whole region would come about 30 ps later, and a DEMAP move
       could take the insertion delay over 350 ps.
     - serious
     - Not met in run30. Three pins moved, each to the net above its
       own inside its region's register tree (``u_loop_state`` to
       ``clknet_0_clk_track``, ``u_est_bank0`` and ``u_est_bank1`` to
       ``clknet_1_1_0_clk_chest_regs``), and none onto a gate's output.
       A guard that never returns a clock gate's output net is open for
       the next change of the clock stage.
     - the clock stage's log; own clock report (insertion)
   * - R123-3. The advance is set at the slow corner. A pin built mostly
       of BUFx2 stages keeps it at the fast corner, while CHEST's tail
       does not shrink there either (run14: 37.3 ps slow, 36.6 ps fast).
     - moderate
     - None. Run30's routed extraction reads the SRAM advance of the
       regions at 27.3 to 35.0 ps at SS and 15.1 to 28.5 ps at FF, and
       53.2 ps of skew at FF.
     - own clock report at FF
   * - R123-4. Writers on another branch count by their offset from
       their own branch's mean, which branch padding matches to 15 ps
       only, and a plain mean over every startpoint hides a few early
       writers among many late ones.
     - moderate
     - None. The hold cells that repair places on each SRAM's inputs are
       counted by macro and pin in every run (run30: 333 in all,
       against 801 in run29).
     - own hold-cell report, class (b)
   * - R123-5. Raising the base advance from 25 to 30 ps saves a cell
       only where a slack lies within a few picoseconds of a cell
       boundary, and spends 5 ps of skew on all 11 pins.
     - moderate
     - Kept at 30 ps, the top of the plan's 20 to 30 ps. On run29's tree
       the stage without the 10 ps limit placed 2,368 hold cells and
       run30's 2,395, against 2,805. The two targets were not compared
       on one placement.
     - none
   * - R123-6. The range of 30 to 40 ps leaves out the rounding to whole
       stages, a moved pin can stand more than 40 um from its net, and
       the SRAM timing section's hold sums still counted from the
       region's mean.
     - minor
     - The specification now gives the residual of half a stage, the
       longer wire of a moved pin and the hold sum against the writers.
     - none
   * - R123-7. The SRAM pins are not measured again after their padding
       stages, and a pin still late after two moves gets no message.
     - minor
     - None in the stage. The log gives each pin's advance before its
       stages, and the own clock report measures every region's SRAM
       advance on the routed extraction.
     - own clock report
   * - R123-8. The writers' search could count clk_fe or clk_ring
       registers, or a tied macro input.
     - none
     - A clk_fe or clk_ring register walks up to its clock port, which
       has no clk_dsp branch mean, so it is skipped, and a tied input
       starts at the macro itself, which has no ``CLK`` pin.
     - none
   * - R123-9. A first choice of net below a local gate would clock an
       SRAM only when that gate is open.
     - none
     - The candidates come from the clock buffers below the SRAM's
       former net, and that walk stops at every clock gate.
     - none
