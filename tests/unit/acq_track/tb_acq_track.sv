// Unit testbench for acq_track, against vectors from track_check.py.
`timescale 1ns / 1ps

module tb_acq_track;
  import demod_pkg::*;

  localparam int MAX_PASSES = 1024;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // vectors
  logic [112:0] headers [MAX_PASSES + 1];
  logic [159:0] bin_lines [MAX_PASSES * 64 + 1];
  logic [124:0] expects [MAX_PASSES + 1];
  int           pass_count;

  // unit ports
  logic             rst_dsp_n;
  logic             open;
  logic             clk_gated;
  logic             busy;
  logic             ls_clear_done;
  logic             ls_rd_req;
  logic [TAG_W-1:0] ls_rd_tag;
  logic             ls_rd_ack;
  logic [63:0]      ls_rd_data;
  logic             ring_ls_req;
  logic             ring_ls_write;
  logic [TAG_W-1:0] ring_ls_tag;
  logic [63:0]      ring_ls_wdata;
  logic             ring_ls_ack;
  logic [63:0]      ring_ls_rdata;
  logic             pass_ready;
  logic             bin_valid;
  logic [3:0][7:0]  bin_index;
  logic [3:0][31:0] bin_data;
  logic             bin_first;
  logic             bin_last;
  logic [1:0]       bin_trial;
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
  logic             wb_valid;
  logic [TAG_W-1:0] wb_tag;
  logic             found;
  logic             timing_limit;

  logic             out_request;
  logic             gate_jitter;
  logic             ring_agent_on;
  int               errors;
  int               cycle;

  acq_track dut (.*);

  // region gate as gate_ctrl drives it: demand, then one cycle to the ICG
  clock_gate u_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (1'b0),
    .gated_clk   (clk_gated)
  );

  always_ff @(posedge clk) begin
    open <= !rst_dsp_n || busy || out_request || ls_rd_req || ring_ls_req || !ls_clear_done
            || (gate_jitter && ($urandom % 4 == 0));
  end

  // The bench drives and samples on the falling edge, because the unit's
  // gated clock rises after the bench clock in the same time step.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    go_ready <= $urandom % 3 == 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // pulse monitor, sampling each cycle at its closing edge
  int wb_seen;
  int found_seen;
  int limit_seen;
  int go_seen;
  int front_acks;
  int ring_acks;
  logic [TAG_W-1:0] last_wb_tag;
  logic [15:0] seen_phase;
  logic [10:0] seen_slope;
  logic [12:0] seen_mean_slope;
  logic        seen_incoherent;
  logic        seen_scattered;
  logic        seen_side_step;
  logic        seen_side_late;
  logic [23:0] seen_go;
  int wb_cycle;
  int streaming_pass;
  int weigh_seen;
  int weigh_cycle;
  int acquire_seen;
  int leak_margin;
  int leak_wait;
  int last_bin_cycle;
  int longest_wait;
  int ring_ack_cycle;
  int front_ack_cycle;

  always @(posedge clk) begin
    if (bin_valid && bin_last)
      last_bin_cycle <= cycle;
    if (wb_valid && cycle - last_bin_cycle > longest_wait)
      longest_wait <= cycle - last_bin_cycle;
    if (wb_valid) begin
      wb_seen <= wb_seen + 1;
      last_wb_tag <= wb_tag;
      wb_cycle <= cycle;
    end
    if (found)
      found_seen <= found_seen + 1;
    if (timing_limit)
      limit_seen <= limit_seen + 1;
    if (go_valid && go_ready) begin
      go_seen <= go_seen + 1;
      seen_go <= {go_emit, go_cnt, go_est_valid, go_var_valid, go_tag, go_est_shift, go_var_shift};
    end
    if (ls_rd_ack) begin
      front_acks <= front_acks + 1;
      front_ack_cycle <= cycle;
      if (!ls_rd_req)
        fail("FRONT acknowledge without a request");
    end
    if (ring_ls_ack) begin
      ring_acks <= ring_acks + 1;
      ring_ack_cycle <= cycle;
      if (!ring_ls_req)
        fail("ring acknowledge without a request");
    end
    if ((wb_valid || found || timing_limit || ls_rd_ack || ring_ls_ack || pass_ready) && !open)
      fail("pulse or ready while the gate is closed");
    // leak of the pass in the loop, from the loop's start to its last step
    if (dut.u_acquire.weigh) begin
      weigh_seen <= weigh_seen + 1;
      weigh_cycle <= cycle;
      if (cycle - last_bin_cycle + 1 > leak_wait)
        leak_wait <= cycle - last_bin_cycle + 1;
    end
    if (dut.acquire_done)
      acquire_seen <= acquire_seen + 1;
    if (dut.u_phase.done && cycle - weigh_cycle - 1 < leak_margin)
      leak_margin <= cycle - weigh_cycle - 1;
    if ((dut.u_loop.start || dut.u_loop.step_ki || dut.u_loop.step_kt || dut.u_loop.step_t)
        && dut.u_loop.leak !== expects[streaming_pass + 1][124])
      fail($sformatf("pass %0d: leak %0d in the loop, expected %0d", streaming_pass, dut.u_loop.leak,
                     expects[streaming_pass + 1][124]));
    if (dut.u_phase.done) begin
      seen_phase <= dut.u_phase.phase;
      seen_slope <= dut.u_phase.slope;
      seen_mean_slope <= dut.u_phase.mean_slope;
      seen_incoherent <= dut.u_phase.incoherent;
      seen_scattered <= dut.u_phase.scattered;
      seen_side_step <= dut.u_phase.side_step;
      seen_side_late <= dut.u_phase.side_late;
    end
  end

  // loop-state access through the FRONT port
  task automatic front_read(input logic [TAG_W-1:0] tag, output logic [63:0] data);
    int waited;
    ls_rd_req <= 1'b1;
    ls_rd_tag <= tag;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail("FRONT read never acknowledged");
        break;
      end
    end while (!ls_rd_ack);
    data = ls_rd_data;
    @(negedge clk);
    ls_rd_req <= 1'b0;
    ls_rd_tag <= 'x;
  endtask

  task automatic ring_access(input logic write, input logic [TAG_W-1:0] tag, input logic [63:0] wdata,
                             output logic [63:0] rdata);
    int waited;
    ring_ls_req <= 1'b1;
    ring_ls_write <= write;
    ring_ls_tag <= tag;
    ring_ls_wdata <= wdata;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail("ring access never acknowledged");
        break;
      end
    end while (!ring_ls_ack);
    rdata = ring_ls_rdata;
    @(negedge clk);
    ring_ls_req <= 1'b0;
    ring_ls_wdata <= 'x;
  endtask

  // ring traffic on tags 64..95 during the passes, checked against a copy
  logic [63:0] shadow [64];

  task automatic ring_agent();
    logic [63:0] data;
    logic [63:0] value;
    int tag;
    while (ring_agent_on) begin
      tag = $urandom % 32;
      if ($urandom % 2 == 0) begin
        value = {$urandom, $urandom};
        ring_access(1'b1, 7'(64 + tag), value, data);
        shadow[tag] = value;
      end else begin
        ring_access(1'b0, 7'(64 + tag), '0, data);
        if (data !== shadow[tag])
          fail($sformatf("ring read of tag %0d gave %h, expected %h", 64 + tag, data, shadow[tag]));
      end
      repeat ($urandom % 6) @(negedge clk);
    end
  endtask

  // one FFT pass: out_request, wait for ready, 64 cycles of four bins
  task automatic send_pass(input int pass, input int stop_after);
    logic [112:0] header;
    header = headers[pass + 1];
    out_request <= 1'b1;
    do @(negedge clk); while (!pass_ready);
    for (int c = 0; c < 64; c++) begin
      logic [159:0] line;
      if (c == stop_after)
        return;
      if (c == 0)
        streaming_pass = pass;
      line = bin_lines[1 + pass * 64 + c];
      bin_valid <= 1'b1;
      bin_first <= c == 0;
      bin_last <= c == 63;
      bin_trial <= header[112:111];
      bin_info <= header[110:0];
      for (int lane = 0; lane < 4; lane++) begin
        bin_index[lane] <= line[128 + 8 * lane +: 8];
        bin_data[lane] <= line[32 * lane +: 32];
      end
      @(negedge clk);
    end
    bin_valid <= 1'b0;
    bin_first <= 1'b0;
    bin_last <= 1'b0;
    bin_index <= 'x;
    bin_data <= 'x;
    bin_info <= 'x;
    out_request <= 1'b0;
  endtask

  // expected results of a pass
  task automatic run_pass(input int pass);
    logic [124:0] expect_line;
    logic [63:0]  word;
    logic [TAG_W-1:0] tag;
    logic [39:0]  settings;
    int wb_before;
    int go_before;
    int found_before;
    int limit_before;
    int weigh_before;
    int acquire_before;
    logic acquiring;
    int waited;
    expect_line = expects[pass + 1];
    acquiring = headers[pass + 1][103:102] == MODE_ACQUIRE;
    weigh_before = weigh_seen;
    acquire_before = acquire_seen;
    tag = headers[pass + 1][110:104];
    settings = headers[pass + 1][39:0];
    wb_before = wb_seen;
    go_before = go_seen;
    found_before = found_seen;
    limit_before = limit_seen;
    send_pass(pass, 64);

    waited = 0;
    while (waited < TIMEOUT && !(!busy && (wb_seen - wb_before == int'(expect_line[64]))
                                 && (go_seen - go_before == int'(expect_line[65])))) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    if (waited >= TIMEOUT)
      fail($sformatf("pass %0d did not finish", pass));
    if (wb_seen - wb_before != int'(expect_line[64]))
      fail($sformatf("pass %0d: %0d write-back notices", pass, wb_seen - wb_before));
    if (go_seen - go_before != int'(expect_line[65]))
      fail($sformatf("pass %0d: %0d decisions", pass, go_seen - go_before));
    if (found_seen - found_before != int'(expect_line[72]))
      fail($sformatf("pass %0d: found pulses %0d", pass, found_seen - found_before));
    if (limit_seen - limit_before != int'(expect_line[73]))
      fail($sformatf("pass %0d: timing-limit pulses %0d", pass, limit_seen - limit_before));
    if (weigh_seen - weigh_before != int'(expect_line[65]))
      fail($sformatf("pass %0d: %0d leakage results", pass, weigh_seen - weigh_before));
    if (acquire_seen - acquire_before != int'(acquiring))
      fail($sformatf("pass %0d: %0d acquisition results", pass, acquire_seen - acquire_before));
    if (expect_line[65] && dut.u_acquire.leak !== expect_line[124])
      fail($sformatf("pass %0d: leak %0d, expected %0d", pass, dut.u_acquire.leak, expect_line[124]));
    if (expect_line[64] && last_wb_tag != tag)
      fail($sformatf("pass %0d: write-back tag %0d", pass, last_wb_tag));
    if (expect_line[65]) begin
      logic [23:0] go_expected;
      go_expected = {expect_line[66], expect_line[69:67], expect_line[70], expect_line[71], tag,
                     settings[27:24], settings[23:20]};
      if (seen_go !== go_expected)
        fail($sformatf("pass %0d: decision %h, expected %h", pass, seen_go, go_expected));
    end
    if (expect_line[106]) begin
      if (seen_phase !== expect_line[89:74])
        fail($sformatf("pass %0d: a = %0d, expected %0d", pass, seen_phase, expect_line[89:74]));
      if (16'(signed'(seen_slope)) !== expect_line[105:90])
        fail($sformatf("pass %0d: b = %0d, expected %0d", pass, $signed(seen_slope),
                       $signed(expect_line[105:90])));
      if (seen_mean_slope !== expect_line[119:107])
        fail($sformatf("pass %0d: bw = %0d, expected %0d", pass, $signed(seen_mean_slope),
                       $signed(expect_line[119:107])));
      if (seen_incoherent !== expect_line[120])
        fail($sformatf("pass %0d: incoherent %0d, expected %0d", pass, seen_incoherent, expect_line[120]));
      if (seen_scattered !== expect_line[121])
        fail($sformatf("pass %0d: scattered %0d, expected %0d", pass, seen_scattered, expect_line[121]));
      if (seen_side_step !== expect_line[122])
        fail($sformatf("pass %0d: side step %0d, expected %0d", pass, seen_side_step, expect_line[122]));
      if (seen_side_late !== expect_line[123])
        fail($sformatf("pass %0d: late side step %0d, expected %0d", pass, seen_side_late, expect_line[123]));
    end
    if (expect_line[64]) begin
      front_read(tag, word);
      if (word !== expect_line[63:0])
        fail($sformatf("pass %0d tag %0d: word %h, expected %h", pass, tag, word, expect_line[63:0]));
    end
  endtask

  // Passes of different streams sent as soon as the unit is ready, each
  // acquisition with its four trials, and every word read back at the end.
  task automatic run_back_to_back(input int first, input int groups);
    bit used [128];
    int starts [$];
    int lengths [$];
    int sent;
    int wb_before;
    int waited;
    logic [63:0] word;
    int pass;
    pass = first;
    while (pass < pass_count && starts.size() < groups) begin
      logic [TAG_W-1:0] tag;
      int length;
      tag = headers[pass + 1][110:104];
      length = 0;
      if (expects[pass + 1][65])
        length = 1;
      else if (headers[pass + 1][103:102] == MODE_ACQUIRE && headers[pass + 1][112:111] == 2'd0
               && pass + 3 < pass_count && headers[pass + 4][110:104] == tag && headers[pass + 4][112:111] == 2'd3)
        length = 4;
      if (length != 0 && !used[tag]) begin
        used[tag] = 1'b1;
        starts.push_back(pass);
        lengths.push_back(length);
      end
      pass += length == 0 ? 1 : length;
    end

    wb_before = wb_seen;
    sent = 0;
    foreach (starts[g]) begin
      for (int n = 0; n < lengths[g]; n++)
        send_pass(starts[g] + n, 64);
      sent++;
    end
    waited = 0;
    while (waited < TIMEOUT && (busy || wb_seen - wb_before != sent)) begin
      @(negedge clk);
      waited++;
    end
    if (wb_seen - wb_before != sent)
      fail($sformatf("back to back: %0d write-back notices for %0d streams", wb_seen - wb_before, sent));
    foreach (starts[g]) begin
      int last;
      last = starts[g] + lengths[g] - 1;
      front_read(headers[last + 1][110:104], word);
      if (word !== expects[last + 1][63:0])
        fail($sformatf("back to back: pass %0d tag %0d word %h, expected %h", last, headers[last + 1][110:104],
                       word, expects[last + 1][63:0]));
    end
    $display("%0d streams back to back from pass %0d", sent, first);
  endtask

  task automatic reset_unit(input int length);
    rst_dsp_n <= 1'b0;
    repeat (length) @(negedge clk);
    rst_dsp_n <= 1'b1;
  endtask

  task automatic check_all_clear(input int first, input int last);
    logic [63:0] word;
    for (int tag = first; tag <= last; tag++) begin
      front_read(7'(tag), word);
      if (word !== LS_CLEAR_WORD)
        fail($sformatf("tag %0d holds %h after the clear", tag, word));
    end
  endtask

  string folder;

  initial begin
    logic [63:0] word;
    logic [63:0] word2;
    int clear_cycle;

    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    $readmemh({folder, "/headers.hex"}, headers);
    $readmemh({folder, "/bins.hex"}, bin_lines);
    $readmemh({folder, "/expect.hex"}, expects);
    pass_count = int'(headers[0]);

    errors = 0;
    cycle = 0;
    longest_wait = 0;
    gate_jitter = 1'b1;
    ring_agent_on = 1'b0;
    rst_dsp_n = 1'b0;
    open = 1'b1;
    out_request = 1'b0;
    ls_rd_req = 1'b0;
    ring_ls_req = 1'b0;
    ring_ls_write = 1'b0;
    bin_valid = 1'b0;
    bin_first = 1'b0;
    bin_last = 1'b0;
    wb_seen = 0;
    weigh_seen = 0;
    weigh_cycle = 0;
    acquire_seen = 0;
    leak_margin = 1000000;
    leak_wait = 0;
    streaming_pass = 0;
    found_seen = 0;
    limit_seen = 0;
    go_seen = 0;
    front_acks = 0;
    ring_acks = 0;
    for (int i = 0; i < 64; i++)
      shadow[i] = LS_CLEAR_WORD;

    // clear after reset, with a ring read and a FRONT read in the first cycle
    repeat (3) @(negedge clk);
    rst_dsp_n <= 1'b1;
    @(negedge clk);
    fork
      begin
        @(negedge clk iff ls_clear_done);
        clear_cycle = cycle;
      end
      front_read(7'd5, word);
      ring_access(1'b0, 7'd6, '0, word2);
    join
    if (word !== LS_CLEAR_WORD || word2 !== LS_CLEAR_WORD)
      fail("reads during the clear did not return the clear word");
    if (!(ring_ack_cycle < front_ack_cycle && clear_cycle <= ring_ack_cycle))
      fail($sformatf("clear %0d, ring ack %0d, FRONT ack %0d out of order", clear_cycle, ring_ack_cycle,
                     front_ack_cycle));
    $display("clear done at cycle %0d", clear_cycle);
    check_all_clear(0, 127);

    // passes, with ring traffic alongside
    ring_agent_on = 1'b1;
    fork
      ring_agent();
      begin
        for (int pass = 0; pass < pass_count; pass++) begin
          run_pass(pass);
          repeat ($urandom % 20) @(negedge clk);
        end
        ring_agent_on = 1'b0;
      end
    join
    for (int tag = 0; tag < 32; tag++) begin
      front_read(7'(64 + tag), word);
      if (word !== shadow[tag])
        fail($sformatf("tag %0d holds %h after ring traffic, expected %h", 64 + tag, word, shadow[tag]));
    end
    check_all_clear(96, 127);
    $display("%0d passes done at cycle %0d", pass_count, cycle);

    // TRACK write-back, ring and FRONT requests in one cycle
    fork
      run_pass(pass_count - 1);
      begin
        @(negedge clk iff dut.write_start);
        @(negedge clk);
        ring_ls_req <= 1'b1;
        ring_ls_write <= 1'b0;
        ring_ls_tag <= 7'd70;
        ls_rd_req <= 1'b1;
        ls_rd_tag <= 7'd71;
        fork
          begin
            @(negedge clk iff ring_ls_ack);
            @(negedge clk);
            ring_ls_req <= 1'b0;
          end
          begin
            @(negedge clk iff ls_rd_ack);
            @(negedge clk);
            ls_rd_req <= 1'b0;
          end
        join
      end
    join
    if (!(wb_cycle < ring_ack_cycle && ring_ack_cycle < front_ack_cycle))
      fail($sformatf("write-back %0d, ring %0d, FRONT %0d not in priority order", wb_cycle, ring_ack_cycle,
                     front_ack_cycle));

    // reset in the middle of a pass, then the clear and a pass again
    begin
      int wb_before;
      wb_before = wb_seen;
      send_pass(0, 30);
      reset_unit(3);
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
      out_request <= 1'b0;
      @(negedge clk);
      if (ls_clear_done)
        fail("clear done still set after reset");
      check_all_clear(0, 127);
      if (wb_seen != wb_before)
        fail("write-back notice from a pass cut by reset");
      for (int pass = 0; pass < 8; pass++)
        run_pass(pass);
    end

    // no gating jitter: the gate opens only on demand
    gate_jitter = 1'b0;
    for (int pass = pass_count - 20; pass < pass_count; pass++)
      run_pass(pass);

    // back to back, with and without gating jitter
    for (int first = 0; first < pass_count; first += pass_count / 6) begin
      gate_jitter = first % 2 == 1;
      run_back_to_back(first, 32);
    end

    $display("front acks %0d, ring acks %0d, write-backs %0d, decisions %0d", front_acks, ring_acks, wb_seen,
             go_seen);
    $display("leak at most %0d cycles after bin_last, and at least %0d cycles before the loop's start", leak_wait,
             leak_margin);
    $display("longest time from bin_last to the write-back notice: %0d cycles", longest_wait);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
