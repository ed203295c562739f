`timescale 1ns/1ps

module aisle_demod_tb;
  import demod_pkg::*;

  localparam int BURST_MEM_WORDS = 1 << 19;
  localparam int EXPECT_MEM_WORDS = 1 << 15;
  localparam int SCRIPT_MEM_WORDS = 1 << 13;
  localparam int MAX_SYMBOLS = 8192;
  localparam int MAX_BURSTS = 8192;
  localparam real FE_PERIOD = 2.712;
  localparam real RING_PERIOD = 10.0;
  localparam int FORWARD_DELAY = 2;
  localparam int FORWARD_DELAY_MAX = 6;
  localparam int RING_TIMEOUT_CYCLES = 8000;
  localparam int MAX_REPORTED_ERRORS = 40;
  localparam logic [31:0] LOOP_GAIN_DEFAULT = {20'd0, KT_RESET, KI_RESET, KP_RESET};
  localparam logic [31:0] SMOOTH_DEFAULT = {24'd0, VAR_SHIFT_RESET, EST_SHIFT_RESET};
  localparam logic [31:0] ACQ_THRESH_DEFAULT = {12'd0, ACQ_THRESH_RESET};
  localparam logic [31:0] GATE_CFG_DEFAULT = 32'h100;

  // smp_ready and sb_valid are cleared from the reset synchronizer's
  // output, which follows the pin two edges late, and leave through a port
  // register. With test_mode at 1 the synchronizers pass the pins straight
  // through, so a reset shows at every port from the second edge.
  localparam int RESET_SEEN_EDGE = 4;
  localparam int TEST_RESET_SEEN_EDGE = 2;

  typedef struct packed {
    int burst_base;
    int burst_count;
    int expect_base;
    int expect_count;
    int ring_base;
    int ring_count;
    int final_base;
    int final_count;
  } case_t;

  // ports
  logic clk_dsp = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [31:0] smp_data = '0;
  logic [TAG_W-1:0] smp_tag = '0;
  logic smp_last = 1'b0;

  logic sb_valid;
  logic sb_ready = 1'b1;
  logic [127:0] sb_data;
  logic [TAG_W-1:0] sb_tag;
  logic sb_last;

  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  aisle_demod dut (
    .clk_dsp        (clk_dsp),
    .clk_fe         (clk_fe),
    .clk_ring       (clk_ring),
    .rst_dsp_n      (rst_dsp_n),
    .rst_fe_n       (rst_fe_n),
    .rst_ring_n     (rst_ring_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_tag        (smp_tag),
    .smp_last       (smp_last),
    .sb_valid       (sb_valid),
    .sb_ready       (sb_ready),
    .sb_data        (sb_data),
    .sb_tag         (sb_tag),
    .sb_last        (sb_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic int reset_seen_edge();
    return test_mode ? TEST_RESET_SEEN_EDGE : RESET_SEEN_EDGE;
  endfunction

  // soft-bit range
  int range_words = 0;
  int range_lower_llrs = 0;
  int range_minus_128_llrs = 0;

  // error reporting
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED_ERRORS)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("soft-bit range: %0d offered words judged, %0d LLRs at -127, %0d at -128",
             range_words, range_lower_llrs, range_minus_128_llrs);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // clocks
  real dsp_period = 0.909;

  initial begin : dsp_clock
    real high_time;
    void'($value$plusargs("period_ns=%f", dsp_period));
    high_time = $floor(dsp_period * 500.0 + 0.5) / 1000.0;
    #0.137;
    forever begin
      clk_dsp = 1'b1;
      #(high_time);
      clk_dsp = 1'b0;
      #(dsp_period - high_time);
    end
  end

  // clk_fe is written once before the first delay. With tracing on, Verilator
  // 5.046 stops with an internal error (V3Localize) if this process first
  // writes it after a delay.
  initial begin : fe_clock
    clk_fe = 1'b0;
    #0.611;
    forever begin
      clk_fe = 1'b1;
      #1.356;
      clk_fe = 1'b0;
      #1.356;
    end
  end

  initial begin : ring_clock
    #3.419;
    forever begin
      clk_ring = 1'b1;
      #5.0;
      clk_ring = 1'b0;
      #5.0;
    end
  end

  // case files
  logic [39:0] burst_mem [BURST_MEM_WORDS];
  logic [135:0] expect_mem [EXPECT_MEM_WORDS];
  logic [47:0] script_mem [SCRIPT_MEM_WORDS];
  int burst_fill = 0;
  int expect_fill = 0;
  int script_fill = 0;
  string case_root = "tests/cases";

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  typedef enum int {BURST_FILE, EXPECT_FILE, SCRIPT_FILE} file_kind_t;

  // The first entry of a case file is its entry count.
  task automatic load_file(input string path, input file_kind_t kind, output int base, output int count);
    int fill;
    int limit;
    count = 0;
    case (kind)
      BURST_FILE: begin
        fill = burst_fill;
        limit = BURST_MEM_WORDS;
      end
      EXPECT_FILE: begin
        fill = expect_fill;
        limit = EXPECT_MEM_WORDS;
      end
      default: begin
        fill = script_fill;
        limit = SCRIPT_MEM_WORDS;
      end
    endcase
    base = fill + 1;
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    case (kind)
      BURST_FILE: begin
        $readmemh(path, burst_mem, fill);
        count = int'(burst_mem[fill]);
      end
      EXPECT_FILE: begin
        $readmemh(path, expect_mem, fill);
        count = int'(expect_mem[fill]);
      end
      default: begin
        $readmemh(path, script_mem, fill);
        count = int'(script_mem[fill]);
      end
    endcase
    if (base + count > limit) begin
      fail($sformatf("%s holds more entries than the bench stores", path));
      count = 0;
    end
    case (kind)
      BURST_FILE: burst_fill = base + count;
      EXPECT_FILE: expect_fill = base + count;
      default: script_fill = base + count;
    endcase
  endtask

  // The decoder negates every LLR, so -128 (0x80) must never appear.
  function automatic int minus_128_lanes(input logic [127:0] data, output int first);
    int count = 0;
    first = -1;
    for (int lane = 0; lane < 16; lane++)
      if (data[8*lane +: 8] == 8'h80) begin
        if (first < 0)
          first = lane;
        count++;
      end
    return count;
  endfunction

  function automatic void check_expected_range(input string name, input int base, input int count);
    int first;
    for (int index = 0; index < count; index++)
      if (minus_128_lanes(expect_mem[base + index][127:0], first) != 0) begin
        fail($sformatf("case %s expects -128 in LLR %0d of soft-bit word %0d; its cases predate the symmetric clamp",
                       name, first, index));
        return;
      end
  endfunction

  task automatic load_case(input string name, output case_t loaded);
    string folder;
    int base;
    int count;
    folder = {case_root, "/", name};
    load_file({folder, "/bursts.hex"}, BURST_FILE, base, count);
    loaded.burst_base = base;
    loaded.burst_count = count;
    load_file({folder, "/expect.hex"}, EXPECT_FILE, base, count);
    loaded.expect_base = base;
    loaded.expect_count = count;
    check_expected_range(name, base, count);
    load_file({folder, "/ring.hex"}, SCRIPT_FILE, base, count);
    loaded.ring_base = base;
    loaded.ring_count = count;
    load_file({folder, "/final.hex"}, SCRIPT_FILE, base, count);
    loaded.final_base = base;
    loaded.final_count = count;
    $display("case %s: %0d sample words, %0d soft-bit words, %0d ring and %0d final accesses",
             name, loaded.burst_count, loaded.expect_count, loaded.ring_count, loaded.final_count);
  endtask

  // reset edges
  realtime dsp_fall_time = 0.0;
  realtime dsp_rise_time = -1.0;

  always @(negedge rst_dsp_n) begin
    dsp_fall_time = $realtime;
    dsp_rise_time = -1.0;
  end

  always @(posedge rst_dsp_n)
    dsp_rise_time = $realtime;

  // Reset pins move between clock edges, so a domain sees a new level at
  // its next edge. The synchronizers add two edges and a port register one.
  int fe_low_run = 0;
  int fe_high_run = 0;
  int dsp_low_run = 0;
  int dsp_high_run = 0;
  int ring_low_run = 0;
  int ring_high_run = 0;

  // sample driver
  int drive_base = 0;
  int drive_count = 0;
  int drive_next = 0;
  int drive_generation = 0;
  int offered_index = 0;
  int offered_generation = -1;
  bit drive_enable = 1'b0;
  bit drive_stop_at_last = 1'b0;
  bit burst_open = 1'b0;
  int open_burst_start = 0;
  int bursts_taken = 0;
  int words_taken = 0;
  int fe_refused_run = 0;
  int last_word_reset_edge = 0;
  realtime burst_first_time [MAX_BURSTS];

  function automatic bit sample_port_closed();
    realtime now;
    bit fe_closed;
    bit dsp_closed;
    now = $realtime;
    fe_closed = (fe_low_run >= reset_seen_edge()) || (rst_fe_n && fe_high_run <= 2);
    dsp_closed = (now >= dsp_fall_time + 2.0 * dsp_period + 5.0 * FE_PERIOD)
                 && (dsp_rise_time < 0.0 || now <= dsp_rise_time + 130.0 * dsp_period);
    return fe_closed || dsp_closed;
  endfunction

  always @(posedge clk_fe) begin
    if (rst_fe_n) begin
      fe_low_run = 0;
      fe_high_run++;
    end else begin
      fe_low_run++;
      fe_high_run = 0;
    end

    if (smp_valid && !smp_ready)
      fe_refused_run++;
    else
      fe_refused_run = 0;

    // port rules
    if (smp_ready && sample_port_closed())
      fail($sformatf("smp_ready is 1 while a reset must hold the sample port closed (rst_fe_n %0b for %0d clk_fe edges)",
                     rst_fe_n, rst_fe_n ? fe_high_run : fe_low_run));

    // word taken at this edge
    if (smp_valid && smp_ready && offered_generation == drive_generation) begin
      if (!burst_open) begin
        open_burst_start = offered_index;
        if (bursts_taken < MAX_BURSTS)
          burst_first_time[bursts_taken] = $realtime;
      end
      burst_open = !smp_last;
      words_taken++;
      drive_next = offered_index + 1;
      if (smp_last) begin
        bursts_taken++;
        last_word_reset_edge = rst_fe_n ? 0 : fe_low_run;
        if (drive_stop_at_last)
          drive_enable = 1'b0;
      end
    end

    // next offer
    if (drive_enable && drive_next < drive_count) begin
      offered_index = drive_next;
      offered_generation = drive_generation;
      smp_valid <= 1'b1;
      {smp_last, smp_tag, smp_data} <= burst_mem[drive_base + drive_next];
    end else begin
      smp_valid <= 1'b0;
    end
  end

  task automatic start_driver(input case_t source);
    drive_generation++;
    drive_base = source.burst_base;
    drive_count = source.burst_count;
    drive_next = 0;
    burst_open = 1'b0;
    drive_stop_at_last = 1'b0;
    drive_enable = 1'b1;
  endtask

  // The driver goes back to the first word of a burst of the same case.
  task automatic resume_driver(input int index);
    drive_generation++;
    drive_next = index;
    burst_open = 1'b0;
    drive_stop_at_last = 1'b0;
    drive_enable = 1'b1;
  endtask

  task automatic wait_driver_done();
    wait (drive_next >= drive_count || !drive_enable);
  endtask

  // soft-bit receiver
  int expect_base = 0;
  int expect_count = 0;
  int expect_index = 0;
  int symbols_received = 0;
  realtime symbol_last_time [MAX_SYMBOLS];
  realtime last_valid_time = 0.0;
  bit last_taken_was_last = 1'b1;
  bit hold_pending = 1'b0;
  bit range_hold = 1'b0;
  bit dsp_reset_acted = 1'b0;
  logic [135:0] held_word;
  int ready_mode = 0;
  int ready_segment = 0;
  int ready_segment_kind = 0;
  bit ready_hold = 1'b0;

  function automatic logic next_ready();
    if (ready_hold)
      return 1'b0;
    if (ready_mode == 0)
      return 1'b1;
    if (ready_segment == 0) begin
      ready_segment_kind = random_below(8);
      case (ready_segment_kind)
        0: ready_segment = 1000 + random_below(3000);
        1, 2: ready_segment = 1 + random_below(60);
        default: ready_segment = 50 + random_below(400);
      endcase
    end
    ready_segment--;
    case (ready_segment_kind)
      0: return 1'b0;
      1, 2: return random_below(4) == 0;
      3, 4: return 1'b1;
      default: return random_below(2) == 0;
    endcase
  endfunction

  always @(posedge clk_dsp) begin
    logic [135:0] word;
    logic [135:0] wanted;
    int lanes;
    int first_lane;

    if (rst_dsp_n) begin
      dsp_low_run = 0;
      dsp_high_run++;
    end else begin
      dsp_low_run++;
      dsp_high_run = 0;
    end
    word = {sb_last, sb_tag, sb_data};

    // port rules
    if (sb_valid && dsp_low_run >= reset_seen_edge())
      fail("sb_valid is 1 during a clk_dsp reset");
    if (hold_pending && rst_dsp_n && dsp_high_run > 4) begin
      if (!sb_valid)
        fail("sb_valid withdrawn before the word was taken");
      else if (word != held_word)
        fail("offered soft-bit word changed before it was taken");
    end
    if (sb_valid)
      last_valid_time = $realtime;

    // word taken at this edge
    if (dsp_low_run >= reset_seen_edge())
      dsp_reset_acted = 1'b1;
    if (sb_valid && sb_ready && dsp_reset_acted) begin
      if (expect_index >= expect_count) begin
        fail($sformatf("unexpected soft-bit word: tag %0d last %0b data %h",
                       sb_tag, sb_last, sb_data));
      end else begin
        wanted = expect_mem[expect_base + expect_index];
        if (word != wanted)
          fail($sformatf("soft-bit word %0d (symbol %0d): got tag %0d last %0b data %h, expected tag %0d last %0b data %h",
                         expect_index, expect_index / WORDS_PER_SYMBOL, sb_tag, sb_last, sb_data,
                         wanted[134:128], wanted[135], wanted[127:0]));
        expect_index++;
      end
      last_taken_was_last = sb_last;
      if (sb_last) begin
        if (symbols_received < MAX_SYMBOLS)
          symbol_last_time[symbols_received] = $realtime;
        symbols_received++;
      end
    end

    // LLR range of every offered word, judged once while it is held
    if (sb_valid && dsp_reset_acted && !(range_hold && word == held_word)) begin
      range_words++;
      lanes = minus_128_lanes(sb_data, first_lane);
      range_minus_128_llrs += lanes;
      for (int lane = 0; lane < 16; lane++)
        if (sb_data[8*lane +: 8] == 8'h81)
          range_lower_llrs++;
      if (lanes != 0)
        fail($sformatf("soft-bit word offered with tag %0d last %0b holds %0d LLRs at -128, first LLR %0d (bits %0d:%0d); every LLR must lie in -127..127: data %h",
                       sb_tag, sb_last, lanes, first_lane, 8 * first_lane + 7, 8 * first_lane, sb_data));
    end

    hold_pending = sb_valid && !sb_ready && rst_dsp_n;
    range_hold = sb_valid && !sb_ready;
    held_word = word;
    sb_ready <= next_ready();
  end

  task automatic start_receiver(input case_t source);
    expect_base = source.expect_base;
    expect_count = source.expect_count;
    expect_index = 0;
    symbols_received = 0;
    last_taken_was_last = 1'b1;
  endtask

  task automatic wait_all_expected();
    wait (expect_index >= expect_count);
  endtask

  // ring monitor
  longint ring_cycle = 0;
  bit in_header_seen = 1'b0;
  logic [31:0] in_header;
  longint in_header_cycle;
  bit out_header_seen = 1'b0;
  logic [31:0] out_header;
  longint out_header_cycle;
  bit out_is_forward = 1'b0;

  // packets on their way through the node, oldest first
  logic [31:0] forward_header [$];
  logic [31:0] forward_data [$];
  longint forward_arrival [$];
  bit forward_line_empty [$];
  bit forward_lone [$];
  int forwards_checked = 0;
  int lone_forwards_checked = 0;
  int forward_delay_last = FORWARD_DELAY;
  bit response_since_forward = 1'b0;
  longint response_word_cycle = -100;
  longint response_word_cycle_before = -100;
  longint line_word_cycle = -100;
  longint request_arrival_last = -100;
  logic [7:0] request_seq_last = 8'd0;

  bit request_pending [256] = '{default: 1'b0};
  bit response_seen [256] = '{default: 1'b0};
  logic [3:0] request_op [256];
  logic [11:0] request_addr [256];
  longint request_cycle [256];
  bit request_line_empty [256];
  logic [3:0] response_status [256];
  logic [31:0] response_data [256];
  longint response_cycle [256];
  int abandoned_requests = 0;
  bit ring_reset_acted = 1'b0;

  // The node's delay line is taken as empty at an arrival when its last
  // word left two cycles before and no recent request may still take its
  // own slots.
  function automatic bit delay_line_empty(input longint cycle);
    return forward_header.size() == 0 && line_word_cycle <= cycle - 2
           && !(request_pending[request_seq_last] && cycle - request_arrival_last <= FORWARD_DELAY_MAX);
  endfunction

  task automatic ring_input_packet(input logic [31:0] header, input logic [31:0] data,
                                   input longint cycle);
    logic [7:0] seq;
    bit line_empty;
    seq = header[23:16];
    line_empty = delay_line_empty(cycle);
    if (header[31:28] == NODE_ID && (header[27:24] == OP_READ || header[27:24] == OP_WRITE)) begin
      request_cycle[seq] = cycle;
      request_line_empty[seq] = line_empty;
      request_arrival_last = cycle;
      request_seq_last = seq;
    end else begin
      forward_header.push_back(header);
      forward_data.push_back(data);
      forward_arrival.push_back(cycle);
      forward_line_empty.push_back(line_empty);
      forward_lone.push_back(1'b0);
    end
  endtask

  // A lone request to this node is dropped, any other lone header passes.
  task automatic ring_input_lone(input logic [31:0] header, input longint cycle);
    if (header[31:28] == NODE_ID && (header[27:24] == OP_READ || header[27:24] == OP_WRITE))
      return;
    forward_line_empty.push_back(delay_line_empty(cycle));
    forward_header.push_back(header);
    forward_data.push_back(32'd0);
    forward_arrival.push_back(cycle);
    forward_lone.push_back(1'b1);
  endtask

  task automatic ring_response(input logic [31:0] header, input logic [31:0] data,
                               input longint cycle);
    logic [3:0] op;
    logic [7:0] seq;
    logic [3:0] status;
    longint delay;
    op = header[27:24];
    seq = header[23:16];
    status = header[15:12];
    if (op != OP_READ_RESP && op != OP_WRITE_RESP) begin
      fail($sformatf("ring output packet %h %h is neither a forward nor a response", header, data));
      return;
    end
    if (!request_pending[seq]) begin
      fail($sformatf("ring response %h %h matches no request in progress", header, data));
      return;
    end
    if (header[31:28] != NODE_ID || op != request_op[seq] + 4'd8 || header[11:0] != request_addr[seq])
      fail($sformatf("ring response header %h does not match its request (op %0d, addr %03h)",
                     header, request_op[seq], request_addr[seq]));
    delay = cycle - request_cycle[seq];
    if (status == ST_BUSY || status == ST_RESET || status == ST_BADADDR) begin
      if (delay < FORWARD_DELAY || delay > FORWARD_DELAY_MAX)
        fail($sformatf("ring response %h (status %0d) not in its request's own slots: %0d cycles after the request",
                       header, status, delay));
      else if (delay != FORWARD_DELAY && request_line_empty[seq]
               && response_word_cycle_before <= request_cycle[seq] - 3)
        fail($sformatf("ring response %h (status %0d) came %0d cycles after its request through an empty delay line",
                       header, status, delay));
    end
    if (status == ST_BUSY || status == ST_RESET || status == ST_BADADDR)
      line_word_cycle = cycle + 1;
    if (op == OP_WRITE_RESP && data != 32'd0)
      fail($sformatf("ring write response %h carries data %h", header, data));
    request_pending[seq] = 1'b0;
    response_seen[seq] = 1'b1;
    response_status[seq] = status;
    response_data[seq] = data;
    response_cycle[seq] = cycle;
  endtask

  task automatic forward_header_out(input longint cycle);
    longint delay;
    delay = cycle - forward_arrival[0];
    if (forward_line_empty[0] && response_word_cycle <= forward_arrival[0] - 3 && delay != FORWARD_DELAY)
      fail($sformatf("packet %h forwarded %0d cycles later through an empty delay line",
                     forward_header[0], delay));
    if (!response_since_forward && delay > forward_delay_last)
      fail($sformatf("forwarding delay grew from %0d to %0d cycles with no response inserted",
                     forward_delay_last, delay));
    forward_delay_last = int'(delay);
    response_since_forward = 1'b0;
  endtask

  task automatic drop_forward();
    void'(forward_header.pop_front());
    void'(forward_data.pop_front());
    void'(forward_arrival.pop_front());
    void'(forward_line_empty.pop_front());
    void'(forward_lone.pop_front());
  endtask

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (rst_ring_n) begin
      ring_low_run = 0;
      ring_high_run++;
    end else begin
      ring_low_run++;
      ring_high_run = 0;
    end

    if (ring_out_valid && (ring_low_run >= reset_seen_edge() || (rst_ring_n && ring_high_run <= 2)))
      fail("ring output valid during a clk_ring reset");

    // The node may still send for three edges after the pin falls.
    if (ring_low_run >= reset_seen_edge())
      ring_reset_acted = 1'b1;
    if (ring_low_run >= reset_seen_edge() || !ring_reset_acted) begin
      in_header_seen = 1'b0;
      out_header_seen = 1'b0;
      out_is_forward = 1'b0;
      forward_header.delete();
      forward_data.delete();
      forward_arrival.delete();
      forward_line_empty.delete();
      forward_lone.delete();
      forward_delay_last = FORWARD_DELAY;
      for (int seq = 0; seq < 256; seq++) begin
        if (request_pending[seq])
          abandoned_requests++;
        request_pending[seq] = 1'b0;
      end
    end else begin
      // input packets
      if (ring_in_valid) begin
        if (!in_header_seen) begin
          in_header = ring_in_data;
          in_header_cycle = ring_cycle;
          in_header_seen = 1'b1;
        end else begin
          ring_input_packet(in_header, ring_in_data, in_header_cycle);
          in_header_seen = 1'b0;
        end
      end else if (in_header_seen) begin
        ring_input_lone(in_header, in_header_cycle);
        in_header_seen = 1'b0;
      end

      // output packets
      if (out_header_seen && out_is_forward && forward_lone[0]) begin
        forwards_checked++;
        lone_forwards_checked++;
        drop_forward();
        out_header_seen = 1'b0;
        out_is_forward = 1'b0;
      end
      if (ring_out_valid && !out_header_seen) begin
        out_header = ring_out_data;
        out_header_cycle = ring_cycle;
        out_header_seen = 1'b1;
        out_is_forward = forward_header.size() > 0 && ring_out_data == forward_header[0]
                         && ring_cycle >= forward_arrival[0] + FORWARD_DELAY;
        if (out_is_forward) begin
          forward_header_out(ring_cycle);
          line_word_cycle = ring_cycle;
        end else begin
          response_word_cycle_before = response_word_cycle;
          response_word_cycle = ring_cycle;
        end
      end else if (ring_out_valid) begin
        if (out_is_forward) begin
          if (ring_out_data != forward_data[0])
            fail($sformatf("forwarded packet %h data %h came out as %h",
                           out_header, forward_data[0], ring_out_data));
          forwards_checked++;
          line_word_cycle = ring_cycle;
          drop_forward();
        end else begin
          response_word_cycle = ring_cycle;
          response_since_forward = 1'b1;
          ring_response(out_header, ring_out_data, out_header_cycle);
        end
        out_header_seen = 1'b0;
        out_is_forward = 1'b0;
      end else if (out_header_seen) begin
        fail($sformatf("ring output header %h without its data word", out_header));
        if (out_is_forward)
          drop_forward();
        out_header_seen = 1'b0;
        out_is_forward = 1'b0;
      end

      // forwards overdue
      if (forward_header.size() > 0 && !(out_header_seen && out_is_forward)
          && ring_cycle > forward_arrival[0] + FORWARD_DELAY_MAX) begin
        fail($sformatf("packet %h not forwarded within %0d cycles", forward_header[0], FORWARD_DELAY_MAX));
        drop_forward();
      end
    end
  end

  // ring master
  bit ring_in_lock = 1'b0;
  bit ring_master_lock = 1'b0;
  realtime ring_in_end_time = -100.0;
  logic [7:0] next_seq = 8'd0;

  // Ring inputs change on the falling edge, half a cycle clear of the
  // node's capture edge.
  task automatic ring_put(input logic [31:0] header, input logic [31:0] data, input bit lone = 1'b0);
    while (ring_in_lock)
      @(posedge clk_ring);
    ring_in_lock = 1'b1;
    @(negedge clk_ring);
    while ($realtime < ring_in_end_time + 1.5 * RING_PERIOD)
      @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    if (!lone) begin
      @(negedge clk_ring);
      ring_in_data = data;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_in_end_time = $realtime;
    ring_in_lock = 1'b0;
  endtask

  task automatic ring_send(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] wdata,
                           output logic [7:0] seq);
    seq = next_seq;
    next_seq++;
    request_pending[seq] = 1'b1;
    response_seen[seq] = 1'b0;
    request_op[seq] = op;
    request_addr[seq] = addr;
    ring_put({NODE_ID, op, seq, 4'd0, addr}, op == OP_WRITE ? wdata : 32'd0);
  endtask

  task automatic ring_wait(input logic [7:0] seq, output logic [3:0] status, output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (!response_seen[seq] && request_pending[seq] && waited < RING_TIMEOUT_CYCLES) begin
      @(posedge clk_ring);
      waited++;
    end
    if (!response_seen[seq]) begin
      if (request_pending[seq])
        fail($sformatf("no ring response to request %0d", seq));
      request_pending[seq] = 1'b0;
      status = 4'hF;
      rdata = '0;
      return;
    end
    status = response_status[seq];
    rdata = response_data[seq];
  endtask

  task automatic ring_access(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [3:0] status, output logic [31:0] rdata);
    logic [7:0] seq;
    ring_send(op, addr, wdata, seq);
    ring_wait(seq, status, rdata);
  endtask

  // Busy and in-reset answers are retried, as the host would.
  task automatic ring_do(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [3:0] status, output logic [31:0] rdata);
    while (ring_master_lock)
      @(posedge clk_ring);
    ring_master_lock = 1'b1;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_access(op, addr, wdata, status, rdata);
      if (status != ST_BUSY && status != ST_RESET)
        break;
      repeat (2 + random_below(4))
        @(posedge clk_ring);
    end
    ring_master_lock = 1'b0;
  endtask

  task automatic ring_write(input logic [11:0] addr, input logic [31:0] data);
    logic [3:0] status;
    logic [31:0] rdata;
    ring_do(OP_WRITE, addr, data, status, rdata);
    if (status != ST_DONE)
      fail($sformatf("ring write of %h to %03h answered status %0d", data, addr, status));
  endtask

  task automatic ring_read(input logic [11:0] addr, output logic [31:0] data);
    logic [3:0] status;
    ring_do(OP_READ, addr, 32'd0, status, data);
    if (status != ST_DONE)
      fail($sformatf("ring read of %03h answered status %0d", addr, status));
  endtask

  task automatic ring_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    ring_read(addr, data);
    if (data != expected)
      fail($sformatf("register %03h reads %h, expected %h", addr, data, expected));
  endtask

  // ring scripts
  localparam logic [31:0] TLIM_BIT_HI = 32'h8000;

  // The preload of this stream in a script gets tlim set, and every check
  // of its word then expects tlim still set, because only a host write
  // clears it and the rest of the loop does not read it.
  int sticky_stream = -1;

  task automatic run_script(input int base, input int count);
    logic [47:0] entry;
    logic [47:0] next_entry;
    logic [31:0] value;
    int checked_stream;
    checked_stream = -1;
    for (int index = 0; index < count; index++) begin
      entry = script_mem[base + index];
      next_entry = index + 1 < count ? script_mem[base + index + 1] : '0;
      value = entry[31:0];
      if (sticky_stream >= 0 && entry[43:32] == REG_LS_DATA_HI) begin
        if (entry[47:44] == 4'd0 && next_entry[47:44] == 4'd0 && next_entry[43:32] == REG_LS_CMD
            && next_entry[31:0] == (32'h100 | 32'(sticky_stream)))
          value |= TLIM_BIT_HI;
        if (entry[47:44] == 4'd1 && checked_stream == sticky_stream)
          value |= TLIM_BIT_HI;
      end
      if (entry[47:44] == 4'd0 && entry[43:32] == REG_LS_CMD)
        checked_stream = value[8] ? -1 : int'(value[6:0]);
      case (entry[47:44])
        4'd0: ring_write(entry[43:32], value);
        4'd1: ring_check(entry[43:32], value);
        4'd2: repeat (value) @(posedge clk_dsp);
        default: fail($sformatf("ring script entry %h has an unknown kind", entry));
      endcase
    end
  endtask

  // loop-state access
  task automatic write_loop_state(input int stream, input logic [63:0] word);
    ring_write(REG_LS_DATA_LO, word[31:0]);
    ring_write(REG_LS_DATA_HI, word[63:32]);
    ring_write(REG_LS_CMD, 32'h100 | 32'(stream));
  endtask

  task automatic read_loop_state(input int stream, output logic [63:0] word);
    ring_write(REG_LS_CMD, 32'(stream));
    ring_read(REG_LS_DATA_LO, word[31:0]);
    ring_read(REG_LS_DATA_HI, word[63:32]);
  endtask

  task automatic check_loop_state(input int stream, input logic [63:0] word);
    ring_write(REG_LS_CMD, 32'(stream));
    ring_check(REG_LS_DATA_LO, word[31:0]);
    ring_check(REG_LS_DATA_HI, word[63:32]);
  endtask

  // resets
  task automatic reset_all();
    rst_dsp_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_ring_n = 1'b0;
    #40.3;
    rst_ring_n = 1'b1;
    #3.1;
    rst_fe_n = 1'b1;
    #2.7;
    rst_dsp_n = 1'b1;
  endtask

  task automatic wait_dsp_cycles(input int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  task automatic wait_clear_done();
    logic [31:0] status_word;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_read(REG_STATUS, status_word);
      if (status_word[0])
        return;
      wait_dsp_cycles(100);
    end
    fail("STATUS never showed the loop-state clear done");
  endtask

  // A clk_dsp reset alone, three cycles long, with the loop-state clear
  // that follows it. The first request waits until clk_ring has seen the
  // reset, so that it is refused in reset rather than aborted.
  task automatic pulse_dsp_reset();
    #(3.3 + random_below(1000) / 100.0);
    rst_dsp_n = 1'b0;
    #(3.0 * dsp_period + random_below(500) / 100.0);
    rst_dsp_n = 1'b1;
    repeat (4)
      @(posedge clk_ring);
    wait_clear_done();
  endtask

  // Waits for the engine to finish what it holds: at least a tracking pass
  // after the last sample, no output for a while, and either every region
  // gate closed or time for three acquisitions.
  task automatic settle();
    logic [31:0] status_word;
    realtime start;
    start = $realtime;
    wait_dsp_cycles(1500);
    while ($realtime < start + 10000.0 * dsp_period) begin
      if ($realtime > last_valid_time + 300.0 * dsp_period) begin
        ring_read(REG_STATUS, status_word);
        if (status_word[5:1] == 5'd0)
          break;
      end
      wait_dsp_cycles(300);
    end
    while ($realtime < last_valid_time + 300.0 * dsp_period)
      wait_dsp_cycles(50);
  endtask

  // burst starts inside a case, for choosing a cut point
  function automatic int burst_start(input case_t source, input int burst);
    int found;
    found = 0;
    for (int index = 0; index < source.burst_count; index++) begin
      if (found == burst)
        return index;
      if (burst_mem[source.burst_base + index][39])
        found++;
    end
    return source.burst_count;
  endfunction

  function automatic int burst_total(input case_t source);
    int found;
    found = 0;
    for (int index = 0; index < source.burst_count; index++)
      if (burst_mem[source.burst_base + index][39])
        found++;
    return found;
  endfunction

  // Reset pulses at a set time, for a reset that must fall while the ring
  // master drives a packet.
  realtime pulse_at = -1.0;
  realtime pulse_length = 5.0;
  bit pulse_ring = 1'b0;
  bit pulse_saw_ring_valid = 1'b0;

  initial begin : reset_pulses
    forever begin
      wait (pulse_at >= 0.0);
      #(pulse_at - $realtime);
      pulse_saw_ring_valid = ring_out_valid;
      if (pulse_ring)
        rst_ring_n = 1'b0;
      else
        rst_dsp_n = 1'b0;
      #(pulse_length);
      if (pulse_ring)
        rst_ring_n = 1'b1;
      else
        rst_dsp_n = 1'b1;
      pulse_at = -1.0;
    end
  end

  // watchdog
  task automatic arm_watchdog(input realtime limit);
    fork
      begin
        #(limit);
        fail($sformatf("watchdog expired after %0.0f ns", limit));
        finish_run();
      end
    join_none
  endtask

  function automatic realtime case_time(input case_t source);
    return 20000.0 + source.burst_count * FE_PERIOD * 4.0
           + (source.ring_count + source.final_count) * 400.0;
  endfunction

  // figures
  task automatic print_symbol_figures();
    int first;
    int last;
    real cycles;
    last = symbols_received - 1;
    first = last > 8 ? 4 : last / 2;
    if (last - first < 1) begin
      fail("too few symbols for the symbol_cycles figure");
      return;
    end
    cycles = (symbol_last_time[last] - symbol_last_time[first]) / (last - first) / dsp_period;
    $display("FIGURE symbol_cycles %0d", int'(cycles));
    $display("FIGURE workload_start_ns %0d", int'(symbol_last_time[first]));
    $display("FIGURE workload_end_ns %0d", int'(symbol_last_time[last]));
  endtask

  // Only the leading bursts of streams not seen before are in acquisition
  // for sure, so the figure is taken over those.
  task automatic print_scan_figure(input case_t source);
    bit seen [N_STREAMS];
    logic [39:0] entry;
    int acquiring;
    int first;
    int last;
    real cycles;
    for (int stream = 0; stream < N_STREAMS; stream++)
      seen[stream] = 1'b0;
    acquiring = 0;
    for (int burst = 0; burst < burst_total(source); burst++) begin
      entry = burst_mem[source.burst_base + burst_start(source, burst)];
      if (seen[entry[38:32]])
        break;
      seen[entry[38:32]] = 1'b1;
      acquiring++;
    end
    last = acquiring - 1;
    first = last > 6 ? 3 : last / 2;
    if (last - first < 1 || last >= bursts_taken) begin
      fail("too few bursts for the scan_symbol_cycles figure");
      return;
    end
    cycles = (burst_first_time[last] - burst_first_time[first]) / (last - first) / dsp_period;
    $display("FIGURE scan_symbol_cycles %0d", int'(cycles));
  endtask

  // plain case run
  // Only the limits case drives streams into the timing clamp, and its own
  // final accesses read CNT_TLIM.
  task automatic run_case(input case_t source, input bit clamp_free = 1'b1);
    run_script(source.ring_base, source.ring_count);
    start_receiver(source);
    start_driver(source);
    wait_all_expected();
    wait_driver_done();
    settle();
    run_script(source.final_base, source.final_count);
    if (clamp_free)
      ring_check(REG_CNT_TLIM, 32'd0);
  endtask

  task automatic test_workload();
    case_t work;
    load_case("workload", work);
    arm_watchdog(case_time(work) + 20000.0);
    reset_all();
    run_case(work);
    print_symbol_figures();

    // idle window for power
    wait_dsp_cycles(300);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_dsp_cycles(2200);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    if ($realtime < last_valid_time + 2200.0 * dsp_period)
      fail("soft-bit output active in the idle window");
  endtask

  // every region gate closed
  task automatic wait_regions_closed();
    logic [31:0] status_word;
    int polls;
    polls = 0;
    do begin
      wait_dsp_cycles(200);
      ring_read(REG_STATUS, status_word);
      polls++;
    end while (status_word[5:1] != 5'd0 && polls < 100);
    if (status_word[5:1] != 5'd0)
      fail($sformatf("region gates still open between bursts: STATUS %h", status_word));
  endtask

  // acquisition with the host's procedure
  // The acquire and timing cases hold each stream's samples as one
  // waveform without smp_last, its bursts back to back and one more. Every
  // round cuts the next burst of each stream that still has one. After
  // every second round the bench waits for the engine, reads each stream's
  // word and does what the host would: a stream at the timing clamp is
  // moved by t_int and written back, and one whose timing pass found no
  // timing is moved 16 samples later and cleared. A move later starts the
  // stream's next bursts further into its waveform.
  localparam int HOST_STREAMS = 16;
  localparam int HOST_MOVE_NO_TIMING = 16;

  task automatic host_step(input int stream, inout int offset);
    logic [63:0] word;
    int whole;
    read_loop_state(stream, word);
    if (!word[47])
      return;
    $display("host reads stream %0d as %h", stream, word);
    if (word[63:62] == MODE_ACQUIRE) begin
      whole = HOST_MOVE_NO_TIMING;
      word = LS_CLEAR_WORD;
    end else begin
      whole = int'($signed(word[43:32])) >>> 8;
      word[43:32] = word[43:32] - 12'(whole * 256);
      word[47] = 1'b0;
      word[15:0] = word[15:0] + 16'(whole * int'($signed(word[31:16])));
    end
    write_loop_state(stream, word);
    offset += whole;
  endtask

  task automatic run_host_case(input case_t source);
    int tags [HOST_STREAMS];
    int bases [HOST_STREAMS];
    int counts [HOST_STREAMS];
    int offsets [HOST_STREAMS];
    int streams;
    int rounds;
    int scratch;
    int first;
    case_t round_bursts;

    // one waveform a stream
    streams = 0;
    for (int index = 0; index < source.burst_count; index++)
      if (index == 0 || burst_mem[source.burst_base + index][38:32] != burst_mem[source.burst_base + index - 1][38:32]) begin
        if (streams == HOST_STREAMS) begin
          fail("the case holds more streams than the bench follows");
          return;
        end
        tags[streams] = int'(burst_mem[source.burst_base + index][38:32]);
        bases[streams] = index;
        offsets[streams] = 0;
        streams++;
      end
    rounds = 0;
    for (int stream = 0; stream < streams; stream++) begin
      counts[stream] = ((stream + 1 < streams ? bases[stream + 1] : source.burst_count) - bases[stream]) / BURST_LEN - 1;
      if (counts[stream] > rounds)
        rounds = counts[stream];
    end

    run_script(source.ring_base, source.ring_count);
    start_receiver(source);
    scratch = burst_fill;
    for (int round = 0; round < rounds; round++) begin
      burst_fill = scratch;
      round_bursts = '0;
      round_bursts.burst_base = burst_fill;
      for (int stream = 0; stream < streams; stream++) begin
        if (round >= counts[stream])
          continue;
        first = bases[stream] + round * BURST_LEN + offsets[stream];
        if (offsets[stream] < -round * BURST_LEN || offsets[stream] > BURST_LEN) begin
          fail($sformatf("stream %0d moved %0d samples, outside its waveform", tags[stream], offsets[stream]));
          return;
        end
        for (int index = 0; index < BURST_LEN; index++) begin
          burst_mem[burst_fill] = {index == BURST_LEN - 1, 7'(tags[stream]), burst_mem[source.burst_base + first + index][31:0]};
          burst_fill++;
        end
      end
      round_bursts.burst_count = burst_fill - round_bursts.burst_base;
      start_driver(round_bursts);
      wait_driver_done();
      if (round % 2 == 1) begin
        wait_regions_closed();
        for (int stream = 0; stream < streams; stream++)
          if (round < counts[stream] - 1)
            host_step(tags[stream], offsets[stream]);
      end
    end
    for (int stream = 0; stream < streams; stream++)
      if (offsets[stream] != 0)
        $display("stream %0d moved %0d samples by the host", tags[stream], offsets[stream]);
    wait_all_expected();
    settle();
    run_script(source.final_base, source.final_count);
  endtask

  task automatic test_scan();
    case_t scan;
    case_t acquire;
    load_case("scan", scan);
    load_case("acquire", acquire);
    arm_watchdog(case_time(scan) * 2.0 + case_time(acquire));
    reset_all();
    run_case(scan);
    print_scan_figure(scan);

    pulse_dsp_reset();
    run_host_case(acquire);
  endtask

  // A setting is changed and restored while a burst is 100 words in, so
  // FRONT already holds it. The next burst is held back until the restore
  // is answered, so only the burst in flight could see the new value, and
  // its soft bits and write-back must not change.
  task automatic mid_symbol_writes(input int first, input int last);
    logic [31:0] saved_gain;
    logic [31:0] saved_smooth;
    int trials;
    trials = 0;
    wait (bursts_taken >= 1);
    ring_read(REG_LOOP_GAIN, saved_gain);
    ring_read(REG_SMOOTH, saved_smooth);
    for (int burst = first; burst < last; burst += 3) begin
      wait (bursts_taken > burst || (bursts_taken == burst && burst_open && drive_next >= open_burst_start + 100));
      if (bursts_taken > burst)
        continue;
      drive_stop_at_last = 1'b1;
      if (trials % 2 == 0) begin
        ring_write(REG_SMOOTH, 32'h42);
        ring_write(REG_SMOOTH, saved_smooth);
      end else begin
        ring_write(REG_LOOP_GAIN, 32'h3A5);
        ring_write(REG_LOOP_GAIN, saved_gain);
      end
      trials++;
      drive_stop_at_last = 1'b0;
      @(negedge clk_fe);
      if (!drive_enable && drive_next < drive_count)
        drive_enable = 1'b1;
    end
    $display("%0d settings changed and restored under a burst in flight", trials);
    if (trials < 4)
      fail($sformatf("only %0d settings changed under a burst in flight", trials));
  endtask

  task automatic test_backpressure();
    case_t work;
    load_case("workload", work);
    arm_watchdog(case_time(work) * 4.0);
    reset_all();
    ready_mode = 1;
    sticky_stream = 33;
    fork
      mid_symbol_writes(4, burst_total(work) - 1);
    join_none
    run_case(work);
  endtask

  task automatic test_plain(input string name);
    case_t source;
    load_case(name, source);
    arm_watchdog(case_time(source));
    reset_all();
    run_case(source);
  endtask

  // bursts one at a time
  // Each burst of the discard case is sent alone once every region gate has
  // closed, and in every second pair of bursts 3,000 clk_fe cycles later
  // still, so that a discarded burst is followed by an idle engine.
  localparam int GAP_FE_CYCLES = 3000;

  task automatic run_case_alone_bursts(input case_t source);
    run_script(source.ring_base, source.ring_count);
    start_receiver(source);
    start_driver(source);
    for (int burst = 0; burst < burst_total(source); burst++) begin
      if (burst > 0) begin
        @(negedge clk_fe);
        resume_driver(burst_start(source, burst));
      end
      drive_stop_at_last = 1'b1;
      wait_driver_done();
      wait_regions_closed();
      if ((burst / 2) % 2 == 1)
        repeat (GAP_FE_CYCLES)
          @(posedge clk_fe);
    end
    wait_all_expected();
    settle();
    run_script(source.final_base, source.final_count);
    ring_check(REG_CNT_TLIM, 32'd0);
  endtask

  task automatic test_malformed();
    case_t source;
    case_t discard;
    load_case("malformed", source);
    load_case("discard", discard);
    arm_watchdog(case_time(source) + case_time(discard) + 200000.0);
    reset_all();
    run_case(source);
    pulse_dsp_reset();
    run_case_alone_bursts(discard);
  endtask

  // timing clamp
  // Stream 30 of the sync case starts its symbols near word 7.45. Its bursts
  // are cut six words earlier and sent as stream 45, preloaded at the top of
  // the clamp, so that the true start lies about half a sample beyond the
  // clamp. That is inside the prefix and well within the range of the slope
  // estimate, so every pass must push t up into the clamp.
  localparam int CLAMP_SOURCE = 30;
  localparam int CLAMP_STREAM = 45;
  localparam int CLAMP_SHIFT = 6;
  localparam int CLAMP_PASSES = 4;
  localparam logic [11:0] T_MAX = 12'h5FF;

  function automatic int stream_burst_start(input case_t source, input int stream, input int burst);
    int start;
    int found;
    start = 0;
    found = 0;
    for (int index = 0; index < source.burst_count; index++) begin
      if (burst_mem[source.burst_base + index][39]) begin
        if (int'(burst_mem[source.burst_base + start][38:32]) == stream) begin
          if (found == burst)
            return start;
          found++;
        end
        start = index + 1;
      end
    end
    fail($sformatf("burst %0d of stream %0d is not in the case", burst, stream));
    return 0;
  endfunction

  // Burst k is moved earlier by taking the last words of burst k - 1.
  task automatic append_moved_bursts(input case_t source, input int first, input int count,
                                     input int shift, output case_t moved);
    int previous;
    int current;
    int word;
    moved = '0;
    moved.burst_base = burst_fill;
    for (int burst = first; burst < first + count; burst++) begin
      previous = stream_burst_start(source, CLAMP_SOURCE, burst - 1);
      current = stream_burst_start(source, CLAMP_SOURCE, burst);
      for (int index = 0; index < BURST_LEN; index++) begin
        word = index < shift ? previous + BURST_LEN - shift + index : current + index - shift;
        burst_mem[burst_fill] = {index == BURST_LEN - 1, 7'(CLAMP_STREAM),
                                 burst_mem[source.burst_base + word][31:0]};
        burst_fill++;
      end
    end
    moved.burst_count = burst_fill - moved.burst_base;
  endtask

  function automatic logic [63:0] preloaded_word(input case_t source, input int stream);
    logic [47:0] entry;
    for (int index = 2; index < source.ring_count; index++) begin
      entry = script_mem[source.ring_base + index];
      if (entry[47:44] == 4'd0 && entry[43:32] == REG_LS_CMD && entry[31:0] == (32'h100 | 32'(stream)))
        return {script_mem[source.ring_base + index - 1][31:0], script_mem[source.ring_base + index - 2][31:0]};
    end
    fail($sformatf("no preload of stream %0d in the case", stream));
    return '0;
  endfunction

  task automatic send_and_settle(input case_t source);
    start_driver(source);
    wait_driver_done();
    settle();
  endtask

  task automatic test_sync();
    case_t source;
    case_t moved;
    case_t limits;
    case_t found;
    logic [63:0] word;
    logic [31:0] count;
    int frequency;
    int whole;

    load_case("sync", source);
    load_case("limits", limits);
    load_case("timing", found);
    arm_watchdog(case_time(source) + case_time(limits) + case_time(found) + 40000.0);
    reset_all();
    run_case(source);

    // a stream held at the clamp
    word = preloaded_word(source, CLAMP_SOURCE);
    frequency = int'($signed(word[31:16]));
    word[43:32] = T_MAX;
    word[15:0] = word[15:0] + 16'((BURST_LEN - CLAMP_SHIFT) * frequency);
    write_loop_state(CLAMP_STREAM, word);
    append_moved_bursts(source, 1, CLAMP_PASSES, CLAMP_SHIFT, moved);
    send_and_settle(moved);
    read_loop_state(CLAMP_STREAM, word);
    $display("stream %0d after %0d passes beyond the clamp: loop state %h", CLAMP_STREAM, CLAMP_PASSES, word);
    if (word[63:62] != MODE_TRACK || !word[47] || word[43:32] != T_MAX)
      fail($sformatf("stream %0d driven beyond the timing clamp reads %h, expected mode 2, tlim 1 and t %h",
                     CLAMP_STREAM, word, T_MAX));
    ring_check(REG_CNT_TLIM, 32'(CLAMP_PASSES));

    // the host moves the bursts by t_int and writes the word back
    frequency = int'($signed(word[31:16]));
    whole = int'($signed(word[43:32])) >>> 8;
    word[43:32] = word[43:32] - 12'(whole * 256);
    word[47] = 1'b0;
    word[15:0] = word[15:0] + 16'(whole * frequency);
    write_loop_state(CLAMP_STREAM, word);
    append_moved_bursts(source, 1 + CLAMP_PASSES, 2, CLAMP_SHIFT - whole, moved);
    send_and_settle(moved);
    read_loop_state(CLAMP_STREAM, word);
    if (word[47] || word[43:32] == T_MAX)
      fail($sformatf("stream %0d reads %h after its bursts were moved, expected tlim 0 and t off the clamp",
                     CLAMP_STREAM, word));
    ring_read(REG_CNT_TLIM, count);
    if (count != 32'(CLAMP_PASSES))
      fail($sformatf("CNT_TLIM is %0d after the bursts were moved, expected %0d", count, CLAMP_PASSES));

    // arithmetic limits, from reset values
    pulse_dsp_reset();
    run_case(limits, 1'b0);

    // symbol timing found by acquisition
    pulse_dsp_reset();
    run_host_case(found);
  endtask

  // The search case runs behind the busy case rather than in the sync run,
  // so that no run holds much more than 300 us of simulated time.
  task automatic test_busy();
    case_t source;
    case_t far;
    load_case("busy", source);
    load_case("search", far);
    arm_watchdog(case_time(source) + case_time(far) + 40000.0);
    reset_all();
    run_case(source);

    // a symbol timing beyond the window, found by the host's moves
    pulse_dsp_reset();
    run_host_case(far);
  endtask

  // gate patterns
  localparam int GATE_PATTERNS = 6;
  localparam logic [31:0] GATE_PATTERN [GATE_PATTERNS] = '{
    32'h10F,  // DEMAP left to close while CHEST offers
    32'h11B,  // TRACK closed at a burst start
    32'h11F,  // all forced open
    32'h000,  // automatic gating off
    32'h100,  // all automatic
    32'h117   // CHEST automatic
  };
  bit patterns_running = 1'b0;

  // mode 2, sync 1, cnt 4, hist 5A, tlim 1, t A5, f 1234, theta 5678
  localparam logic [63:0] LS_WRITTEN_WORD = 64'h8C5A_80A5_1234_5678;

  task automatic gate_pattern_loop();
    int seen_symbols;
    int seen_bursts;
    int pattern;
    seen_symbols = 0;
    seen_bursts = 0;
    pattern = 0;
    while (patterns_running) begin
      wait (symbols_received != seen_symbols || bursts_taken != seen_bursts || !patterns_running);
      if (!patterns_running)
        break;
      seen_symbols = symbols_received;
      seen_bursts = bursts_taken;
      ring_write(REG_GATE_CFG, GATE_PATTERN[pattern]);
      pattern = (pattern + 1) % GATE_PATTERNS;
      wait_dsp_cycles(200 + random_below(400));
    end
  endtask

  // The loop runs in its own process rather than a fork in test_gates,
  // because Verilator 5.046 stops with an internal error (V3Localize) on that
  // fork when the placed netlist is traced.
  initial begin : gate_patterns
    wait (patterns_running);
    gate_pattern_loop();
  end

  task automatic test_gates();
    case_t work;
    logic [31:0] gate_setting;
    logic [31:0] status_word;
    int target;
    int closed_polls;
    int stream;
    int bursts_before;

    load_case("workload", work);
    arm_watchdog(case_time(work) * 2.5);
    reset_all();
    run_script(work.ring_base, work.ring_count);
    ring_read(REG_GATE_CFG, gate_setting);
    start_receiver(work);
    start_driver(work);
    patterns_running = 1'b1;
    wait_all_expected();
    wait_driver_done();
    patterns_running = 1'b0;
    ring_write(REG_GATE_CFG, gate_setting);
    settle();
    run_script(work.final_base, work.final_count);

    // clk_dsp reset with every region closed
    ring_write(REG_GATE_CFG, GATE_CFG_DEFAULT);
    closed_polls = 0;
    do begin
      wait_dsp_cycles(200);
      ring_read(REG_STATUS, status_word);
      closed_polls++;
    end while (status_word[5:1] != 5'd0 && closed_polls < 50);
    if (status_word[5:1] != 5'd0)
      fail($sformatf("region gates still open when idle: STATUS %h", status_word));
    #(3.3 + random_below(1000) / 100.0);
    rst_dsp_n = 1'b0;
    #(12.7 + random_below(1000) / 100.0);
    rst_dsp_n = 1'b1;
    ring_check(REG_GATE_CFG, GATE_CFG_DEFAULT);
    wait_clear_done();

    // the workload again from its start, stopped at a burst boundary
    start_receiver(work);
    run_script(work.ring_base, work.ring_count);
    ring_write(REG_LS_DATA_LO, LS_WRITTEN_WORD[31:0]);
    ring_write(REG_LS_DATA_HI, LS_WRITTEN_WORD[63:32]);
    start_driver(work);
    target = work.expect_count / WORDS_PER_SYMBOL / 3;
    if (target < 1)
      target = 1;
    wait (symbols_received >= target || drive_next >= drive_count);

    // Loop-state write to the stream of the last burst, sent while FRONT
    // holds the burst. The write must wait for TRACK's write-back, so the
    // burst keeps its output and the written word is what remains.
    wait (!burst_open);
    wait (burst_open && drive_next >= open_burst_start + 100);
    drive_stop_at_last = 1'b1;
    stream = int'(smp_tag);
    bursts_before = bursts_taken;
    ring_write(REG_LS_CMD, 32'h100 | 32'(stream));
    if (bursts_taken == bursts_before)
      fail($sformatf("loop-state write to stream %0d answered before its burst in flight was taken", stream));
    wait_driver_done();
    settle();
    if (symbols_received < target)
      fail($sformatf("only %0d symbols after the reset with regions closed", symbols_received));
    $display("after the reset with regions closed: %0d symbols matched", symbols_received);
    check_loop_state(stream, LS_WRITTEN_WORD);
  endtask

  // reset runs
  task automatic cut_in_mid_burst(input case_t source);
    int cut;
    cut = burst_start(source, burst_total(source) / 2) + 100 + random_below(70);
    wait (drive_next >= cut);
    #(0.3 + random_below(2100) / 1000.0);
  endtask

  task automatic check_symbol_boundary(input string when);
    if (!last_taken_was_last)
      fail($sformatf("soft-bit output stopped inside a symbol %s", when));
  endtask

  task automatic finish_post(input case_t post);
    wait_all_expected();
    wait_driver_done();
    settle();
    run_script(post.final_base, post.final_count);
  endtask

  // clk_fe cuts in other phases of FRONT
  // A burst of a stream in mode 0 is cut while FRONT reads its loop-state
  // word, and once while FRONT discards it. The lookup lasts only a few
  // cycles, so the reset falls at steps of 0.6 ns around the edge that
  // takes the first word.
  localparam int CUT_STREAM = 120;
  localparam logic [63:0] CUT_STREAM_WORD = 64'h0000_0000_0123_4567;
  localparam int LOOKUP_CUTS = 10;
  localparam int STALL_EDGES = 300;
  localparam int FIFO_DEPTH = 64;

  function automatic int burst_index_at(input case_t source, input int word);
    int found;
    found = 0;
    for (int index = 0; index < word; index++)
      if (burst_mem[source.burst_base + index][39])
        found++;
    return found;
  endfunction

  task automatic append_retagged_burst(input case_t source, input int burst, input int tag,
                                       output case_t copy);
    int first;
    first = burst_start(source, burst);
    copy = '0;
    copy.burst_base = burst_fill;
    for (int index = 0; index < BURST_LEN; index++) begin
      burst_mem[burst_fill] = {index == BURST_LEN - 1, 7'(tag), burst_mem[source.burst_base + first + index][31:0]};
      burst_fill++;
    end
    copy.burst_count = BURST_LEN;
  endtask

  task automatic release_fe_reset();
    @(posedge clk_fe);
    #(0.3 + random_below(2100) / 1000.0);
    rst_fe_n = 1'b1;
  endtask

  task automatic wait_sample_port_open();
    int waited;
    waited = 0;
    while (!smp_ready && waited < 2000) begin
      @(posedge clk_fe);
      waited++;
    end
    if (!smp_ready)
      fail("smp_ready stayed 0 after a clk_fe reset");
  endtask

  // clk_fe cuts at the last word of a tracked burst
  // The second burst of the reset_cut case is cut so that its last word is
  // taken on the first, second or third clk_fe edge after rst_fe_n falls.
  // Each time the burst must be dropped, with no symbol and the counter and
  // loop state unchanged. It is then sent whole and must match the model.
  localparam int LAST_WORD_CUTS = 3;
  localparam int LAST_WORD_RESET_EDGES = 6;

  task automatic cuts_at_last_word(input case_t source);
    logic [63:0] word;
    logic [31:0] accepted;
    int stream;
    int second;
    int symbols_before;
    run_script(source.ring_base, source.ring_count);
    start_receiver(source);
    start_driver(source);
    drive_stop_at_last = 1'b1;
    wait_driver_done();
    settle();
    if (symbols_received != 1)
      fail($sformatf("%0d symbols after the first burst of reset_cut, expected 1", symbols_received));
    second = burst_start(source, 1);
    stream = int'(burst_mem[source.burst_base + second][38:32]);
    read_loop_state(stream, word);
    ring_read(REG_CNT_ACCEPTED, accepted);

    for (int reset_edge = 1; reset_edge <= LAST_WORD_CUTS; reset_edge++) begin
      symbols_before = symbols_received;
      @(negedge clk_fe);
      resume_driver(second);
      drive_stop_at_last = 1'b1;
      wait (drive_next >= second + BURST_LEN - reset_edge);
      #(0.3 + random_below(2100) / 1000.0);
      rst_fe_n = 1'b0;
      last_word_reset_edge = -1;
      repeat (LAST_WORD_RESET_EDGES)
        @(posedge clk_fe);
      drive_enable = 1'b0;
      if (last_word_reset_edge != reset_edge)
        fail($sformatf("the last word of the cut burst was not taken on clk_fe edge %0d of the reset", reset_edge));
      release_fe_reset();
      wait_sample_port_open();
      settle();
      if (symbols_received != symbols_before)
        fail($sformatf("a burst whose last word was taken on clk_fe edge %0d of a reset gave a symbol", reset_edge));
      ring_check(REG_CNT_ACCEPTED, accepted);
      check_loop_state(stream, word);
    end

    @(negedge clk_fe);
    resume_driver(second);
    drive_stop_at_last = 1'b1;
    wait_all_expected();
    wait_driver_done();
    settle();
    run_script(source.final_base, source.final_count);
  endtask

  task automatic test_reset_fe();
    case_t pre;
    case_t post;
    case_t cut_burst;
    case_t last_cut;
    logic [31:0] accepted;
    int resume_burst;
    load_case("reset_pre", pre);
    load_case("reset_post", post);
    load_case("reset_cut", last_cut);
    arm_watchdog(case_time(pre) + 2.0 * case_time(post) + 4.0 * case_time(last_cut) + 40000.0);
    reset_all();
    run_script(pre.ring_base, pre.ring_count);
    start_receiver(pre);
    start_driver(pre);

    // clk_fe reset mid-burst, word offered throughout
    cut_in_mid_burst(pre);
    rst_fe_n = 1'b0;
    $display("clk_fe reset at %0.3f ns, %0d bursts sent, %0d soft-bit words received",
             $realtime, bursts_taken, expect_index);
    settle();
    check_symbol_boundary("by a clk_fe reset");
    $display("%0d of %0d words of reset_pre came out", expect_index, expect_count);

    // cuts while FRONT reads the loop state of a burst or discards it
    drive_enable = 1'b0;
    write_loop_state(CUT_STREAM, CUT_STREAM_WORD);
    ring_read(REG_CNT_ACCEPTED, accepted);
    append_retagged_burst(pre, 0, CUT_STREAM, cut_burst);
    release_fe_reset();
    wait_sample_port_open();
    for (int trial = 0; trial <= LOOKUP_CUTS; trial++) begin
      @(negedge clk_fe);
      start_driver(cut_burst);
      @(posedge clk_fe);
      if (trial < LOOKUP_CUTS)
        #(FE_PERIOD - 2.4 + 0.6 * trial);
      else
        wait (drive_next >= 100);
      rst_fe_n = 1'b0;
      repeat (RESET_SEEN_EDGE + 1)
        @(posedge clk_fe);
      drive_enable = 1'b0;
      release_fe_reset();
      wait_sample_port_open();
    end
    wait_dsp_cycles(300);
    ring_check(REG_CNT_ACCEPTED, accepted);
    check_loop_state(CUT_STREAM, CUT_STREAM_WORD);
    cuts_at_last_word(last_cut);

    // prepare the second case while clk_fe is in reset
    rst_fe_n = 1'b0;
    run_script(post.ring_base, post.ring_count);
    start_receiver(post);
    start_driver(post);
    release_fe_reset();

    // A cut while FRONT waits for a free slot, with the output held until
    // the link stalls. The slots and the engine keep their bursts, so the
    // driver sends the cut burst again from its first word and the whole
    // case must still match.
    ready_hold = 1'b1;
    wait (fe_refused_run >= STALL_EDGES || drive_next >= drive_count);
    resume_burst = burst_index_at(post, drive_next);
    if (fe_refused_run < STALL_EDGES || drive_next < burst_start(post, resume_burst) + FIFO_DEPTH)
      fail($sformatf("the sample link did not stall at the head of a burst (word %0d of reset_post)", drive_next));
    #(0.3 + random_below(2100) / 1000.0);
    rst_fe_n = 1'b0;
    $display("clk_fe reset at %0.3f ns with the link stalled in burst %0d of reset_post", $realtime, resume_burst);
    repeat (RESET_SEEN_EDGE + 1)
      @(posedge clk_fe);
    resume_driver(burst_start(post, resume_burst));
    release_fe_reset();
    ready_hold = 1'b0;
    finish_post(post);
  endtask

  task automatic test_reset_dsp();
    case_t pre;
    case_t post;
    logic [7:0] seq;
    logic [3:0] status;
    logic [31:0] data;
    logic [31:0] dropped;
    int tail_stream;
    case_t far;
    load_case("reset_pre", pre);
    load_case("reset_post", post);
    load_case("alias", far);
    arm_watchdog(case_time(pre) + case_time(post) + case_time(far) + 40000.0);
    reset_all();
    run_script(pre.ring_base, pre.ring_count);
    start_receiver(pre);
    start_driver(pre);

    // clk_dsp reset mid-burst with a ring write in flight. The output is
    // held once two symbols have left, so that the third waits on the port.
    // sb_ready rises after the first edge of the reset, so that the output
    // register and the skid buffer still offer words up to the fourth.
    wait (expect_index >= 2 * WORDS_PER_SYMBOL);
    ready_hold = 1'b1;
    cut_in_mid_burst(pre);
    ring_send(OP_WRITE, REG_LOOP_GAIN, 32'h517, seq);
    #(0.2 + random_below(300) / 100.0);
    if (!sb_valid)
      fail("no soft-bit word waiting on the port when the clk_dsp reset falls");
    rst_dsp_n = 1'b0;
    drive_stop_at_last = 1'b1;
    @(posedge clk_dsp);
    #0.1;
    ready_hold = 1'b0;
    sb_ready = 1'b1;
    tail_stream = int'(smp_tag);
    $display("clk_dsp reset at %0.3f ns, %0d bursts sent, %0d soft-bit words received",
             $realtime, bursts_taken, expect_index);
    ring_wait(seq, status, data);
    if (status != ST_ABORT && status != ST_DONE)
      fail($sformatf("ring write in flight at a clk_dsp reset answered status %0d", status));

    // requests during the reset
    repeat (3) @(posedge clk_ring);
    ring_access(OP_READ, REG_LOOP_GAIN, 32'd0, status, data);
    if (status != ST_RESET)
      fail($sformatf("ring read during a clk_dsp reset answered status %0d", status));
    ring_access(OP_WRITE, 12'h0FF, 32'd0, status, data);
    if (status != ST_RESET)
      fail($sformatf("ring write to an unknown address during a clk_dsp reset answered status %0d", status));
    #(0.3 + random_below(1000) / 100.0);
    rst_dsp_n = 1'b1;
    start_receiver(post);

    // a request in the first cycle after the reset
    @(posedge clk_ring);
    ring_access(OP_READ, REG_ID, 32'd0, status, data);
    if (status != ST_RESET && !(status == ST_DONE && data == ID_VALUE))
      fail($sformatf("ring read of ID just after a clk_dsp reset answered status %0d data %h", status, data));

    // settings and counters back to reset values, aborted write not repeated
    ring_check(REG_LOOP_GAIN, LOOP_GAIN_DEFAULT);
    ring_check(REG_CTRL, 32'h1);
    ring_check(REG_SMOOTH, SMOOTH_DEFAULT);
    ring_check(REG_ACQ_THRESH, ACQ_THRESH_DEFAULT);
    ring_check(REG_GATE_CFG, GATE_CFG_DEFAULT);
    ring_check(REG_CNT_ACCEPTED, 32'd0);
    ring_check(REG_CNT_SYMBOLS, 32'd0);
    ring_check(REG_CNT_FOUND, 32'd0);
    ring_check(REG_CNT_TLIM, 32'd0);
    wait_clear_done();
    check_loop_state(tail_stream, LS_CLEAR_WORD);

    // the rest of the cut burst is framed as a short burst and dropped
    wait_driver_done();
    wait_dsp_cycles(600);
    ring_read(REG_CNT_DROPPED, dropped);
    if (dropped != 32'd1)
      fail($sformatf("CNT_DROPPED is %0d after the tail of the cut burst, expected 1", dropped));
    ring_check(REG_LOOP_GAIN, LOOP_GAIN_DEFAULT);
    run_script(post.ring_base, post.ring_count);
    start_driver(post);
    finish_post(post);

    // symbol timings whose slope also fits an alias, found by the host's moves
    pulse_dsp_reset();
    run_host_case(far);
  endtask

  // The loop-state word that a case's final accesses expect for a stream.
  function automatic logic [63:0] final_loop_word(input case_t source, input int stream);
    logic [47:0] entry;
    for (int index = 0; index + 2 < source.final_count; index++) begin
      entry = script_mem[source.final_base + index];
      if (entry[47:44] == 4'd0 && entry[43:32] == REG_LS_CMD && entry[31:0] == 32'(stream))
        return {script_mem[source.final_base + index + 2][31:0], script_mem[source.final_base + index + 1][31:0]};
    end
    fail($sformatf("no final check of stream %0d in the case", stream));
    return '0;
  endfunction

  // clk_ring reset with the request seq in progress; it must be abandoned
  // without a response unless it was answered before the reset acted.
  // The pin rises between two edges, and the packet that follows is driven
  // on the falling edge, so the node captures its header at the first edge
  // after the release.
  localparam logic [31:0] NODE_3_HEADER = {4'd3, OP_WRITE, 8'hC3, 4'd0, 12'h0A5};
  localparam logic [31:0] NODE_3_DATA = 32'h3C3C_5A5A;

  task automatic ring_reset_in_access(input logic [7:0] seq, input bit may_finish, input bit foreign_first);
    logic [3:0] status;
    logic [31:0] data;
    int abandoned_before;
    int forwards_before;
    abandoned_before = abandoned_requests;
    rst_ring_n = 1'b0;
    #(40.0 + random_below(3000) / 100.0);
    @(posedge clk_ring);
    #(0.3 + random_below(400) / 100.0);
    rst_ring_n = 1'b1;
    if (response_seen[seq] && !may_finish)
      fail("a ring access waiting in clk_dsp was answered across a clk_ring reset");
    else if (abandoned_requests - abandoned_before + response_seen[seq] != 1)
      fail($sformatf("%0d ring requests abandoned at the clk_ring reset, expected the one in flight",
                     abandoned_requests - abandoned_before));
    if (response_seen[seq])
      $display("the ring write finished before the clk_ring reset took effect");

    // a packet for node 3 in the first cycle after the reset
    if (foreign_first) begin
      forwards_before = forwards_checked;
      ring_put(NODE_3_HEADER, NODE_3_DATA);
      repeat (FORWARD_DELAY_MAX)
        @(posedge clk_ring);
      if (forwards_checked != forwards_before + 1)
        fail("packet for node 3 in the first cycle after a clk_ring reset was not forwarded");
    end

    // a request in the first cycle after the reset, or just after the packet
    ring_access(OP_READ, REG_ID, 32'd0, status, data);
    if (status != ST_RESET && !(status == ST_DONE && data == ID_VALUE))
      fail($sformatf("ring read of ID just after a clk_ring reset answered status %0d data %h", status, data));
  endtask

  task automatic test_reset_ring();
    case_t pre;
    case_t post;
    logic [7:0] seq;
    logic [3:0] status;
    logic [31:0] data;
    logic [31:0] saved [5];
    logic [11:0] saved_addr [5];
    logic [63:0] word;
    int target;
    int stream;
    int last_burst;
    case_t echo;
    load_case("reset_pre", pre);
    load_case("reset_post", post);
    load_case("echo", echo);
    arm_watchdog(case_time(pre) + case_time(post) + case_time(echo) + 40000.0);
    reset_all();
    run_script(pre.ring_base, pre.ring_count);
    start_receiver(pre);
    start_driver(pre);

    saved_addr = '{REG_CTRL, REG_LOOP_GAIN, REG_SMOOTH, REG_ACQ_THRESH, REG_GATE_CFG};
    for (int index = 0; index < 5; index++)
      ring_read(saved_addr[index], saved[index]);

    // clk_ring reset in the middle of an output symbol, access in flight
    target = (pre.expect_count / WORDS_PER_SYMBOL / 3) * WORDS_PER_SYMBOL + 10;
    wait (expect_index >= target);
    ring_send(OP_WRITE, REG_GATE_CFG, 32'h11F, seq);
    #(0.2 + random_below(150) / 100.0);
    $display("clk_ring reset at %0.3f ns, soft-bit word %0d", $realtime, expect_index);
    ring_reset_in_access(seq, 1'b1, 1'b0);

    // settings kept
    for (int index = 0; index < 5; index++) begin
      ring_read(saved_addr[index], data);
      if (data != saved[index] && !(saved_addr[index] == REG_GATE_CFG && data == 32'h11F))
        fail($sformatf("register %03h changed from %h to %h across a clk_ring reset",
                       saved_addr[index], saved[index], data));
    end

    // A loop-state write to the stream of the last burst waits in clk_dsp
    // until TRACK writes the word back, and the clk_ring reset falls while it
    // waits. The written word is the one the model gives at the end, so the
    // case comes out the same whether or not the abandoned write is done.
    last_burst = burst_total(pre) - 1;
    stream = int'(burst_mem[pre.burst_base + burst_start(pre, last_burst)][38:32]);
    word = final_loop_word(pre, stream);
    ring_write(REG_LS_DATA_LO, word[31:0]);
    ring_write(REG_LS_DATA_HI, word[63:32]);
    wait (bursts_taken == last_burst && burst_open && drive_next >= open_burst_start + 100);
    ring_send(OP_WRITE, REG_LS_CMD, 32'h100 | 32'(stream), seq);
    repeat (8)
      @(posedge clk_ring);
    $display("clk_ring reset at %0.3f ns with a loop-state write to stream %0d waiting", $realtime, stream);
    ring_reset_in_access(seq, 1'b0, 1'b1);
    ring_check(REG_LS_DATA_LO, word[31:0]);
    ring_check(REG_LS_DATA_HI, word[63:32]);

    // the first case must finish whole, with the final state the model gives
    wait_all_expected();
    wait_driver_done();
    settle();
    run_script(pre.final_base, pre.final_count);
    run_script(post.ring_base, post.ring_count);
    start_receiver(post);
    start_driver(post);
    finish_post(post);

    // right cuts through an echo inside the prefix, with the host's procedure
    pulse_dsp_reset();
    run_host_case(echo);
  endtask

  // register ring
  task automatic check_immediate(input logic [3:0] op, input logic [11:0] addr, input logic [3:0] wanted);
    logic [3:0] status;
    logic [31:0] data;
    ring_access(op, addr, 32'h5A5A_0F0F, status, data);
    if (status != wanted)
      fail($sformatf("ring %s of %03h answered status %0d, expected %0d",
                     op == OP_READ ? "read" : "write", addr, status, wanted));
  endtask

  task automatic check_busy_pair(input logic [3:0] first_op, input logic [11:0] first_addr,
                                 input logic [31:0] first_data, input logic [11:0] second_addr,
                                 input logic [3:0] second_idle_status, output bit saw_busy);
    logic [7:0] first_seq;
    logic [7:0] second_seq;
    logic [3:0] first_status;
    logic [3:0] second_status;
    logic [31:0] data;
    ring_send(first_op, first_addr, first_data, first_seq);
    ring_send(OP_READ, second_addr, 32'd0, second_seq);
    ring_wait(first_seq, first_status, data);
    ring_wait(second_seq, second_status, data);
    saw_busy = second_status == ST_BUSY;
    if (first_status != ST_DONE)
      fail($sformatf("first of two requests answered status %0d", first_status));
    if (response_cycle[first_seq] > request_cycle[second_seq] + 1 && second_status != ST_BUSY)
      fail($sformatf("request to %03h during an access answered status %0d, expected busy",
                     second_addr, second_status));
    if (response_cycle[first_seq] < request_cycle[second_seq] && second_status != second_idle_status)
      fail($sformatf("request to %03h after an access ended answered status %0d", second_addr, second_status));
  endtask

  task automatic foreign_traffic(input int packets);
    logic [3:0] node;
    logic [3:0] op;
    for (int index = 0; index < packets; index++) begin
      repeat (random_below(6))
        @(posedge clk_ring);
      case (random_below(4))
        0: begin
          node = NODE_ID;
          op = random_below(2) == 0 ? OP_READ_RESP : OP_WRITE_RESP;
        end
        1: begin
          node = 4'(2 + random_below(14));
          op = random_below(2) == 0 ? OP_READ_RESP : OP_WRITE_RESP;
        end
        default: begin
          node = random_below(8) == 0 ? 4'd0 : 4'(2 + random_below(14));
          op = random_below(2) == 0 ? OP_READ : OP_WRITE;
        end
      endcase
      ring_put({node, op, 8'(random_next()), 4'(random_next()), 12'(random_next())}, random_next());
      if (random_below(6) == 0)
        lone_header();
    end
  endtask

  // Lone requests to this node get sequence numbers far from the master's,
  // so that a wrong response to one cannot pass for a real one.
  task automatic lone_header();
    logic [3:0] node;
    logic [3:0] op;
    logic [3:0] status;
    status = 4'(random_next());
    case (random_below(4))
      0: begin
        node = NODE_ID;
        op = random_below(2) == 0 ? OP_READ : OP_WRITE;
        status = 4'd0;
      end
      1: begin
        node = NODE_ID;
        op = random_below(2) == 0 ? OP_READ_RESP : OP_WRITE_RESP;
      end
      default: begin
        node = 4'(2 + random_below(14));
        op = 4'(random_next());
      end
    endcase
    ring_put({node, op, next_seq + 8'd128, status, 12'(random_next())}, 32'd0, 1'b1);
  endtask

  localparam int HEADER_CUTS = 4;

  task automatic test_ring();
    logic [7:0] seq;
    logic [3:0] status;
    logic [31:0] data;
    bit saw_busy;
    int busy_count;
    logic [11:0] unknown [9];
    logic [63:0] word;

    arm_watchdog(400000.0);
    reset_all();
    wait_clear_done();

    // reset values
    ring_check(REG_ID, ID_VALUE);
    ring_check(REG_CTRL, 32'h1);
    ring_check(REG_LOOP_GAIN, LOOP_GAIN_DEFAULT);
    ring_check(REG_SMOOTH, SMOOTH_DEFAULT);
    ring_check(REG_ACQ_THRESH, ACQ_THRESH_DEFAULT);
    ring_check(REG_GATE_CFG, GATE_CFG_DEFAULT);
    ring_check(REG_LS_CMD, 32'h0);
    ring_check(REG_LS_DATA_LO, 32'h0);
    ring_check(REG_LS_DATA_HI, 32'h0);
    for (int index = 0; index < 5; index++)
      ring_check(REG_CNT_ACCEPTED + 12'(index), 32'h0);

    // read and write
    ring_write(REG_CTRL, 32'h0);
    ring_check(REG_CTRL, 32'h0);
    ring_write(REG_CTRL, 32'h1);
    ring_check(REG_CTRL, 32'h1);
    ring_write(REG_LOOP_GAIN, 32'hA5C);
    ring_check(REG_LOOP_GAIN, 32'hA5C);
    ring_write(REG_SMOOTH, 32'h74);
    ring_check(REG_SMOOTH, 32'h74);
    ring_write(REG_ACQ_THRESH, 32'hABCDE);
    ring_check(REG_ACQ_THRESH, 32'hABCDE);
    ring_write(REG_GATE_CFG, 32'h115);
    ring_check(REG_GATE_CFG, 32'h115);
    ring_write(REG_GATE_CFG, 32'h0);
    ring_check(REG_GATE_CFG, 32'h0);
    ring_write(REG_LS_DATA_LO, 32'hDEAD_BEEF);
    ring_check(REG_LS_DATA_LO, 32'hDEAD_BEEF);
    ring_write(REG_LS_DATA_HI, 32'h1357_0246);
    ring_check(REG_LS_DATA_HI, 32'h1357_0246);

    // read-only registers ignore writes
    ring_write(REG_ID, 32'h0);
    ring_check(REG_ID, ID_VALUE);
    for (int index = 0; index < 5; index++) begin
      ring_write(REG_CNT_ACCEPTED + 12'(index), 32'h55);
      ring_check(REG_CNT_ACCEPTED + 12'(index), 32'h0);
    end
    ring_write(REG_STATUS, 32'h0);
    ring_read(REG_STATUS, data);
    if (!data[0])
      fail("a write to STATUS cleared its clear-done bit");

    // unknown addresses
    unknown = '{12'h006, 12'h007, 12'h00B, 12'h00F, 12'h016, 12'h01F, 12'h100, 12'h805, 12'hFFF};
    foreach (unknown[index]) begin
      check_immediate(OP_READ, unknown[index], ST_BADADDR);
      check_immediate(OP_WRITE, unknown[index], ST_BADADDR);
    end

    // loop-state words
    word = 64'h8ABC_0123_1234_5678;
    write_loop_state(37, word);
    ring_check(REG_LS_CMD, 32'h125);
    ring_write(REG_LS_DATA_LO, 32'h0);
    ring_write(REG_LS_DATA_HI, 32'h0);
    check_loop_state(37, word);
    ring_check(REG_LS_CMD, 32'd37);
    check_loop_state(90, LS_CLEAR_WORD);
    write_loop_state(127, 64'h0000_0ABC_FFFF_0001);
    write_loop_state(0, 64'h4000_0000_0000_0000);
    check_loop_state(127, 64'h0000_0ABC_FFFF_0001);
    check_loop_state(0, LS_CLEAR_WORD);
    check_loop_state(37, word);

    // a second request during an access
    busy_count = 0;
    check_busy_pair(OP_WRITE, REG_LOOP_GAIN, 32'h333, REG_ID, ST_DONE, saw_busy);
    busy_count += saw_busy;
    check_busy_pair(OP_READ, REG_SMOOTH, 32'h0, REG_ID, ST_DONE, saw_busy);
    busy_count += saw_busy;
    check_busy_pair(OP_WRITE, REG_LS_CMD, 32'd37, REG_ID, ST_DONE, saw_busy);
    busy_count += saw_busy;
    check_busy_pair(OP_READ, REG_CNT_SYMBOLS, 32'h0, 12'h0FF, ST_BADADDR, saw_busy);
    busy_count += saw_busy;
    $display("%0d of 4 requests during an access answered busy", busy_count);
    if (busy_count == 0)
      fail("no request was ever answered busy during an access");
    ring_check(REG_LOOP_GAIN, 32'h333);

    // forwarding, with and without own accesses
    foreign_traffic(30);
    fork
      foreign_traffic(60);
      begin
        for (int index = 0; index < 12; index++) begin
          ring_write(REG_LOOP_GAIN, 32'(index * 17 + 3));
          ring_check(REG_LOOP_GAIN, 32'(index * 17 + 3));
        end
      end
    join
    repeat (6) @(posedge clk_ring);
    $display("%0d forwarded packets checked, %0d of them lone headers", forwards_checked, lone_forwards_checked);
    if (forwards_checked < 80 || lone_forwards_checked < 5)
      fail($sformatf("only %0d forwarded packets checked (%0d lone headers)", forwards_checked, lone_forwards_checked));

    // lone requests change nothing and get no response
    ring_write(REG_LOOP_GAIN, 32'h2A7);
    ring_put({NODE_ID, OP_WRITE, next_seq + 8'd128, 4'd0, REG_LOOP_GAIN}, 32'd0, 1'b1);
    ring_put({NODE_ID, OP_WRITE, next_seq + 8'd129, 4'd0, REG_CTRL}, 32'd0, 1'b1);
    ring_check(REG_LOOP_GAIN, 32'h2A7);
    ring_put({NODE_ID, OP_READ, next_seq + 8'd130, 4'd0, REG_ID}, 32'd0, 1'b1);
    ring_put({NODE_ID, OP_WRITE, next_seq + 8'd131, 4'd0, REG_GATE_CFG}, 32'd0, 1'b1);
    ring_put({4'd5, OP_WRITE, next_seq + 8'd132, 4'd0, REG_CTRL}, 32'd0, 1'b1);
    ring_check(REG_CTRL, 32'h1);
    ring_check(REG_GATE_CFG, 32'h0);
    repeat (20) @(posedge clk_ring);

    // Short clk_dsp resets during a ring write, first after the request,
    // then at steps of 2.5 ns around its header, so that the reset reaches
    // clk_ring between the header and the data word.
    for (int trial = 0; trial < 4 + HEADER_CUTS; trial++) begin
      ring_write(REG_SMOOTH, 32'h74);
      if (trial < 4) begin
        ring_send(OP_WRITE, REG_LOOP_GAIN, 32'h345 + 32'(trial), seq);
        #(0.4 + trial * 3.7 + random_below(200) / 100.0);
        rst_dsp_n = 1'b0;
        #5.0;
        rst_dsp_n = 1'b1;
      end else begin
        @(negedge clk_ring);
        pulse_ring = 1'b0;
        pulse_length = 5.0;
        pulse_at = $realtime + RING_PERIOD - 7.0 + 2.5 * (trial - 4);
        ring_send(OP_WRITE, REG_LOOP_GAIN, 32'h345 + 32'(trial), seq);
        wait (pulse_at < 0.0);
      end
      ring_wait(seq, status, data);
      if (status != ST_ABORT && status != ST_DONE && status != ST_RESET)
        fail($sformatf("ring write cut by a short clk_dsp reset answered status %0d", status));
      $display("write cut by a %0.1f ns clk_dsp reset answered status %0d", 5.0, status);
      ring_read(REG_LOOP_GAIN, data);
      if (data != LOOP_GAIN_DEFAULT && data != 32'h345 + 32'(trial))
        fail($sformatf("LOOP_GAIN reads %h after a write cut by a reset", data));
      ring_check(REG_SMOOTH, SMOOTH_DEFAULT);
      ring_write(REG_LOOP_GAIN, 32'h456 + 32'(trial));
      ring_check(REG_LOOP_GAIN, 32'h456 + 32'(trial));
      repeat (40) @(posedge clk_ring);
      ring_check(REG_LOOP_GAIN, 32'h456 + 32'(trial));
      wait_clear_done();
    end

    // With test_mode at 1 every reset pin acts from its first edge.
    test_mode = 1'b1;
    repeat (4)
      @(posedge clk_ring);

    // clk_fe: smp_ready must be 0 from the second edge
    @(negedge clk_fe);
    if (!smp_ready)
      fail("smp_ready is 0 before the clk_fe reset in test mode");
    rst_fe_n = 1'b0;
    repeat (4)
      @(posedge clk_fe);
    release_fe_reset();
    wait_sample_port_open();

    // clk_ring: a passing packet is cut after its header, because the reset
    // falls just after the header leaves and acts at the next edge
    @(negedge clk_ring);
    pulse_ring = 1'b1;
    pulse_length = 4.0 * RING_PERIOD;
    pulse_at = $realtime + 2.7 * RING_PERIOD;
    ring_put({4'd6, OP_WRITE, 8'h5C, 4'd0, 12'h123}, 32'h0BAD_F00D);
    wait (pulse_at < 0.0);
    if (!pulse_saw_ring_valid)
      fail("no packet at the ring output when the clk_ring reset fell in test mode");
    repeat (4)
      @(posedge clk_ring);
    ring_check(REG_ID, ID_VALUE);

    // clk_dsp: the settings return to their reset values
    ring_write(REG_LOOP_GAIN, 32'h3A5);
    pulse_dsp_reset();
    ring_check(REG_LOOP_GAIN, LOOP_GAIN_DEFAULT);
    test_mode = 1'b0;
  endtask

  // run selection
  initial begin : main
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9E37_79B9);
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", dsp_period));
    $display("run %s, clk_dsp period %0.3f ns", test, dsp_period);

    case (test)
      "workload": test_workload();
      "scan": test_scan();
      "backpressure": test_backpressure();
      "tags": test_plain("tags");
      "malformed": test_malformed();
      "sync": test_sync();
      "busy": test_busy();
      "gates": test_gates();
      "reset_fe": test_reset_fe();
      "reset_dsp": test_reset_dsp();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("%0d sample words and %0d bursts taken, %0d symbols received",
             words_taken, bursts_taken, symbols_received);
    finish_run();
  end

endmodule
