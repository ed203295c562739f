`timescale 1ns/1ps

// Demapper and packer together behind a modelled DEMAP gate, with random
// gaps on the estimate words and random sb_ready patterns.
module tb_demapper;
  import demod_pkg::*;

  localparam int MAX_WORDS = 8192;
  localparam int MAX_LLRS = 8192;
  localparam int MAX_SB = 4096;
  localparam int TIMEOUT_CYCLES = 400000;
  localparam int MAX_REPORTED = 20;

  logic clk = 1'b0;
  logic rst_dsp_n = 1'b0;

  always #0.5 clk = ~clk;

  // stimulus and expected words
  logic [530:0] words [0:MAX_WORDS];
  logic [55:0]  expect_llr [0:MAX_LLRS];
  logic [135:0] expect_sb [0:MAX_SB];
  int word_total;
  int llr_total;
  int sb_total;

  int seed = 1;
  int fixed_mode = -1;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("ready_mode=%d", fixed_mode));
    $readmemh("words.hex", words);
    $readmemh("llr.hex", expect_llr);
    $readmemh("sb.hex", expect_sb);
    word_total = int'(words[0]);
    llr_total = int'(expect_llr[0]);
    sb_total = int'(expect_sb[0]);
  end

  // DEMAP gate, as gate_ctrl drives it
  logic force_open = 1'b0;
  logic open_q;
  logic busy;
  logic clk_gated;
  logic cw_valid = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      open_q <= 1'b1;
    else
      open_q <= force_open | busy | cw_valid;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (open_q),
    .test_enable (1'b0),
    .gated_clk   (clk_gated)
  );

  // device
  logic             cw_ready;
  logic [530:0]     cw_fields = '0;
  logic             llr_valid;
  logic             llr_ready;
  logic [47:0]      llr_data;
  logic [TAG_W-1:0] llr_tag;
  logic             llr_last;
  logic             sb_valid;
  logic             sb_ready = 1'b0;
  logic [127:0]     sb_data;
  logic [TAG_W-1:0] sb_tag;
  logic             sb_last;
  logic             symbol_sent;

  demapper u_demapper (
    .clk_gated    (clk_gated),
    .open         (open_q),
    .rst_dsp_n    (rst_dsp_n),
    .test_enable  (1'b0),
    .busy         (busy),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_y         (cw_fields[255:0]),
    .cw_g         (cw_fields[511:256]),
    .cw_word      (cw_fields[514:512]),
    .cw_cnt       (cw_fields[517:515]),
    .cw_var_valid (cw_fields[518]),
    .cw_tag       (cw_fields[525:519]),
    .cw_var_shift (cw_fields[529:526]),
    .cw_last      (cw_fields[530]),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_tag      (llr_tag),
    .llr_last     (llr_last)
  );

  out_packer u_packer (
    .clk         (clk),
    .rst_dsp_n   (rst_dsp_n),
    .test_enable (1'b0),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_tag     (llr_tag),
    .llr_last    (llr_last),
    .sb_valid    (sb_valid),
    .sb_ready    (sb_ready),
    .sb_data     (sb_data),
    .sb_tag      (sb_tag),
    .sb_last     (sb_last),
    .symbol_sent (symbol_sent)
  );

  // run state
  int cycle = 0;
  int errors = 0;
  int word_sent = 0;
  int llr_seen = 0;
  int sb_seen = 0;
  int sent_pulses = 0;
  int last_llr_cycle = -1;
  int llr_gap_min = 1 << 30;
  int llr_gap_max = 0;
  int gap_left = 0;
  int ready_mode = 0;
  int mode_left = 0;
  int hold_left = 0;
  bit stimulus_busy = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // estimate words, with random idle gaps between them
  always @(posedge clk) begin
    if (rst_dsp_n) begin
      if (cw_valid && cw_ready) begin
        word_sent <= word_sent + 1;
        cw_valid <= 1'b0;
        gap_left <= ($urandom % 4 == 0) ? $urandom % 12 : 0;
      end else if (!cw_valid && gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (!cw_valid && word_sent < word_total) begin
        cw_valid <= 1'b1;
        cw_fields <= words[word_sent + 1];
      end
    end
  end

  // sb_ready patterns: always, alternate, random, mostly low, long hold; a
  // ready_mode plusarg keeps one of them for the whole run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mode_left == 0) begin
      ready_mode <= (fixed_mode >= 0) ? fixed_mode : $urandom % 5;
      mode_left <= 50 + $urandom % 400;
      force_open <= ($urandom % 3 == 0);
    end else begin
      mode_left <= mode_left - 1;
    end
    case (ready_mode)
      0: sb_ready <= 1'b1;
      1: sb_ready <= ~sb_ready;
      2: sb_ready <= $urandom % 2;
      3: sb_ready <= ($urandom % 10 == 0);
      default: begin
        if (hold_left > 0) begin
          hold_left <= hold_left - 1;
          sb_ready <= 1'b0;
        end else begin
          hold_left <= ($urandom % 8 == 0) ? 100 + $urandom % 200 : 0;
          sb_ready <= 1'b1;
        end
      end
    endcase
  end

  // LLR groups between the units
  always @(posedge clk) begin
    if (rst_dsp_n && llr_valid && llr_ready) begin
      llr_seen <= llr_seen + 1;
      if (llr_seen >= llr_total)
        fail("LLR group beyond the expected count");
      else if ({llr_last, llr_tag, llr_data} !== expect_llr[llr_seen + 1])
        fail($sformatf("LLR group %0d is %h, expected %h", llr_seen, {llr_last, llr_tag, llr_data}, expect_llr[llr_seen + 1]));
      if (llr_last) begin
        if (last_llr_cycle >= 0 && gap_left == 0) begin
          if (cycle - last_llr_cycle < llr_gap_min)
            llr_gap_min <= cycle - last_llr_cycle;
          if (cycle - last_llr_cycle > llr_gap_max)
            llr_gap_max <= cycle - last_llr_cycle;
        end
        last_llr_cycle <= cycle;
      end
    end
  end

  // soft-bit port: order, content, hold until taken, symbol_sent
  logic         offered_q = 1'b0;
  logic [135:0] offered_word_q;
  logic         last_taken_q = 1'b0;

  always @(posedge clk) begin
    if (rst_dsp_n) begin
      if (offered_q && (!sb_valid || {sb_last, sb_tag, sb_data} !== offered_word_q))
        fail("offered soft-bit word changed before it was taken");
      offered_q <= sb_valid & ~sb_ready;
      offered_word_q <= {sb_last, sb_tag, sb_data};
      if (sb_valid && sb_ready) begin
        sb_seen <= sb_seen + 1;
        if (sb_seen >= sb_total)
          fail("soft-bit word beyond the expected count");
        else if ({sb_last, sb_tag, sb_data} !== expect_sb[sb_seen + 1])
          fail($sformatf("soft-bit word %0d is %h, expected %h", sb_seen, {sb_last, sb_tag, sb_data}, expect_sb[sb_seen + 1]));
      end
      last_taken_q <= sb_valid & sb_ready & sb_last;
      if (symbol_sent !== last_taken_q)
        fail("symbol_sent does not follow the last word");
      if (symbol_sent)
        sent_pulses <= sent_pulses + 1;
    end
  end

  // table port: a fetch and a write-back never share a cycle
  always @(posedge clk_gated) begin
    if (rst_dsp_n && u_demapper.u_noise.fetch && u_demapper.u_noise.write_back)
      fail("table fetch and write-back in one cycle");
    if (rst_dsp_n && llr_valid === 1'bx)
      fail("llr_valid unknown");
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_dsp_n <= 1'b1;
    while (sb_seen < sb_total && cycle < TIMEOUT_CYCLES)
      @(posedge clk);
    repeat (200) @(posedge clk);
    if (sb_seen != sb_total)
      fail($sformatf("%0d of %0d soft-bit words after %0d cycles", sb_seen, sb_total, cycle));
    if (llr_seen != llr_total)
      fail($sformatf("%0d of %0d LLR groups", llr_seen, llr_total));
    if (sent_pulses != sb_total / WORDS_PER_SYMBOL)
      fail($sformatf("%0d symbol_sent pulses for %0d symbols", sent_pulses, sb_total / WORDS_PER_SYMBOL));
    if (busy)
      fail("demapper still busy when idle");
    $display("words %0d, LLR groups %0d, soft-bit words %0d, cycles %0d", word_total, llr_seen, sb_seen, cycle);
    $display("cycles between symbol ends, min %0d max %0d", llr_gap_min, llr_gap_max);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
