// Ring node, access crossing, gate_ctrl and the clk_dsp reset copies against a
// small ring master.
`timescale 1ps / 1ps

module ring_gate_tb;
  import demod_pkg::*;

  localparam int DSP_HALF = 455;
  localparam int RING_HALF = 5000;

  // clocks and resets
  logic clk_dsp = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_dsp_pin_n = 1'b0;
  logic rst_ring_pin_n = 1'b0;
  logic test_mode = 1'b0;

  always #(DSP_HALF) clk_dsp = !clk_dsp;

  initial begin
    #(1300);
    forever #(RING_HALF) clk_ring = !clk_ring;
  end

  logic rst_dsp_n;
  logic rst_ring_n;

  reset_sync u_rst_dsp (
    .clk         (clk_dsp),
    .rst_async_n (rst_dsp_pin_n),
    .test_mode   (test_mode),
    .rst_n       (rst_dsp_n)
  );

  reset_sync u_rst_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_pin_n),
    .test_mode   (test_mode),
    .rst_n       (rst_ring_n)
  );

  // reset copies, as in the top
  logic rst_gate_n;

  reset_stage u_rst_gate (
    .clk         (clk_dsp),
    .rst_sync_n  (rst_dsp_n),
    .rst_async_n (rst_dsp_pin_n),
    .test_mode   (test_mode),
    .rst_n       (rst_gate_n)
  );

  // design
  logic             ring_in_valid = 1'b0;
  logic [31:0]      ring_in_data = '0;
  logic             ring_out_valid;
  logic [31:0]      ring_out_data;
  logic             cross_req;
  logic             cross_write;
  logic [11:0]      cross_addr;
  logic [31:0]      cross_wdata;
  logic             cross_ack;
  logic [31:0]      cross_rdata;
  logic             ring_clear_req;
  logic             ring_clear_ack;
  logic             dsp_clear_req;
  logic             dsp_clear_ack;
  logic             run;
  settings_t        settings;
  logic [4:0]       demand = '0;
  logic [4:0]       open;
  logic             ring_claim_req;
  logic [TAG_W-1:0] ring_claim_tag;
  logic             ring_claim_grant = 1'b0;
  logic             ring_claim_release;
  logic             ring_ls_req;
  logic             ring_ls_write;
  logic [TAG_W-1:0] ring_ls_tag;
  logic [63:0]      ring_ls_wdata;
  logic             ring_ls_ack = 1'b0;
  logic [63:0]      ring_ls_rdata = '0;
  logic             ls_clear_done = 1'b1;
  logic [4:0]       events = '0;

  ring_node u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata),
    .ring_clear_req (ring_clear_req),
    .ring_clear_ack (ring_clear_ack),
    .dsp_clear_req  (dsp_clear_req),
    .dsp_clear_ack  (dsp_clear_ack)
  );

  // regions, each with its own reset copy behind its gate
  logic [4:0] region_rst_n;
  logic [4:0] region_clk;

  for (genvar i = 0; i < 5; i++) begin : g_region
    reset_stage u_rst (
      .clk         (clk_dsp),
      .rst_sync_n  (rst_dsp_n),
      .rst_async_n (rst_dsp_pin_n),
      .test_mode   (test_mode),
      .rst_n       (region_rst_n[i])
    );

    clock_gate u_cg (
      .clk         (clk_dsp),
      .enable      (open[i]),
      .test_enable (1'b0),
      .gated_clk   (region_clk[i])
    );
  end

  gate_ctrl u_gate_ctrl (
    .clk                (clk_dsp),
    .rst_dsp_n          (rst_gate_n),
    .test_enable        (1'b0),
    .cross_req          (cross_req),
    .cross_write        (cross_write),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_ack          (cross_ack),
    .cross_rdata        (cross_rdata),
    .ring_clear_req     (ring_clear_req),
    .ring_clear_ack     (ring_clear_ack),
    .dsp_clear_req      (dsp_clear_req),
    .dsp_clear_ack      (dsp_clear_ack),
    .run                (run),
    .settings           (settings),
    .demand             (demand),
    .open               (open),
    .ring_claim_req     (ring_claim_req),
    .ring_claim_tag     (ring_claim_tag),
    .ring_claim_grant   (ring_claim_grant),
    .ring_claim_release (ring_claim_release),
    .ring_ls_req        (ring_ls_req),
    .ring_ls_write      (ring_ls_write),
    .ring_ls_tag        (ring_ls_tag),
    .ring_ls_wdata      (ring_ls_wdata),
    .ring_ls_ack        (ring_ls_ack),
    .ring_ls_rdata      (ring_ls_rdata),
    .ls_clear_done      (ls_clear_done),
    .burst_accepted     (events[0]),
    .burst_dropped      (events[1]),
    .symbol_sent        (events[2]),
    .found              (events[3]),
    .timing_limit       (events[4])
  );

  localparam logic [31:0] LOOP_GAIN_RESET = {20'd0, KT_RESET, KI_RESET, KP_RESET};
  localparam logic [31:0] SMOOTH_RESET = {24'd0, VAR_SHIFT_RESET, EST_SHIFT_RESET};

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // FRONT and TRACK stand-ins
  int          grant_delay = 20;
  int          ls_delay = 10;
  logic [63:0] loop_state [N_STREAMS];
  logic        claimed = 1'b0;
  logic [6:0]  claimed_tag;
  int          releases = 0;
  int          ls_writes = 0;
  int          dsp_starts = 0;

  initial begin
    for (int i = 0; i < N_STREAMS; i++)
      loop_state[i] = {32'h1000_0000 + i, 32'h0000_5000 + i};
  end

  always @(posedge clk_dsp) begin
    if (!region_rst_n[0]) begin
      claimed = 1'b0;
    end else begin
      if (ring_claim_release) begin
        if (!claimed)
          fail("release without a claim");
        claimed = 1'b0;
        releases++;
      end
      if (u_gate_ctrl.access_start)
        dsp_starts++;
    end
  end

  initial begin
    forever begin
      @(posedge clk_dsp);
      if (region_rst_n[0] && ring_claim_req && !claimed) begin
        for (int i = 0; i < grant_delay && region_rst_n[0]; i++)
          @(posedge clk_dsp);
        if (region_rst_n[0]) begin
          #50;
          ring_claim_grant = 1'b1;
          claimed_tag = ring_claim_tag;
          @(posedge clk_dsp);
          claimed = 1'b1;
          #50;
          ring_claim_grant = 1'b0;
        end
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk_dsp);
      if (region_rst_n[2] && ring_ls_req) begin
        if (!claimed || claimed_tag != ring_ls_tag)
          fail("loop-state access without the stream claimed");
        for (int i = 0; i < ls_delay && region_rst_n[2]; i++)
          @(posedge clk_dsp);
        if (region_rst_n[2]) begin
          #50;
          ring_ls_ack = 1'b1;
          ring_ls_rdata = loop_state[ring_ls_tag];
          if (ring_ls_write) begin
            loop_state[ring_ls_tag] = ring_ls_wdata;
            ls_writes++;
          end
          @(posedge clk_dsp);
          #50;
          ring_ls_ack = 1'b0;
        end
      end
    end
  end

  // ring output monitor
  int          ring_cycle = 0;
  logic [31:0] out_header [$];
  logic [31:0] out_data [$];
  int          out_cycle [$];
  logic        out_prev_valid = 1'b0;
  logic        out_in_packet = 1'b0;
  int          out_idle_run = 2;
  logic [31:0] pending_header;
  int          pending_cycle;
  logic [31:0] lone_header [$];
  int          lone_cycle [$];

  always @(posedge clk_ring) begin
    ring_cycle++;
    if ($test$plusargs("trace") && (ring_out_valid || ring_in_valid))
      $display("%0t cycle %0d in %b %h out %b %h state %0d delayed %b open %b", $time, ring_cycle - 1, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, u_ring.state, u_ring.delayed, u_ring.cross_open);
    if (ring_out_valid) begin
      if (!out_prev_valid) begin
        if (out_idle_run < 2)
          fail($sformatf("ring output gap of %0d idle slots", out_idle_run));
        pending_header = ring_out_data;
        pending_cycle = ring_cycle - 1;
        out_in_packet = 1'b1;
      end else if (out_in_packet) begin
        out_header.push_back(pending_header);
        out_data.push_back(ring_out_data);
        out_cycle.push_back(pending_cycle);
        out_in_packet = 1'b0;
      end else begin
        fail("ring output packet longer than two words");
      end
      out_idle_run = 0;
    end else begin
      if (out_in_packet && rst_ring_n) begin
        lone_header.push_back(pending_header);
        lone_cycle.push_back(pending_cycle);
      end
      out_in_packet = 1'b0;
      out_idle_run++;
    end
    out_prev_valid = ring_out_valid;
  end

  // ring master
  int sent_cycle;

  task automatic send_lone(input logic [31:0] word);
    @(posedge clk_ring);
    #100;
    ring_in_valid = 1'b1;
    ring_in_data = word;
    sent_cycle = ring_cycle;
    @(posedge clk_ring);
    #100;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (2) @(posedge clk_ring);
  endtask

  task automatic send(input logic [31:0] header, input logic [31:0] data);
    @(posedge clk_ring);
    #100;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    sent_cycle = ring_cycle;
    @(posedge clk_ring);
    #100;
    ring_in_data = data;
    @(posedge clk_ring);
    #100;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(posedge clk_ring);
  endtask

  function automatic logic [31:0] header(input logic [3:0] node, input logic [3:0] op, input logic [7:0] seq, input logic [11:0] addr);
    return {node, op, seq, 4'd0, addr};
  endfunction

  // Waits for the response with this sequence number, other packets stay queued.
  task automatic wait_response(input logic [7:0] seq, input int limit, output logic [31:0] rsp_header, output logic [31:0] rsp_data, output int latency);
    int found_at;
    found_at = -1;
    for (int t = 0; t < limit && found_at < 0; t++) begin
      @(posedge clk_ring);
      for (int i = 0; i < out_header.size(); i++) begin
        if (found_at < 0 && out_header[i][31:28] == NODE_ID && out_header[i][27] && out_header[i][23:16] == seq) begin
          found_at = i;
        end
      end
    end
    if (found_at < 0) begin
      rsp_header = '1;
      rsp_data = '1;
      latency = -1;
      return;
    end
    rsp_header = out_header[found_at];
    rsp_data = out_data[found_at];
    latency = out_cycle[found_at] - sent_cycle;
    out_header.delete(found_at);
    out_data.delete(found_at);
    out_cycle.delete(found_at);
  endtask

  logic [7:0] seq = 8'd0;

  task automatic access(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] status, input logic [31:0] rdata, input string what);
    logic [31:0] rsp_header;
    logic [31:0] rsp_data;
    int          latency;
    seq++;
    send(header(NODE_ID, op, seq, addr), wdata);
    wait_response(seq, 400, rsp_header, rsp_data, latency);
    if (latency < 0) begin
      fail({what, ": no response"});
      return;
    end
    if (rsp_header != {NODE_ID, op | 4'h8, seq, status, addr})
      fail($sformatf("%s: response header %h, status %0d wanted", what, rsp_header, status));
    if (rsp_data != rdata)
      fail($sformatf("%s: response data %h, %h wanted", what, rsp_data, rdata));
    if (status != ST_DONE && latency != 2)
      fail($sformatf("%s: refusal %0d cycles after the request", what, latency));
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] value);
    access(OP_WRITE, addr, value, ST_DONE, 32'd0, $sformatf("write %h", addr));
  endtask

  task automatic read_reg(input logic [11:0] addr, input logic [31:0] value);
    access(OP_READ, addr, 32'd0, ST_DONE, value, $sformatf("read %h", addr));
  endtask

  task automatic wait_open;
    int tries;
    logic [31:0] rsp_header;
    logic [31:0] rsp_data;
    int          latency;
    tries = 0;
    do begin
      seq++;
      send(header(NODE_ID, OP_READ, seq, REG_ID), 32'd0);
      wait_response(seq, 400, rsp_header, rsp_data, latency);
      tries++;
    end while (rsp_header[15:12] == ST_RESET && tries < 50);
    if (rsp_header[15:12] != ST_DONE)
      fail("crossing never reopened");
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    repeat (cycles) @(posedge clk_ring);
    if (out_header.size() != 0) begin
      fail($sformatf("%s: %0d unexpected packets, first %h", what, out_header.size(), out_header[0]));
      out_header.delete();
      out_data.delete();
      out_cycle.delete();
    end
    if (lone_header.size() != 0) begin
      fail($sformatf("%s: lone header %h on the output", what, lone_header[0]));
      lone_header.delete();
      lone_cycle.delete();
    end
  endtask

  task automatic expect_lone(input logic [31:0] word, input string what);
    repeat (6) @(posedge clk_ring);
    if (lone_header.size() != 1 || lone_header[0] != word || lone_cycle[0] - sent_cycle != 2)
      fail($sformatf("%s: not forwarded alone two cycles later", what));
    lone_header.delete();
    lone_cycle.delete();
    expect_quiet(0, what);
  endtask

  // Pulses clk_dsp reset for the given time, starting 2 ns after a clk_ring edge.
  task automatic pulse_dsp_reset(input int width);
    @(posedge clk_ring);
    #(2000);
    rst_dsp_pin_n = 1'b0;
    #(width);
    rst_dsp_pin_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(posedge clk_ring);
    #(3000);
    rst_ring_pin_n = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    #(3000);
    rst_ring_pin_n = 1'b1;
  endtask

  // reset and gate enable checks on clk_dsp
  always @(posedge clk_dsp) begin
    if (!rst_gate_n && open !== 5'b11111 && u_gate_ctrl.reset_hold_count[0] === 1'b0 && $time > 5000)
      fail($sformatf("region enables %b during reset", open));
  end

  // Every copy is the synchronizer's output one cycle later. Each region must
  // be clocked at every edge of its reset but the first, and at least once.
  logic       sync_last = 1'b0;
  logic [4:0] region_seen_n = '1;
  int         free_reset_edges [5];
  int         region_reset_edges [5];
  int         region_resets [5];

  always @(negedge clk_dsp) begin
    if (!test_mode && $time > 10000) begin
      if (region_rst_n !== {5{sync_last}} || rst_gate_n !== sync_last)
        fail($sformatf("reset copies %b %b, synchronizer was %b", region_rst_n, rst_gate_n, sync_last));
      for (int i = 0; i < 5; i++) begin
        if (!region_seen_n[i] && region_rst_n[i]) begin
          if (region_reset_edges[i] < 1 || region_reset_edges[i] < free_reset_edges[i] - 1)
            fail($sformatf("region %0d clocked at %0d of %0d reset edges", i, region_reset_edges[i], free_reset_edges[i]));
          region_resets[i]++;
          free_reset_edges[i] = 0;
          region_reset_edges[i] = 0;
        end
      end
    end
    sync_last = rst_dsp_n;
    region_seen_n = region_rst_n;
  end

  always @(posedge clk_dsp) begin
    for (int i = 0; i < 5; i++)
      if (region_seen_n[i] === 1'b0)
        free_reset_edges[i]++;
  end

  for (genvar i = 0; i < 5; i++) begin : g_region_check
    always @(posedge region_clk[i]) begin
      if (region_seen_n[i] === 1'b0)
        region_reset_edges[i]++;
    end
  end

  task automatic check_open(input logic [4:0] value, input string what);
    repeat (2) @(posedge clk_dsp);
    #1;
    if (open !== value)
      fail($sformatf("%s: enables %b, %b wanted", what, open, value));
  endtask

  // foreign traffic during an access
  task automatic foreign_burst(input int packets);
    logic [31:0] rsp_header;
    logic [31:0] rsp_data;
    int          latency;
    for (int i = 0; i < packets; i++) begin
      send(header(4'd2, OP_READ, 8'hC0 + 8'(i), 12'h040 + 12'(i)), 32'hF00D_0000 + i);
    end
    for (int i = 0; i < packets; i++) begin
      int index;
      index = -1;
      for (int k = 0; k < out_header.size(); k++)
        if (index < 0 && out_header[k] == header(4'd2, OP_READ, 8'hC0 + 8'(i), 12'h040 + 12'(i)))
          index = k;
      if (index < 0) begin
        repeat (12) @(posedge clk_ring);
        for (int k = 0; k < out_header.size(); k++)
          if (index < 0 && out_header[k] == header(4'd2, OP_READ, 8'hC0 + 8'(i), 12'h040 + 12'(i)))
            index = k;
      end
      if (index < 0) begin
        fail($sformatf("foreign packet %0d not forwarded", i));
      end else begin
        if (out_data[index] != 32'hF00D_0000 + i)
          fail($sformatf("foreign packet %0d data changed", i));
        out_header.delete(index);
        out_data.delete(index);
        out_cycle.delete(index);
      end
    end
  endtask

  initial begin
    logic [31:0] rsp_header;
    logic [31:0] rsp_data;
    int          latency;
    int          starts;
    logic [7:0]  first_seq;

    // power-on reset, both domains
    #(30000);
    rst_dsp_pin_n = 1'b1;
    check_open(5'b11111, "two cycles after reset");
    repeat (3) @(posedge clk_dsp);
    check_open(5'b00000, "idle after reset hold");
    rst_ring_pin_n = 1'b1;

    // first request after the ring reset is refused in reset
    @(posedge clk_ring);
    @(posedge clk_ring);
    access(OP_READ, REG_ID, 32'd0, ST_RESET, 32'd0, "first request after ring reset");
    wait_open();
    $display("crossing open at %0t", $time);

    // reset values
    read_reg(REG_ID, ID_VALUE);
    read_reg(REG_CTRL, 32'h1);
    read_reg(REG_LOOP_GAIN, LOOP_GAIN_RESET);
    read_reg(REG_SMOOTH, SMOOTH_RESET);
    read_reg(REG_ACQ_THRESH, 32'h02000);
    read_reg(REG_GATE_CFG, 32'h100);
    read_reg(REG_LS_CMD, 32'h0);
    read_reg(REG_LS_DATA_LO, 32'h0);
    read_reg(REG_LS_DATA_HI, 32'h0);
    for (int i = 0; i < 5; i++)
      read_reg(REG_CNT_ACCEPTED + 12'(i), 32'h0);
    read_reg(REG_STATUS, 32'h1);

    // writes and readback
    write_reg(REG_SMOOTH, 32'hFFFF_FF45);
    read_reg(REG_SMOOTH, 32'h45);
    if (settings.est_shift != 4'h5 || settings.var_shift != 4'h4)
      fail("SMOOTH not applied to the settings");
    write_reg(REG_LOOP_GAIN, 32'h0000_0ABC);
    read_reg(REG_LOOP_GAIN, 32'hABC);
    if (settings.kp != 4'hC || settings.ki != 4'hB || settings.kt != 4'hA)
      fail("LOOP_GAIN not applied to the settings");
    write_reg(REG_ACQ_THRESH, 32'hFFF1_2345);
    read_reg(REG_ACQ_THRESH, 32'h1_2345);
    write_reg(REG_CTRL, 32'h0);
    read_reg(REG_CTRL, 32'h0);
    if (run)
      fail("CTRL.run not cleared");
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_ID, 32'h1234_5678);
    read_reg(REG_ID, ID_VALUE);
    write_reg(REG_CNT_SYMBOLS, 32'h77);
    read_reg(REG_CNT_SYMBOLS, 32'h0);

    // no such register, refused in its own slots
    access(OP_READ, 12'h006, 32'd0, ST_BADADDR, 32'd0, "read of 0x006");
    access(OP_WRITE, 12'h016, 32'h5, ST_BADADDR, 32'd0, "write of 0x016");
    access(OP_READ, 12'h800, 32'd0, ST_BADADDR, 32'd0, "read of 0x800");

    // packets for other nodes and responses pass unchanged, two cycles later
    send(header(4'd2, OP_WRITE, 8'h33, 12'h001), 32'hCAFE_0001);
    repeat (6) @(posedge clk_ring);
    if (out_header.size() != 1 || out_header[0] != header(4'd2, OP_WRITE, 8'h33, 12'h001) || out_data[0] != 32'hCAFE_0001 || out_cycle[0] - sent_cycle != 2)
      fail("packet for node 2 not forwarded two cycles later");
    out_header.delete();
    out_data.delete();
    out_cycle.delete();
    send({NODE_ID, OP_READ_RESP, 8'h44, ST_DONE, 12'h003}, 32'h1111_2222);
    repeat (6) @(posedge clk_ring);
    if (out_header.size() != 1 || out_header[0] != {NODE_ID, OP_READ_RESP, 8'h44, ST_DONE, 12'h003} || out_cycle[0] - sent_cycle != 2)
      fail("response addressed to node 1 not forwarded");
    out_header.delete();
    out_data.delete();
    out_cycle.delete();

    // lone headers, forwarded as they came unless they are requests to us
    send_lone(header(4'd2, OP_WRITE, 8'h35, 12'h001));
    expect_lone(header(4'd2, OP_WRITE, 8'h35, 12'h001), "lone header for node 2");
    send_lone({NODE_ID, OP_READ_RESP, 8'h45, ST_DONE, 12'h003});
    expect_lone({NODE_ID, OP_READ_RESP, 8'h45, ST_DONE, 12'h003}, "lone response header for node 1");
    send_lone({NODE_ID, 4'd3, 8'h46, 4'd0, REG_ID});
    expect_lone({NODE_ID, 4'd3, 8'h46, 4'd0, REG_ID}, "lone header for node 1 with an unknown op");

    // lone requests to us, dropped without a response or an access
    starts = dsp_starts;
    send_lone(header(NODE_ID, OP_READ, 8'h90, REG_ID));
    expect_quiet(20, "lone read request");
    send_lone(header(NODE_ID, OP_WRITE, 8'h91, REG_SMOOTH));
    expect_quiet(20, "lone write request");
    send_lone(header(NODE_ID, OP_READ, 8'h92, 12'h006));
    expect_quiet(20, "lone request for a missing register");
    if (dsp_starts != starts)
      fail("a lone request started an access");
    read_reg(REG_SMOOTH, 32'h45);

    // counters
    repeat (3) begin
      @(posedge clk_dsp);
      #50;
      events = 5'b00001;
      @(posedge clk_dsp);
      #50;
      events = 5'b00000;
    end
    repeat (2) begin
      @(posedge clk_dsp);
      #50;
      events = 5'b11010;
      @(posedge clk_dsp);
      #50;
      events = 5'b00000;
    end
    read_reg(REG_CNT_ACCEPTED, 32'd3);
    read_reg(REG_CNT_DROPPED, 32'd2);
    read_reg(REG_CNT_SYMBOLS, 32'd0);
    read_reg(REG_CNT_FOUND, 32'd2);
    read_reg(REG_CNT_TLIM, 32'd2);

    // loop-state write and read through LS_CMD
    write_reg(REG_LS_DATA_LO, 32'h89AB_CDEF);
    write_reg(REG_LS_DATA_HI, 32'h0123_4567);
    write_reg(REG_LS_CMD, 32'h105);
    if (loop_state[5] != 64'h0123_4567_89AB_CDEF)
      fail("loop-state write not done before its response");
    if (releases != 1 || claimed)
      fail("stream not released before the LS_CMD response");
    read_reg(REG_LS_CMD, 32'h105);
    write_reg(REG_LS_CMD, 32'h009);
    read_reg(REG_LS_DATA_LO, loop_state[9][31:0]);
    read_reg(REG_LS_DATA_HI, loop_state[9][63:32]);
    read_reg(REG_LS_CMD, 32'h009);

    // busy refusal of a second request, and foreign traffic around the response
    grant_delay = 60;
    seq++;
    first_seq = seq;
    send(header(NODE_ID, OP_WRITE, seq, REG_LS_CMD), 32'h107);
    access(OP_READ, REG_ID, 32'd0, ST_BUSY, 32'd0, "second request during an access");
    send_lone(header(NODE_ID, OP_READ, 8'h93, REG_ID));
    foreign_burst(6);
    wait_response(first_seq, 400, rsp_header, rsp_data, latency);
    if (rsp_header != {NODE_ID, OP_WRITE_RESP, first_seq, ST_DONE, REG_LS_CMD})
      fail($sformatf("LS_CMD response %h", rsp_header));
    expect_quiet(4, "lone request during an access");
    grant_delay = 20;
    foreign_burst(3);
    read_reg(REG_LS_CMD, 32'h107);

    // gate enables
    check_open(5'b00000, "auto gating with no demand");
    demand = 5'b10100;
    check_open(5'b10100, "demand");
    demand = 5'b00000;
    check_open(5'b00000, "demand removed");
    write_reg(REG_GATE_CFG, 32'h105);
    check_open(5'b00101, "force open FRONT and TRACK");
    read_reg(REG_STATUS, 32'h0B);
    write_reg(REG_GATE_CFG, 32'h000);
    check_open(5'b11111, "automatic gating off");
    read_reg(REG_STATUS, 32'h3F);
    write_reg(REG_GATE_CFG, 32'h100);
    check_open(5'b00000, "automatic gating on again");

    // The review case: an odd number of accesses leaves both toggles at 1,
    // then a 5 ns clk_dsp reset that no clk_ring edge sees.
    write_reg(REG_LOOP_GAIN, 32'h0000_0555);
    if (cross_req !== 1'b1)
      write_reg(REG_LOOP_GAIN, 32'h0000_0555);
    if (cross_req !== 1'b1 || cross_ack !== 1'b1)
      fail("toggles not both 1 before the short reset");
    starts = dsp_starts;
    pulse_dsp_reset(5000);
    repeat (4) @(posedge clk_dsp);
    if (open !== 5'b11111)
      fail("enables not open after a short reset");
    repeat (30) @(posedge clk_ring);
    if (dsp_starts != starts)
      fail("the last ring write was repeated after a short clk_dsp reset");
    expect_quiet(2, "short clk_dsp reset while idle");
    wait_open();
    read_reg(REG_LOOP_GAIN, LOOP_GAIN_RESET);
    read_reg(REG_SMOOTH, SMOOTH_RESET);

    // clk_dsp reset of 5 ns during an LS_CMD access
    grant_delay = 200;
    seq++;
    send(header(NODE_ID, OP_WRITE, seq, REG_LS_CMD), 32'h10A);
    starts = dsp_starts;
    repeat (3) @(posedge clk_ring);
    pulse_dsp_reset(5000);
    wait_response(seq, 100, rsp_header, rsp_data, latency);
    if (rsp_header != {NODE_ID, OP_WRITE_RESP, seq, ST_ABORT, REG_LS_CMD})
      fail($sformatf("LS_CMD during clk_dsp reset answered %h", rsp_header));
    repeat (40) @(posedge clk_ring);
    if (dsp_starts != starts + 1)
      fail($sformatf("%0d accesses started for one request", dsp_starts - starts));
    expect_quiet(2, "after the aborted access");
    grant_delay = 20;
    wait_open();
    read_reg(REG_LS_CMD, 32'h0);

    // clk_dsp reset during a plain write, at several offsets
    for (int offset = 0; offset < 6; offset++) begin
      seq++;
      send(header(NODE_ID, OP_WRITE, seq, REG_SMOOTH), 32'h77);
      repeat (offset) @(posedge clk_ring);
      pulse_dsp_reset(5000);
      wait_response(seq, 100, rsp_header, rsp_data, latency);
      if (rsp_header[15:12] != ST_ABORT && rsp_header[15:12] != ST_DONE)
        fail($sformatf("write during clk_dsp reset answered %h", rsp_header));
      if (offset == 0 && rsp_header[15:12] != ST_ABORT)
        fail("write reset at once not aborted");
      expect_quiet(20, "after a write during clk_dsp reset");
      wait_open();
      read_reg(REG_SMOOTH, SMOOTH_RESET);
    end

    // clk_ring reset during an LS_CMD access
    write_reg(REG_SMOOTH, 32'h56);
    grant_delay = 200;
    seq++;
    send(header(NODE_ID, OP_WRITE, seq, REG_LS_CMD), 32'h10B);
    starts = dsp_starts;
    repeat (2) @(posedge clk_ring);
    pulse_ring_reset(3);
    access(OP_READ, REG_ID, 32'd0, ST_RESET, 32'd0, "first request after a ring reset");
    wait_response(seq, 100, rsp_header, rsp_data, latency);
    if (latency >= 0)
      fail("response sent for an access abandoned by a ring reset");
    grant_delay = 20;
    wait_open();
    if (dsp_starts != starts + 2)
      fail($sformatf("%0d accesses started across a ring reset", dsp_starts - starts));
    read_reg(REG_SMOOTH, 32'h56);
    read_reg(REG_LS_CMD, 32'h10B);
    expect_quiet(20, "after the ring reset");

    // clk_ring reset during a plain read
    seq++;
    send(header(NODE_ID, OP_READ, seq, REG_SMOOTH), 32'h0);
    pulse_ring_reset(2);
    wait_open();
    read_reg(REG_SMOOTH, 32'h56);
    expect_quiet(20, "after the second ring reset");

    // long clk_dsp reset, with regions closed beforehand
    check_open(5'b00000, "closed before reset");
    @(posedge clk_dsp);
    rst_dsp_pin_n = 1'b0;
    repeat (3) @(posedge clk_dsp);
    check_open(5'b11111, "open in reset");
    repeat (20) @(posedge clk_dsp);
    rst_dsp_pin_n = 1'b1;
    repeat (3) @(posedge clk_dsp);
    check_open(5'b00000, "closed after the reset hold");
    access(OP_READ, REG_ID, 32'd0, ST_RESET, 32'd0, "request during the reopen");
    wait_open();
    read_reg(REG_CNT_ACCEPTED, 32'd0);
    read_reg(REG_ID, ID_VALUE);

    // lone request while clk_dsp is held in reset
    @(posedge clk_dsp);
    rst_dsp_pin_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    send_lone(header(NODE_ID, OP_READ, 8'h94, REG_ID));
    expect_quiet(10, "lone request while clk_dsp is in reset");
    rst_dsp_pin_n = 1'b1;
    wait_open();

    // shortest clk_dsp reset, two cycles, with regions closed
    write_reg(REG_SMOOTH, 32'h67);
    check_open(5'b00000, "closed before the shortest reset");
    @(posedge clk_dsp);
    #100;
    rst_dsp_pin_n = 1'b0;
    #(2 * 2 * DSP_HALF);
    rst_dsp_pin_n = 1'b1;
    repeat (8) @(posedge clk_dsp);
    check_open(5'b00000, "closed after the shortest reset");
    wait_open();
    read_reg(REG_SMOOTH, SMOOTH_RESET);
    for (int i = 0; i < 5; i++)
      if (region_resets[i] != 12)
        fail($sformatf("region %0d saw %0d resets, 12 wanted", i, region_resets[i]));

    // test mode passes the pin straight to every copy
    test_mode = 1'b1;
    @(negedge clk_dsp);
    rst_dsp_pin_n = 1'b0;
    #1;
    if (region_rst_n !== 5'b00000 || rst_gate_n !== 1'b0)
      fail("reset copies do not follow the pin in test mode");
    rst_dsp_pin_n = 1'b1;
    #1;
    if (region_rst_n !== 5'b11111 || rst_gate_n !== 1'b1)
      fail("reset copies do not follow the pin in test mode");
    test_mode = 1'b0;
    repeat (4) @(posedge clk_dsp);

    expect_quiet(20, "end of test");
    if (errors == 0)
      $display("PASS ring_gate_tb");
    else
      $display("FAIL ring_gate_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL ring_gate_tb: timeout");
    $finish;
  end

endmodule
