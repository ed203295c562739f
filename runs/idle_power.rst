Idle power at first placement
=============================

``scripts/idle_power.sh`` measures the idle-power target of the
specification (Power, Idle power) on the netlist of one flow stage. The
workload run of the testbench is simulated on that netlist in Verilator,
with the kit cells modelled from their Liberty (Yosys ``read_liberty`` of
the LVT, RVT and SLVT views), the clock gates as a latch and an AND, and
the SRAMs from ``sim/``. A first plain run gives the ``FIGURE`` window
times. Two more runs then write one VCD each, for the workload window
and for the idle window, and OpenROAD reads the stage's database at the
typical corner with the func constraints and placement parasitics, reads
each VCD and reports power. Standard-cell power is the total less the
SRAM macros, and the script passes only when idle over full load is at
most 0.15 and the netlist passes the bench. ``IDLE_POWER_BUILD`` moves
its build folder (``build/power`` by default).

All figures below are estimates: typical corner only (the SRAM views
exist only there), placement parasitics, and no clock tree yet.

Tracing the testbench
---------------------

The first attempt gave no figure, because the VCDs held no pin of the
block. With ``--trace``, Verilator 5.046 stopped while compiling the
testbench:

::

    %Error: Internal Error: tb/aisle_demod_tb.sv:3:8: ../V3Localize.cpp:210: AstVarRef not under function
    -node: VARREF ... __Vm_traceActivity [LV] => VARSCOPE ... TOP->__Vm_traceActivity

The reference that it trips on is the trace-activity flag that Verilator
writes after each suspension of a timed process. We cut the testbench
down in copies under ``build/`` and compiled each with tracing, on the
RTL (7 s to the error) and on the placed netlist (3 min). Two processes
trip it, and both were rewritten without a change of behaviour.

The ``clk_fe`` generator first wrote ``clk_fe`` after its 0.611 ns
offset. A testbench with only the block and this process fails, and it
passes with the block's ``clk_fe`` input tied off or with any write of
the pin ahead of the delay. The ``clk_ring`` generator has the same shape
and passes. The generator now writes ``clk_fe`` to 0 before the delay.
The variable is already 0 from its declaration, so no edge is added.

With that fixed the RTL traces, but the placed netlist stops on the
``fork`` that started ``gate_pattern_loop`` in the gates run, and a
``begin``/``end`` around the call does not help. The loop now runs in
its own ``initial`` process, which waits for ``patterns_running``. The
loop first waits for a new symbol or burst, so it acts at the same
edges as before. The other forks of the testbench compile on both.

The twelve runs still pass (bench, 17 of 17 items). Built without
tracing, the old and new testbench print the same lines in every run and
finish at the same time.

Run on ``3_place`` of place3
----------------------------

The database is the third placement (place3, commit 8183bc6, whose RTL
is the present one), read through its byte-identical copy
``3_place.run3``. The netlist passes the workload run with the RTL's
figures:

::

    FIGURE symbol_cycles 804
    FIGURE workload_start_ns 7426
    FIGURE workload_end_ns 27169
    FIGURE idle_start_ns 32076
    FIGURE idle_end_ns 34076
    BENCH PASS

From the OpenROAD log and the script's summary:

::

    Annotated 359696 pin activities.
    POWER_ANNOTATION workload vcd=359696 pins=359696 share=1.000 unannotated=0 unannotated_dotted=0
    POWER_ANNOTATION idle vcd=359696 pins=359696 share=1.000 unannotated=0 unannotated_dotted=0
    IDLE_POWER ratio=0.027 idle_mw=0.364 full_mw=13.438 limit=0.15 PASS

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - this run
   * - traced build
     - internal error, or no pin of the block with the testbench untraced
     - builds on the RTL and on the netlist
   * - workload run on the netlist
     - 41 failures (netlist older than the demapper RTL)
     - BENCH PASS, ``symbol_cycles`` 804
   * - pins annotated from the VCD
     - none
     - 359,696 of 359,696 in each window
   * - standard-cell power, full load
     - not measured
     - 13.438 mW
   * - standard-cell power, idle
     - not measured
     - 0.364 mW
   * - idle over full load (limit 0.15)
     - not measured
     - 0.027

