RTL check against the synthesized names
=======================================

The rtl check of run logic1 left 6,262 of 19,313 next states unproved
(4,570 unmatched, 1,692 differing) and 42 macro inputs, with 352 RTL
registers and 144 netlist registers without a partner. The RTL is not the
cause. Synthesis had renamed, merged or re-encoded about 900 flops, and
every register whose next state reads one of them was left unproved. Four
things did it.

Unpacked arrays become memories in Yosys, and ``memory_share`` and
``opt_mem_widen`` turn a shift register such as ``bank_pair [0:8]`` into
one word of 96 bits. ``memory_map`` then names all its flops after word 0,
so the RTL's ``u_fft.bank_pair[1][4]`` became ``u_fft.bank_pair[0][10]``::

    Widening base width of memory u_track.u_phase.u_cordic.ring in module aisle_demod by factor 16.
    Mapping memory \u_fft.bank_pair in module \aisle_demod:
      created 1 $dff cells and 0 static cells of width 96.

    DFFHQNx1_ASAP7_75t_L \u_fft.bank_pair[0][10]$_DFF_P_  (
      .CLK(clk_fft),
      .D(\u_fft.bank_pair[0][4] ),

About 765 flops were named this way (the CORDIC ring, ``sum_delay``,
``read_capture``, ``bank_pair``, ``bank_stage`` and the FFT address
registers).

``opt_merge`` merged unreset flops that have the same input. The seven
unit reset copies became ``u_rst_gate.staged_n`` alone, the four banks'
upper address bits became bank 3's, and each pair of staging hit flops
that compare the same ``bin_index`` bits became one. The staging pattern
in points.txt follows from the last: entries 0 to 30 (even) and 33 to 61
(odd) lost their own hit flop, so their gate enables read a register the
RTL does not have. The demapper's differing stages have the same cause.
Their gate enables read ``llr_ready`` from the packer, whose reset the RTL
takes from ``u_rst_packer.staged_n`` and the netlist from
``u_rst_gate.staged_n``.

FSM extraction kept the old state register beside the recoded one
whenever ``state_next`` is used outside the state machine. These are
unnamed flops such as ``_152042_`` (``$fsm$oldstate\u_fft.state[2]``
before renaming), and ``u_fft.busy``, ``u_chest.busy`` and the like read
them.

``opt_dff`` tied unreset flops with a constant input to that constant. For
the shift-code pipeline of ``u_cmul0``, which is fed ``SHIFT_16``, the
check could not prove the products it selects. Listing those flops under
``[[retimed]]`` did not help either, because the random runs never moved
the FFT products::

    error run: nothing behind [[retimed]] changed in the random cycles

The fix is in ``flow/aisle_demod/synth.tcl``. Memories are mapped right
after ``proc``, the generic synthesis is written out with ``-keepdc`` on
every opt and without ``fsm``, and only then are the constant flops tied
off, all but the shift code of ``u_cmul0``. The rtl check was then run on
the floorplan database of each version, 2 jobs::

    signoff run signoff/aisle_demod.toml --only rtl -D stage=2_floorplan -j 2 --out build/signoff/rtl_dev_v4

.. list-table::
   :header-rows: 1

   * - synthesis
     - unproved next states
     - RTL and netlist registers without a partner
     - macro inputs differing
     - flops
     - synthesized area (um2)
   * - as at 36a6009 (run logic1, on 5_1_groute)
     - 6,262 of 19,313
     - 352 and 144
     - 42 of 2,054
     - 19,283
     - 13,285
   * - memories mapped early only
     - 6,172 of 19,339
     - 285 and 139
     - 44
     - 19,282
     - 13,291
   * - ``-keepdc`` and no FSM extraction, memories as before
     - 180 of 19,463
     - 125 and 3
     - 6
     - 19,397
     - 13,362
   * - memories mapped early, flops not merged
     - 46 of 19,582
     - 53 and 9
     - 0
     - 19,393
     - 13,375
   * - and without FSM extraction
     - 38 of 19,593, all behind ``u_cmul0``'s shift code
     - 53 and 0
     - 0
     - 19,373
     - 13,351
   * - ``-keepdc`` throughout, no constant flop tied off
     - 0 of 19,600 (46 rest on the random runs)
     - 0 and 0
     - 0
     - 19,595
     - 13,582
   * - this patch
     - 0 of 19,554 (42 rest on the random runs)
     - 45 and 0
     - 0
     - 19,396
     - 13,373

The merged flops account for most of the unproved points, and the memory
names and ROM output registers for the rest. With this patch every rtl item
passes, and the 64 random runs of 20,000 cycles found no difference. The 45
RTL registers without a partner are the constant flops that synthesis tied
off. What they feed is proved, except 42 bits of ``u_acquire``'s squares,
which rest on the random runs as they did in logic1. The check fails only
on the pending row ``aisle_demod:rtl``, which this patch removes.

The patch keeps 113 more flops than before, and synthesized area grows by
0.7%. The floorplan stage derives the outline from that area, so on this
netlist it gives a core of 266.65 x 222.21 um instead of the frozen
266.33 x 221.94 um. With the frozen outline the starting utilization would
be 56.1% instead of 55.95%.

These runs were made on a copy of the repository, at the floorplan stage
only. Placement, the clock tree, routing, gate simulation, the bench on the
netlist and the timing of the added flops were not run on the new netlist.
The netlist of b4bc4c7 itself was not proved against the RTL. Its equiv
check against the new netlist fails on the same renamed and merged flops
(1,847 next states), so it says nothing either way.
