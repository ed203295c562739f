Stock clock tree on the sixth placement (exploratory)
=====================================================

To see what the plan's scripted trunk must beat, OpenROAD's clock tree
builder was run once on the sixth placement with its own settings: BUFx12,
BUFx8 and BUFx4 LVT buffers, sink clustering, clock wires estimated on M5.
The script was a scratch file and is not part of the flow; the flow's clock
stage, with the trunk, the five regional gates at their centroids, the
matched free taps and the SRAM pins hung above the leaves, is still to be
written.

::

    Clock clk_dsp            min      max
      network latency      300.3    700.7   skew 400.4 (rise)
                           314.4    784.0   skew 469.6 (fall)
    Clock clk_fe           102.6    229.6   skew 127.0
    setup skew clk_dsp: 688.1 at u_gate_ctrl.open[4] against 262.5 at
                        u_cg_demap.u_icg/CLK
    worst slack max -483.0   worst slack min -665.6   tns max -61,886

The builder treats each of the 160 gated nets as a tree of its own and
stacks them under the regional gates, which it reaches late. clk_dsp's
insertion reaches 701 ps against the 350 ps limit, and the spread of
400 ps against 80 ps breaks both setup and hold. The locally gated
registers of ``gate_ctrl`` and the packer, behind a second gate, are the
latest leaves. These figures are what the planned trunk, the padding of
the free taps and the SRAM advance are for; they are not a result of the
design's clocking.
