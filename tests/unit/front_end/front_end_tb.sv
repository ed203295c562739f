// Unit testbench for front_end: bursts against the Python expectation, framing
// drops, FIFO backpressure, ring claims and a reset of each domain mid-burst.
`timescale 1ps/1ps
module front_end_tb
  import demod_pkg::*;
;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_RECORDS = 64;
  localparam int STRESS_RESETS = 12;

  // clocks
  logic clk_dsp = 1'b0;
  logic clk_fe = 1'b0;

  always #454 clk_dsp = !clk_dsp;
  always #1356 clk_fe = !clk_fe;

  // resets
  logic rst_fe_pin = 1'b0;
  logic rst_dsp_pin = 1'b0;
  logic rst_fe_sync_n;
  logic rst_dsp_n;

  reset_sync u_rst_fe (
    .clk         (clk_fe),
    .rst_async_n (rst_fe_pin),
    .test_mode   (1'b0),
    .rst_n       (rst_fe_sync_n)
  );

  reset_sync u_rst_dsp (
    .clk         (clk_dsp),
    .rst_async_n (rst_dsp_pin),
    .test_mode   (1'b0),
    .rst_n       (rst_dsp_n)
  );

  // device
  logic             smp_valid = 1'b0;
  logic             smp_ready;
  logic [31:0]      smp_data = '0;
  logic [TAG_W-1:0] smp_tag = '0;
  logic             smp_last = 1'b0;
  logic             open;
  logic             clk_gated;
  logic             ls_clear_done;
  logic             run = 1'b1;
  settings_t        settings;
  logic             fifo_offer;
  logic             busy;
  logic             ls_rd_req;
  logic [TAG_W-1:0] ls_rd_tag;
  logic             ls_rd_ack;
  logic [63:0]      ls_rd_data;
  logic             wb_valid;
  logic [TAG_W-1:0] wb_tag;
  logic             ring_claim_req;
  logic [TAG_W-1:0] ring_claim_tag;
  logic             ring_claim_grant;
  logic             ring_claim_release;
  logic             slot_valid;
  logic             slot_index;
  sym_info_t        slot_info;
  logic             slot_release;
  logic             symbuf_rd_en;
  logic [7:0]       symbuf_rd_addr;
  logic [31:0]      symbuf_rd_data0;
  logic [31:0]      symbuf_rd_data1;
  logic             burst_accepted;
  logic             burst_dropped;

  assign settings = {KP_RESET, KI_RESET, KT_RESET, EST_SHIFT_RESET, VAR_SHIFT_RESET, ACQ_THRESH_RESET};

  front_end dut (.*, .clk_free(clk_dsp), .test_enable(1'b0));

  // region gate, as gate_ctrl drives it
  logic force_open = 1'b0;

  always_ff @(posedge clk_dsp)
    open <= !rst_dsp_n | force_open | busy | fifo_offer | slot_valid | ring_claim_req;

  clock_gate u_cg_front (
    .clk         (clk_dsp),
    .enable      (open),
    .test_enable (1'b0),
    .gated_clk   (clk_gated)
  );

  // stimulus and expectation
  logic [39:0] words [MAX_WORDS+1];
  logic [63:0] ls_table [128];
  logic [31:0] expect_mem [MAX_RECORDS*257+1];
  int          word_total;
  int          record_total;
  int          burst_start [MAX_RECORDS+1];
  bit          must [MAX_RECORDS];
  bit          delivered [MAX_RECORDS];
  int          errors = 0;

  function automatic int record_kind(int b);
    return int'(expect_mem[1 + b*257] >> 8);
  endfunction

  function automatic int record_tag(int b);
    return int'(expect_mem[1 + b*257] & 32'h7F);
  endfunction

  initial begin
    string dir;
    int b;
    if (!$value$plusargs("case=%s", dir))
      dir = "case";
    $readmemh({dir, "/bursts.hex"}, words);
    $readmemh({dir, "/ls.hex"}, ls_table);
    $readmemh({dir, "/expect.hex"}, expect_mem);
    word_total = int'(words[0]);
    record_total = int'(expect_mem[0]);
    b = 0;
    burst_start[0] = 0;
    for (int i = 0; i < word_total; i++)
      if (words[1+i][39]) begin
        b++;
        burst_start[b] = i + 1;
      end
    for (int i = 0; i < record_total; i++)
      must[i] = 1'b1;
  end

  // sample source on clk_fe
  int  word_ptr = 0;
  int  word_limit = 0;
  int  idle_percent = 20;
  bit  abandon = 1'b0;
  int  transfers = 0;
  int  ready_low_cycles = 0;

  function automatic int burst_of(int w);
    int b;
    b = 0;
    while (burst_start[b+1] <= w)
      b++;
    return b;
  endfunction

  always @(posedge clk_fe) begin
    if (smp_valid && smp_ready) begin
      word_ptr = word_ptr + 1;
      transfers++;
    end
    if (smp_valid && !smp_ready && rst_fe_sync_n)
      ready_low_cycles++;
    if (abandon && !smp_ready) begin
      int b;
      b = burst_of(word_ptr);
      if (burst_start[b] != word_ptr)
        word_ptr = burst_start[b+1];
      for (int i = 0; i < burst_of(word_ptr); i++)
        must[i] = 1'b0;
      abandon = 1'b0;
    end
    if (word_ptr < word_limit && (smp_valid && !smp_ready || $urandom_range(99) >= idle_percent)) begin
      smp_valid <= 1'b1;
      {smp_last, smp_tag, smp_data} <= words[1+word_ptr];
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // No transfer may land while the clk_fe logic behind the port is in reset.
  always @(posedge clk_fe)
    if (smp_valid && smp_ready && !dut.u_fifo.rst_write_n) begin
      $display("ERROR %0t: transfer while clk_fe logic in reset", $time);
      errors++;
    end

  // Control outputs must be known once both resets have been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk_dsp) begin
    if (rst_dsp_n && rst_fe_sync_n && ls_clear_done)
      reset_seen = 1'b1;
    if (reset_seen && (^{smp_ready, fifo_offer, busy, ls_rd_req, slot_valid, ring_claim_grant, burst_accepted, burst_dropped}) === 1'bx) begin
      $display("ERROR %0t: unknown control output", $time);
      errors++;
    end
  end

  // loop-state clear after a clk_dsp reset
  int clear_count;

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      clear_count <= 0;
      ls_clear_done <= 1'b0;
    end else if (clear_count < 140) begin
      clear_count <= clear_count + 1;
    end else begin
      ls_clear_done <= 1'b1;
    end
  end

  // Between a clk_dsp reset and the end of the clear, no word may be taken once
  // clk_fe has had time to see the reset: three clk_dsp edges for the reset
  // synchronizer and one for the flush request, then three clk_fe edges for its
  // synchronizer and one for smp_ready, which is under six clk_fe cycles.
  int dsp_reset_age = 1000;

  always @(negedge rst_dsp_pin)
    dsp_reset_age = 0;

  always @(posedge clk_fe) begin
    if (dsp_reset_age < 1000 && (!ls_clear_done || !rst_dsp_pin))
      dsp_reset_age++;
    else
      dsp_reset_age = 1000;
    if (smp_valid && smp_ready && !ls_clear_done && dsp_reset_age >= 6 && dsp_reset_age < 1000) begin
      $display("ERROR %0t: transfer before the loop-state clear ended", $time);
      errors++;
    end
  end

  // loop-state port and write-back, as TRACK answers them
  bit ring_claim_held = 1'b0;
  bit wb_pending [128];
  int ls_delay;
  int wb_due [$];
  int wb_tags [$];
  int cycle = 0;

  always_ff @(posedge clk_dsp)
    cycle <= cycle + 1;

  always @(posedge clk_dsp) begin
    ls_rd_ack <= 1'b0;
    wb_valid <= 1'b0;
    if (!rst_dsp_n) begin
      ls_delay = -1;
      wb_due.delete();
      wb_tags.delete();
      for (int i = 0; i < 128; i++)
        wb_pending[i] = 1'b0;
    end else begin
      if (ls_rd_req && !ls_rd_ack && ls_delay < 0) begin
        ls_delay = $urandom_range(4);
        if (wb_pending[ls_rd_tag] || (ring_claim_held && ring_claim_tag == ls_rd_tag)) begin
          $display("ERROR %0t: loop-state read of busy or claimed stream %0d", $time, ls_rd_tag);
          errors++;
        end
      end
      if (ls_delay == 0 && open) begin
        ls_rd_ack <= 1'b1;
        ls_rd_data <= ls_table[ls_rd_tag];
        ls_delay = -1;
      end else if (ls_delay > 0) begin
        ls_delay--;
      end
      if (wb_due.size() > 0 && cycle >= wb_due[0] && open) begin
        wb_valid <= 1'b1;
        wb_tag <= 7'(wb_tags[0]);
        wb_pending[wb_tags[0]] = 1'b0;
        void'(wb_due.pop_front());
        void'(wb_tags.pop_front());
      end
    end
  end

  // FFT reads of full slots
  int         fft_wait = -1;
  int         fft_count = -1;
  int         fft_slow = 0;
  logic [31:0] captured [256];
  sym_info_t  fft_info;
  int         next_record = 0;
  int         slots_read = 0;

  task automatic check_slot();
    int b;
    bit match;
    b = next_record;
    while (b < record_total) begin
      match = (record_kind(b) == 0) && (record_tag(b) == int'(fft_info.tag));
      if (match)
        for (int n = 0; n < 256; n++)
          if (captured[n] !== expect_mem[2 + b*257 + n])
            match = 1'b0;
      if (match) begin
        delivered[b] = 1'b1;
        next_record = b + 1;
        if (fft_info.ls !== ls_table[fft_info.tag] || fft_info.settings !== settings) begin
          $display("ERROR %0t: slot info wrong for burst %0d", $time, b);
          errors++;
        end
        return;
      end
      if (record_kind(b) == 0 && must[b]) begin
        $display("ERROR %0t: burst %0d (tag %0d) expected, slot holds tag %0d", $time, b, record_tag(b), fft_info.tag);
        for (int n = 0; n < 256; n++)
          if (captured[n] !== expect_mem[2 + b*257 + n]) begin
            $display("  sample %0d: got %h expected %h", n, captured[n], expect_mem[2 + b*257 + n]);
            break;
          end
        errors++;
        next_record = b + 1;
        return;
      end
      b++;
    end
    $display("ERROR %0t: slot with tag %0d matches no burst", $time, fft_info.tag);
    errors++;
  endtask

  // The macro updates its output at the edge that performs the read, so the
  // data is taken at the following edge.
  int read_done = -1;

  always @(posedge clk_dsp) begin
    slot_release <= 1'b0;
    symbuf_rd_en <= 1'b0;
    if (!rst_dsp_n) begin
      fft_wait = -1;
      fft_count = -1;
      read_done = -1;
    end else begin
      if (read_done >= 0) begin
        captured[read_done] = symbuf_rd_data0;
        captured[read_done + 128] = symbuf_rd_data1;
      end
      read_done = symbuf_rd_en ? int'(symbuf_rd_addr[6:0]) : -1;
      if (fft_count >= 0 && fft_count < 128) begin
        symbuf_rd_en <= 1'b1;
        symbuf_rd_addr <= {slot_index, 7'(fft_count)};
        fft_count++;
      end else if (fft_count >= 128 && fft_count < 131) begin
        fft_count++;
      end else if (fft_count == 131) begin
        slot_release <= 1'b1;
        wb_pending[fft_info.tag] = 1'b1;
        wb_due.push_back(cycle + $urandom_range(20, 300));
        wb_tags.push_back(int'(fft_info.tag));
        check_slot();
        slots_read++;
        fft_count = -1;
      end else if (slot_valid && !slot_release && fft_wait < 0) begin
        fft_wait = $urandom_range(fft_slow + 40);
      end else if (fft_wait == 0) begin
        fft_info = slot_info;
        fft_count = 0;
        fft_wait = -1;
      end else if (fft_wait > 0) begin
        fft_wait--;
      end
    end
  end

  // ring claims from gate_ctrl
  int claim_hold;
  int claims_granted = 0;

  always @(posedge clk_dsp) begin
    ring_claim_release <= 1'b0;
    if (!rst_dsp_n) begin
      ring_claim_req <= 1'b0;
      ring_claim_held = 1'b0;
    end else if (ring_claim_req && ring_claim_grant) begin
      ring_claim_req <= 1'b0;
      ring_claim_held = 1'b1;
      claim_hold = $urandom_range(30, 400);
      claims_granted++;
      for (int k = 0; k < 4; k++)
        if (dut.u_control.flight_valid[k] && dut.u_control.flight_tag[k] == ring_claim_tag) begin
          $display("ERROR %0t: claim granted for stream %0d in flight", $time, ring_claim_tag);
          errors++;
        end
      if (wb_pending[ring_claim_tag]) begin
        $display("ERROR %0t: claim granted for stream %0d awaiting write-back", $time, ring_claim_tag);
        errors++;
      end
    end else if (ring_claim_held) begin
      if (claim_hold == 0) begin
        ring_claim_release <= 1'b1;
        ring_claim_held = 1'b0;
      end else begin
        claim_hold--;
      end
    end else if (!ring_claim_req && $urandom_range(999) < 3) begin
      ring_claim_req <= 1'b1;
      ring_claim_tag <= 7'(record_tag($urandom_range(record_total - 1)));
    end
  end

  // counters
  int accepted_count = 0;
  int dropped_count = 0;

  always @(posedge clk_dsp) begin
    if (burst_accepted)
      accepted_count++;
    if (burst_dropped)
      dropped_count++;
  end

  // sequence
  task automatic wait_idle(int first, int last);
    int guard;
    guard = 0;
    while ((word_ptr < word_limit || busy || fifo_offer || slot_valid || wb_due.size() > 0 || smp_valid) && guard < 400000) begin
      @(posedge clk_dsp);
      guard++;
    end
    repeat (50) @(posedge clk_dsp);
    if (guard >= 400000) begin
      $display("ERROR %0t: no drain, word %0d of %0d, busy %b", $time, word_ptr, word_limit, busy);
      errors++;
    end
    for (int b = first; b <= last; b++)
      if (record_kind(b) == 0 && must[b] && !delivered[b]) begin
        $display("ERROR: burst %0d (tag %0d) never delivered", b, record_tag(b));
        errors++;
      end
  endtask

  task automatic expect_counts(int first, int last);
    int accepted;
    int dropped;
    accepted = 0;
    dropped = 0;
    for (int b = first; b <= last; b++) begin
      if (record_kind(b) == 2)
        dropped++;
      else
        accepted++;
    end
    if (accepted != accepted_count || dropped != dropped_count) begin
      $display("ERROR: accepted %0d dropped %0d, expected %0d and %0d", accepted_count, dropped_count, accepted, dropped);
      errors++;
    end
    accepted_count = 0;
    dropped_count = 0;
  endtask

  initial begin
    int normal_last;
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    normal_last = 19;
    #10000;
    rst_fe_pin = 1'b1;
    #3333;
    rst_dsp_pin = 1'b1;
    wait (smp_ready);
    $display("%0t: crossing open after power-on reset", $time);

    // normal traffic, with a stop of run long enough to fill the FIFO
    word_limit = burst_start[normal_last + 1];
    wait (word_ptr >= burst_start[6]);
    run = 1'b0;
    fft_slow = 600;
    repeat (3000) @(posedge clk_dsp);
    run = 1'b1;
    wait (word_ptr >= burst_start[12]);
    fft_slow = 0;
    wait_idle(0, normal_last);
    expect_counts(0, normal_last);
    $display("%0t: normal traffic done, %0d slots, %0d fe cycles with ready low, %0d claims", $time, slots_read, ready_low_cycles, claims_granted);
    if (ready_low_cycles == 0) begin
      $display("ERROR: the FIFO never filled");
      errors++;
    end

    // clk_fe reset mid-burst, a word offered in every cycle
    idle_percent = 0;
    word_limit = burst_start[27];
    wait (word_ptr >= burst_start[22] + $urandom_range(1, 268));
    #($urandom_range(2711));
    rst_fe_pin = 1'b0;
    abandon = 1'b1;
    repeat ($urandom_range(2, 5)) @(posedge clk_fe);
    #($urandom_range(2711));
    rst_fe_pin = 1'b1;
    wait_idle(20, 26);
    $display("%0t: clk_fe reset done, %0d slots", $time, slots_read);

    // clk_dsp reset mid-burst
    word_limit = burst_start[record_total];
    wait (word_ptr >= burst_start[29] + $urandom_range(1, 268));
    #($urandom_range(908));
    rst_dsp_pin = 1'b0;
    abandon = 1'b1;
    repeat ($urandom_range(2, 8)) @(posedge clk_dsp);
    #($urandom_range(908));
    rst_dsp_pin = 1'b1;
    word_limit = burst_start[36];
    wait_idle(27, 35);
    $display("%0t: clk_dsp reset done, %0d slots", $time, slots_read);

    // resets of either or both domains at random points, some overlapping
    word_limit = burst_start[record_total - 6];
    for (int r = 0; r < STRESS_RESETS; r++) begin
      int which;
      repeat ($urandom_range(50, 3000)) @(posedge clk_dsp);
      #($urandom_range(908));
      which = $urandom_range(2);
      abandon = 1'b1;
      if (which != 1)
        rst_fe_pin = 1'b0;
      if (which != 0)
        rst_dsp_pin = 1'b0;
      #($urandom_range(1800, 12000));
      if ($urandom_range(1))
        rst_fe_pin = 1'b1;
      #($urandom_range(3000));
      rst_fe_pin = 1'b1;
      rst_dsp_pin = 1'b1;
    end
    word_limit = burst_start[record_total];
    wait_idle(record_total - 6, record_total - 1);
    $display("%0t: random resets done, %0d slots", $time, slots_read);

    if (errors == 0)
      $display("PASS front_end");
    else
      $display("FAIL front_end, %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000000;
    $display("FAIL front_end, timeout");
    $finish;
  end

endmodule
