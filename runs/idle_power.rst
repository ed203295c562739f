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
most 0.15 and the netlist passes the bench.

Run on ``3_place``
------------------

No figure was measured. The run stopped before the power analysis, for
two reasons.

The placed netlist fails the bench. The soft-bit words of the netlist run
have the right tags, order and timing (``symbol_cycles`` 805) but wrong
data from symbol 3 on, saturated to 0x7f and 0x80, with 41 failures. The
netlist predates the present demapper RTL, so this is expected and goes
away with the next placement. The script carries on in that case, but
its verdict is FAIL.

::

    FIGURE symbol_cycles 805
    FIGURE workload_start_ns 7340
    FIGURE workload_end_ns 27109
    FIGURE idle_start_ns 32016
    FIGURE idle_end_ns 34016

The VCD holds no pin of the block. Tracing the testbench trips an
internal error in Verilator 5.046 (``V3Localize.cpp:210: AstVarRef not
under function``), with or without our window module. Turning tracing
off for the testbench file avoids the error but also drops every scope
under ``dut``. Turning it off by scope, or for every line but the
``dut`` instance, still hits the error, and ``-fno-localize`` only moves
it to a crash. The edge check then stops the run:

::

    IDLE_POWER FAIL: workload VCD has 2 time stamps over 19768 ns, too few for clk_dsp

The same check was seen to fail on a VCD cut short by an earlier,
interrupted run, which is why each VCD is now written under a temporary
name and renamed only when its window closes.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - cell models (Yosys)
     - 2 s
     - 576 cell models, clock gates and physical cells added by hand
   * - netlist simulator build (Verilator, 4 jobs, busy machine)
     - 12 to 14 min
     - builds
   * - workload run on the netlist
     - 5 s for 34 us
     - 41 failures, soft-bit data only
   * - each VCD window run
     - 4 to 6 s
     - no block pins traced
   * - power analysis (OpenROAD, typical corner)
     - about 3 min, mostly reading Liberty
     - run once without a VCD, not yet with one

What was checked separately: the OpenROAD VCD reader maps a scope named
as a flat instance with dots and brackets
(``u_chest.u_staging.entry[1257]$_DFF_P_``) to that instance's pins, so
the flat names need no rewriting. Without a VCD the placed design reports
160 mW in all at the typical corner, 10.2 mW of it in the macros, with
the tool's default activities. That figure says nothing about idle power.

Still open: a way to trace the block under the unchanged testbench (the
next attempt is Icarus on the netlist, whose speed at this size is not
yet known), and then the figures by region. Before the clock tree the
clock nets driven straight from ``clk_dsp``, ``clk_fe`` and ``clk_ring``
have no driving cell, so ``report_power`` leaves out their switching. The
script writes their capacitance so that this share can be added by hand.
