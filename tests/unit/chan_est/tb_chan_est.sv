// Unit testbench for chan_est, driven by the files of chest_check.py.
`timescale 1ps/1ps

module tb_chan_est;
  import demod_pkg::*;

  localparam int MAX_BINS = 64 * 64;
  localparam int MAX_GO = 64;
  localparam int MAX_WORDS = 8 * 64;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic open;
  logic clk_gated;
  logic busy;

  logic             pass_ready;
  logic             bin_valid;
  logic [3:0][7:0]  bin_index;
  logic [3:0][31:0] bin_data;
  logic             bin_first;
  logic             bin_last;
  sym_info_t        bin_info;
  logic             go_valid;
  logic             go_ready;
  logic             go_emit;
  logic [2:0]       go_cnt;
  logic             go_est_valid;
  logic             go_var_valid;
  logic [TAG_W-1:0] go_tag;
  logic [3:0]       go_est_shift;
  logic [3:0]       go_var_shift;
  logic             cw_valid;
  logic             cw_ready;
  logic [255:0]     cw_y;
  logic [255:0]     cw_g;
  logic [2:0]       cw_word;
  logic [2:0]       cw_cnt;
  logic             cw_var_valid;
  logic [TAG_W-1:0] cw_tag;
  logic [3:0]       cw_var_shift;
  logic             cw_last;

  logic [163:0] bins_mem [0:MAX_BINS];
  logic [20:0]  go_mem [0:MAX_GO];
  logic [530:0] expect_mem [0:MAX_WORDS];

  int bin_count;
  int go_count;
  int word_count;
  int words_seen;
  int decisions_taken;
  int errors;
  int cycle;
  logic out_request;
  logic out_tracking;
  logic force_open;
  int go_queue [$];

  always #500 clk = !clk;

  // region gate, as gate_ctrl drives it
  always_ff @(posedge clk) begin
    open <= !rst_dsp_n || force_open || busy || (out_request && out_tracking);
  end

  clock_gate u_region_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (1'b0),
    .gated_clk   (clk_gated)
  );

  chan_est dut (
    .clk_gated    (clk_gated),
    .open         (open),
    .rst_dsp_n    (rst_dsp_n),
    .test_enable  (1'b0),
    .busy         (busy),
    .pass_ready   (pass_ready),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_data     (bin_data),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .bin_info     (bin_info),
    .go_valid     (go_valid),
    .go_ready     (go_ready),
    .go_emit      (go_emit),
    .go_cnt       (go_cnt),
    .go_est_valid (go_est_valid),
    .go_var_valid (go_var_valid),
    .go_tag       (go_tag),
    .go_est_shift (go_est_shift),
    .go_var_shift (go_var_shift),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_y         (cw_y),
    .cw_g         (cw_g),
    .cw_word      (cw_word),
    .cw_cnt       (cw_cnt),
    .cw_var_valid (cw_var_valid),
    .cw_tag       (cw_tag),
    .cw_var_shift (cw_var_shift),
    .cw_last      (cw_last)
  );

  initial begin
    $readmemh("bins.hex", bins_mem);
    $readmemh("go.hex", go_mem);
    $readmemh("expect.hex", expect_mem);
    bin_count = int'(bins_mem[0]);
    go_count = int'(go_mem[0]);
    word_count = int'(expect_mem[0]);
  end

  // random gate forcing and demap pace
  always_ff @(posedge clk) begin
    force_open <= ($urandom % 4) == 0;
    cw_ready <= ($urandom % 6) == 0;
  end

  // FFT: a tracking pass waits for pass_ready, an acquisition pass does not
  initial begin
    bin_valid = 1'b0;
    bin_first = 1'b0;
    bin_last = 1'b0;
    bin_index = '0;
    bin_data = '0;
    bin_info = '0;
    out_request = 1'b0;
    out_tracking = 1'b0;
    wait (rst_dsp_n);
    for (int entry = 1; entry <= bin_count; entry += 64) begin
      logic tracking;
      tracking = bins_mem[entry][163:162] == 2'(MODE_TRACK);
      repeat ($urandom % 20) @(posedge clk);
      out_request <= 1'b1;
      out_tracking <= tracking;
      @(posedge clk);
      while (tracking && !pass_ready)
        @(posedge clk);
      for (int beat = 0; beat < 64; beat++) begin
        logic [163:0] value;
        value = bins_mem[entry + beat];
        bin_valid <= 1'b1;
        bin_first <= value[161];
        bin_last <= value[160];
        bin_info <= '0;
        bin_info.ls[LS_MODE_HI:LS_MODE_LO] <= value[163:162];
        for (int lane = 0; lane < 4; lane++) begin
          bin_index[lane] <= value[128 + 8 * lane +: 8];
          bin_data[lane] <= value[32 * lane +: 32];
        end
        @(posedge clk);
      end
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
      out_request <= 1'b0;
      out_tracking <= 1'b0;
      if (tracking)
        go_queue.push_back(entry);
    end
  end

  // TRACK: one decision per tracking pass, after its bins
  initial begin
    go_valid = 1'b0;
    {go_emit, go_cnt, go_est_valid, go_var_valid, go_tag, go_est_shift, go_var_shift} = '0;
    wait (rst_dsp_n);
    for (int n = 1; n <= go_count; n++) begin
      while (go_queue.size() == 0)
        @(posedge clk);
      void'(go_queue.pop_front());
      repeat ($urandom % 40) @(posedge clk);
      go_valid <= 1'b1;
      {go_emit, go_cnt, go_est_valid, go_var_valid, go_tag, go_est_shift, go_var_shift} <= go_mem[n];
      @(posedge clk);
      while (!go_ready)
        @(posedge clk);
      go_valid <= 1'b0;
      decisions_taken++;
    end
  end

  // DEMAP: compare every word taken
  always @(posedge clk) begin
    if (rst_dsp_n && cw_valid && cw_ready) begin
      logic [530:0] want;
      logic [530:0] got;
      words_seen++;
      want = expect_mem[words_seen];
      got = {cw_last, cw_word, cw_cnt, cw_var_valid, cw_tag, cw_var_shift, cw_y, cw_g};
      if (words_seen > word_count || got !== want) begin
        errors++;
        if (errors <= 5) begin
          $display("MISMATCH word %0d: got  %h", words_seen, got);
          $display("                want %h", want);
        end
      end
    end
  end

  // run
  initial begin
    cycle = 0;
    errors = 0;
    words_seen = 0;
    decisions_taken = 0;
    repeat (4) @(posedge clk);
    rst_dsp_n <= 1'b1;
    while ((words_seen < word_count || decisions_taken < go_count) && cycle < TIMEOUT) begin
      @(posedge clk);
      cycle++;
    end
    repeat (50) @(posedge clk);
    if (busy)
      errors++;
    if (words_seen != word_count || errors != 0)
      $display("FAIL: %0d of %0d words, %0d errors, busy %0d, %0d cycles", words_seen, word_count, errors, busy, cycle);
    else
      $display("PASS: %0d words in %0d cycles", words_seen, cycle);
    $finish;
  end

endmodule
