Floorplan check
===============

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan
and scan targets: core aspect, starting utilization as the specification
defines it, the eleven macros (orientation, inside the core, fixed), no
standard cell inside a macro's 1.5 um halo, no wide blockage, every pin on
its planned edge and layer, supply metal only on M1, M2, M5 and M8 over
the macros and M9, and sixteen chains that run from ``scan_in`` to
``scan_out`` through scan flops only, cover every scan flop and do not end
on a synchronizer's first stage.

On the first placement (``place1``) it passed:

::

    pass  starting utilization 56.0% (target 56%)
    pass  0 standard cells inside a macro halo
    pass  chain 0: 2642 flops, ends at scan_out[0]
    FLOORPLAN CHECK PASSED

Given the floorplan database of the same netlist, in which the chains are
not yet stitched, it failed as it must, with exit code 1:

::

    FAIL  chain 0: 0 flops, ends at scan_out[0]
    ...
    FAIL  0 of 17567 scan flops on a chain
    FLOORPLAN CHECK FAILED: 17 misses

Chain lengths on ``place1``: clk_fe 2,642 flops (the FIFO's 2,560 storage
flops are most of it), clk_ring 310, and fourteen clk_dsp chains of 841
to 1,138 flops.
