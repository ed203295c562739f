First placement
===============

The first full-size netlist was taken through synthesis, floorplan and
placement with the flow as committed in 9f443c4 and the RTL of the
working tree at that time, in which ``front_end`` and ``demapper`` were
still being written (the run is therefore not reproducible from a commit;
the next placement is). Slow corner, estimated parasitics, ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (FFT_BUTTERFLIES 2)
     - 98,656, of which 17,274 flops
   * - standard-cell area after scan swap
     - 15,207 um2 (plan: about 7,000)
   * - core, die
     - 268.27 x 223.56 um, 272.59 x 227.88 um
   * - placed area, utilization
     - 35,325 um2, 59%
   * - setup WNS, TNS
     - -1,358.9 ps, -307,260 ps (2,599 endpoints)
   * - hold WNS (fast corner, ideal clocks)
     - -13.8 ps
   * - run time (8 threads)
     - 40 min, most of it in routability-driven global placement

Worst setup slack by unit, from ``report_checks -format end``:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst (ps)
     - cause
   * - ``u_demap``
     - 1,315
     - -1,359
     - weight multiply and spread in one stage (unit still in progress)
   * - ``u_fft``
     - 369
     - -549
     - 17 x 17 product in one stage of ``fft_cmul``
   * - ``u_track``
     - 204
     - -502
     - half-plane pick and 21-bit negate in one stage
   * - ``u_chest``
     - 255
     - -261
     - variable shift by ``EST_SHIFT`` in the add stage
   * - ``u_front``
     - 69
     - -256
     - rotator index into the sine table in one stage
   * - ``u_gate_ctrl``, ``u_packer`` and unnamed reset flops
     - 387
     - -115
     - the synchronized clk_dsp reset fans out to about 14,000 flops

The picture (``layout.png``, flops coloured by unit: FRONT blue, FFT red,
TRACK green, CHEST orange, DEMAP purple, packer magenta, other cells grey)
shows the units where the floorplan puts them: FFT in the south-west,
FRONT along the west pins, TRACK in the north-west, CHEST in the centre
band and both estimate channels, DEMAP in the column before the variance
tables and the packer along the east edge.

Global route of this placement (``flow/aisle_demod/groute.tcl``, a quarter
of every layer held back) ended with no overflow after 30 extra
iterations, in 35 minutes on 4 threads. Usage was M2 42%, M3 56%, M4 27%,
M5 35%, M6 16% and M7 13%, with 1.48 m of wire. The few gcells that
overflowed before the extra iterations lay at the north pin span (x 65
um, y 206 to 209 um), not in the centre band, whose two 256-bit buses
routed without overflow at this stage.

Fixes that followed: every FFT product split into partial-product,
add and saturate stages, CHEST's shift and TRACK's load, CORDIC and sums
split, the fixed FFT output lanes (which also cut CHEST's staging), and a
registered copy of the clk_dsp reset for each unit. The synthesized size
is about twice the plan's 50,000 cells; the FFT's nine multipliers of 17 x
17 bits, the demapper's twelve multiplier-equivalents at one subcarrier a
cycle and CHEST's 4,096 flops of staging and average buffer account for
most of it. The design is neither padded nor cut for the estimate.