The split by kind, in mW, from ``report_power``:

.. list-table::
   :header-rows: 1

   * - group
     - full load
     - idle
   * - sequential
     - 5.530
     - 0.243
   * - combinational
     - 7.364
     - 0.103
   * - clock gates
     - 0.544
     - 0.019
   * - standard-cell leakage (in the rows above)
     - 0.123
     - 0.158
   * - SRAM macros (not counted)
     - 12.379
     - 1.418

The split by region, in mW. Cells without a hierarchical name are given
the region of the logic that they feed. The rest holds the packer, gate
control, ring node, reset synchronizers and the five regional gates.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - full load
     - idle
     - idle leakage
   * - ``u_front``
     - 14,240
     - 4.318
     - 0.128
     - 0.026
   * - ``u_fft``
     - 21,527
     - 5.748
     - 0.036
     - 0.036
   * - ``u_track``
     - 12,634
     - 1.054
     - 0.020
     - 0.020
   * - ``u_chest``
     - 21,350
     - 0.955
     - 0.034
     - 0.034
   * - ``u_demap``
     - 20,462
     - 0.751
     - 0.034
     - 0.034
   * - rest
     - 15,165
     - 0.611
     - 0.113
     - 0.008

What runs in idle
-----------------

Idle power is leakage and the flops that stay clocked. With the five
gates closed, the gated regions draw their leakage and nothing else, and
no net switches in the idle window. Of the 19,283 flops, 470 (2.4%)
still see a clock, and they draw 0.189 mW, about half of idle power.
Leakage takes most of the rest (0.158 mW).

.. list-table::
   :header-rows: 1

   * - block
     - clocked flops in idle
     - idle power (mW)
   * - ``u_front.u_fifo`` (pointers, synchronizers and read side)
     - 119 of 2,719
     - 0.093
   * - ``u_ring`` (``clk_ring``, 100 MHz)
     - 307 of 307
     - 0.040
   * - ``u_gate_ctrl``
     - 27 of 337
     - 0.038
   * - ``u_packer``
     - 9 of 545
     - 0.013
   * - reset synchronizers and one unnamed ``clk_ring`` flop
     - 8
     - 0.006

The FIFO's 64 storage words stay at leakage in idle, as their clock
gates should keep them. A free-running scan flop costs about 1.4 uW at
1.1 GHz at this corner.

Missing and unchecked
---------------------

Clock-tree power is missing. There is no tree before CTS, so the trunk,
its matching delays and the region subtrees are not in either window.
The clock nets driven straight from ``clk_dsp``, ``clk_fe`` and
``clk_ring`` have no driving cell, so ``report_power`` leaves out their
switching. The placement estimate gives them pin capacitance only (65 to
91 fF, 130 to 186 fF and 117 to 152 fF) and no wire capacitance. At
0.7 V and the upper capacitance that is about 0.05, 0.03 and 0.01 mW, which would raise both
windows by about 0.09 mW and the ratio to 0.034. In idle the trunk and
the free taps keep switching while the subtrees stop, so the tree will
weigh more on idle than on full load. The ratio would reach 0.15 only if
the always-running part of the tree drew about 1.9 mW.

Not checked here: the slow and fast corners, routed parasitics, and
whether the placement estimate gives wire capacitance to the gated
clock nets (the switching of those nets is charged to the clock gates,
0.507 mW at full load). The sign-off power check will use the final
netlist and extracted parasitics.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - netlist simulator build (Verilator, 4 jobs)
     - 11 min 48 s with the cell models (2 s), about 3 min of it before the C++ compile
   * - workload run on the netlist
     - 3.8 s for 34 us simulated
   * - plain workload run and both VCD windows, run side by side
     - 18 s (VCDs of 698 MB and 19 MB)
   * - power analysis (OpenROAD, 4 threads) and summary
     - 3 min 51 s
   * - whole script
     - 15 min 57 s
