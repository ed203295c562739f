Unit interfaces
===============

The top ``aisle_demod`` instantiates the units below, the five regional
clock gates and the reset synchronizers. The port lists are in each
unit's file. This note gives the rules that the ports follow.

Clocks and gating
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - region gate
   * - ``front_end``
     - ``clk_fe`` (FIFO write side), free ``clk_dsp`` (FIFO read side),
       gated ``clk_dsp`` (the rest)
     - ``u_cg_front``
   * - ``fft256``
     - gated ``clk_dsp``
     - ``u_cg_fft``
   * - ``acq_track``
     - gated ``clk_dsp``
     - ``u_cg_track``
   * - ``chan_est``
     - gated ``clk_dsp``
     - ``u_cg_chest``
   * - ``demapper``
     - gated ``clk_dsp``
     - ``u_cg_demap``
   * - ``out_packer``, ``gate_ctrl``
     - free ``clk_dsp``, with local gates on load enables
     -
   * - ``ring_node``
     - ``clk_ring``
     -

``gate_ctrl`` keeps one enable flop for each region. The flop's output
drives the ICG's enable and is also given to the region as ``open``. A
gate passes the rising edge at the end of a cycle exactly when ``open`` is 1
in that cycle. The enable for the next cycle is

``force_open OR NOT auto OR reset_hold OR demand``

where ``demand`` is formed in the top from the signals below. A request
raised in cycle ``k`` therefore clocks the region at the end of cycle
``k + 1``.

.. list-table::
   :header-rows: 1

   * - region
     - demand
   * - FRONT
     - ``busy``, ``fifo_offer``, ``slot_valid`` (the FFT may read the
       symbol buffers), ``ring_claim_req``
   * - FFT
     - ``busy``, ``slot_valid``
   * - TRACK
     - ``busy``, ``out_request``, ``ls_rd_req``, ``ring_ls_req``, clear not done
   * - CHEST
     - ``busy``, ``out_request AND out_tracking``
   * - DEMAP
     - ``busy``, ``cw_valid``

Rules for every unit in a gated region:

1. ``busy`` is a flop output and is 1 whenever the unit holds work, waits
   for an answer, or expects a one-cycle pulse from another region.
2. Every ready or acknowledge that the unit shows to another region is
   ANDed with its own ``open``, so that nothing is handed to a stopped
   region.
3. A request to another region is a level, held until its acknowledge.
   An acknowledge is a one-cycle pulse, taken by a requester that is busy
   and therefore open.
4. Outputs that another region reads are flop outputs, so they hold
   while the region is stopped.

Handshakes
----------

.. list-table::
   :header-rows: 1

   * - link
     - rule
   * - loop-state read (FRONT to TRACK)
     - ``ls_rd_req`` and ``ls_rd_tag`` held until the ``ls_rd_ack`` pulse,
       which carries ``ls_rd_data``
   * - ring access to loop state (``gate_ctrl`` to TRACK)
     - ``ring_ls_req`` with write flag, tag and data held until the
       ``ring_ls_ack`` pulse, which carries ``ring_ls_rdata``
   * - stream ownership for the ring (``gate_ctrl`` to FRONT)
     - ``ring_claim_req`` and tag held until ``ring_claim_grant`` (a pulse,
       given when the stream is not busy); the stream stays claimed until
       the ``ring_claim_release`` pulse
   * - write-back notice (TRACK to FRONT)
     - ``wb_valid`` pulse with ``wb_tag``; FRONT stays busy while any
       stream is in flight, so it always sees it
   * - symbol slot (FRONT to FFT)
     - ``slot_valid`` is 1 while the oldest full slot waits, with its
       ``slot_index`` and ``slot_info``; the FFT reads it through the
       ``symbuf_rd_*`` port (data one cycle after ``symbuf_rd_en``, both
       buffers at one address) and pulses ``slot_release`` after its last
       read of that slot
   * - output bins (FFT to TRACK and CHEST)
     - the FFT raises ``out_request`` (and ``out_tracking`` for a tracking
       pass) when its last stage could start, and starts once
       ``down_ready`` is 1; it then sends 64 cycles of four bins with no
       gap, ``bin_first`` on the first and ``bin_last`` on the last, and
       drops ``out_request`` after ``bin_last``
   * - symbol decision (TRACK to CHEST)
     - ``go_valid`` and ``go_ready``; ``go_emit`` = 0 tells CHEST to drop
       the staged bins
   * - estimate words (CHEST to DEMAP)
     - ``cw_valid`` and ``cw_ready``, eight per symbol in word order,
       ``cw_last`` on the eighth
   * - LLRs (DEMAP to packer)
     - ``llr_valid`` and ``llr_ready``, 56 per symbol in ascending ``d``,
       ``llr_last`` on the last

The order of the cycles is the FFT's, but every bin has a fixed lane:
bin ``k`` always travels on lane ``2*k[7] + k[0]``. In every cycle lanes 0
and 1 carry bins ``k`` and ``k + 1`` (``k`` even, below 128), and lanes 2
and 3 carry ``k + 128`` and ``k + 129``. CHEST's staging and TRACK's
capture take each bin from its one lane, with no lane select, and TRACK
shares a squarer between lanes 0 and 2 and another between lanes 1 and 3.

``down_ready`` is ``pass_ready`` of TRACK AND (``pass_ready`` of CHEST OR
NOT ``out_tracking``), each ``pass_ready`` already ANDed with its own
``open``.

``sym_info_t`` carries the stream tag, the loop-state word as FRONT read
it, and the settings sampled at the burst's first word. ``bin_trial`` is
the trial ``q`` of an acquisition pass and 0 for a tracking pass.

Word formats
------------

- ``bin_data`` lane ``n`` and ``cw_y`` and ``cw_g`` subcarrier ``j``:
  sample word format, I in the upper half.
- ``llr_data``: [7:0] I l0, [15:8] I l1, [23:16] I l2, [31:24] Q l0,
  [39:32] Q l1, [47:40] Q l2.
