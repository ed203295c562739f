// Burst control for FRONT. A burst at the FIFO head waits until its stream is
// neither in flight nor claimed by the ring, then its loop-state word is read.
// Streams in acquire or track mode wait for a free symbol slot and stream through
// the rotator, the rest are framed and discarded. Framing is checked on every
// word, and a good burst fills its slot at the end while a bad one frees it.
module front_control
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             open,
  input  logic             rst_dsp_n,
  input  logic             run,
  input  settings_t        settings,
  input  logic             test_enable,
  output logic             busy,

  // FIFO head
  input  logic             head_valid,
  input  logic [TAG_W-1:0] head_tag,
  input  logic             head_last,
  input  logic             cut,
  output logic             take,
  output logic             cut_taken,

  // loop-state read
  output logic             ls_rd_req,
  output logic [TAG_W-1:0] ls_rd_tag,
  input  logic             ls_rd_ack,
  input  logic [63:0]      ls_rd_data,

  // stream ownership
  input  logic             wb_valid,
  input  logic [TAG_W-1:0] wb_tag,
  input  logic             ring_claim_req,
  input  logic [TAG_W-1:0] ring_claim_tag,
  output logic             ring_claim_grant,
  input  logic             ring_claim_release,

  // symbol slots
  output logic             slot_valid,
  output logic             slot_index,
  output sym_info_t        slot_info,
  input  logic             slot_release,

  // datapath
  input  logic             half,
  input  logic             advance,
  input  logic             pipe_empty,
  output logic             feed,
  output logic             pop_produce,
  output logic             start_stream,
  output logic             flush,
  output logic             fill_slot,
  output logic [63:0]      stream_ls,

  // counter events
  output logic             burst_accepted,
  output logic             burst_dropped
);

  localparam int FLIGHT = 4;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    WAIT_SLOT,
    STREAM,
    DRAIN,
    FLUSH,
    DISCARD
  } state_t;

  state_t state;
  state_t state_next;

  // streams in flight
  logic [FLIGHT-1:0]      flight_valid;
  logic [FLIGHT-1:0]      flight_valid_next;
  logic [TAG_W-1:0]       flight_tag [FLIGHT];
  logic [$clog2(FLIGHT)-1:0] entry;
  logic [$clog2(FLIGHT)-1:0] free_entry;
  logic                   head_in_flight;
  logic                   claim_in_flight;

  always_comb begin
    head_in_flight = 1'b0;
    claim_in_flight = 1'b0;
    free_entry = '0;
    for (int k = FLIGHT - 1; k >= 0; k--) begin
      head_in_flight = head_in_flight | (flight_valid[k] & (flight_tag[k] == head_tag));
      claim_in_flight = claim_in_flight | (flight_valid[k] & (flight_tag[k] == ring_claim_tag));
      if (!flight_valid[k])
        free_entry = ($clog2(FLIGHT))'(k);
    end
  end

  // ring claim
  logic             claim_held;
  logic             claim_held_next;
  logic [TAG_W-1:0] claim_tag;
  logic             grant_pending;
  logic             grant;

  assign grant = ring_claim_req & !claim_held & !grant_pending & !claim_in_flight;
  assign claim_held_next = grant | (claim_held & !ring_claim_release);

  // burst state
  logic        pop;
  logic        cancel;
  logic        bad;
  logic        bad_next;
  logic [8:0]  word_count;
  logic [TAG_W-1:0] stream_tag;
  logic [1:0]  mode;
  logic        start;
  logic        ls_done;
  logic [4:0]  window_first;
  logic [8:0]  window_offset;

  assign mode = ls_rd_data[LS_MODE_HI:LS_MODE_LO];

  // The head belongs to the ring on a tie for the same stream.
  assign start = (state == IDLE) & head_valid & !cut & run & !head_in_flight & !(&flight_valid)
               & !(claim_held & (claim_tag == head_tag)) & !(ring_claim_req & (ring_claim_tag == head_tag));
  assign ls_done = (state == LOOKUP) & ls_rd_ack;

  // Words popped in DISCARD never enter the rotator, because its pipeline
  // would carry them into the next burst's slot.
  assign feed = head_valid & !cut & (state == STREAM) & !half & advance;
  assign pop = feed | (head_valid & !cut & (state == DISCARD));
  assign take = open & pop;
  assign cut_taken = open & cut;

  // framing
  assign bad_next = bad | (head_tag != stream_tag) | (word_count >= 9'd270) | (head_last & (word_count != 9'd269));

  // window start 7 + t_int, first used word two later
  assign window_first = 5'd9 + {{1{stream_ls[LS_T_HI]}}, stream_ls[LS_T_HI:LS_T_HI-3]};
  assign window_offset = word_count - {4'd0, window_first};
  assign pop_produce = (word_count >= {4'd0, window_first}) & (window_offset <= 9'd255);

  // symbol slots, oldest first in entry 0
  logic       slot_full_two;
  logic [1:0] full_count;
  logic [1:0] full_count_next;
  logic       head_slot;
  logic       accept;
  logic       load_first;
  logic       load_second;
  sym_info_t  stream_info;
  sym_info_t  second_info;
  settings_t  stream_settings;

  assign slot_full_two = (full_count == 2'd2);
  assign fill_slot = head_slot ^ (full_count == 2'd1);
  assign start_stream = (state == WAIT_SLOT) & !cut & !slot_full_two & advance;
  assign flush = (state == FLUSH);
  assign accept = (state == DRAIN) & pipe_empty & !bad;

  always_comb begin
    full_count_next = full_count;
    if (accept && !slot_release)
      full_count_next = full_count + 2'd1;
    if (slot_release && !accept)
      full_count_next = full_count - 2'd1;
  end

  assign load_first = (accept & slot_release) | (accept & (full_count == 2'd0)) | (slot_release & slot_full_two);
  assign load_second = accept & !slot_release & (full_count == 2'd1);
  assign stream_info = {stream_tag, stream_ls, stream_settings};

  // next state
  logic burst_accepted_q;
  logic burst_dropped_q;
  logic entry_free;
  logic accepted_next;
  logic dropped_next;

  always_comb begin
    state_next = state;
    entry_free = 1'b0;
    accepted_next = 1'b0;
    dropped_next = 1'b0;
    case (state)
      IDLE: begin
        if (start)
          state_next = LOOKUP;
      end
      LOOKUP: begin
        if (ls_rd_ack) begin
          if (cancel || cut) begin
            entry_free = 1'b1;
            state_next = IDLE;
          end else if (mode == MODE_ACQUIRE || mode == MODE_TRACK) begin
            state_next = WAIT_SLOT;
          end else begin
            entry_free = 1'b1;
            state_next = DISCARD;
          end
        end
      end
      WAIT_SLOT: begin
        if (cut) begin
          entry_free = 1'b1;
          state_next = IDLE;
        end else if (start_stream) begin
          state_next = STREAM;
        end
      end
      STREAM: begin
        if (cut)
          state_next = FLUSH;
        else if (pop && head_last)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (pipe_empty) begin
          entry_free = bad;
          accepted_next = !bad;
          dropped_next = bad;
          state_next = IDLE;
        end
      end
      FLUSH: begin
        entry_free = 1'b1;
        state_next = IDLE;
      end
      default: begin
        if (cut) begin
          state_next = IDLE;
        end else if (pop && head_last) begin
          accepted_next = !bad_next;
          dropped_next = bad_next;
          state_next = IDLE;
        end
      end
    endcase
  end

  always_comb begin
    flight_valid_next = flight_valid;
    for (int k = 0; k < FLIGHT; k++)
      if (wb_valid && flight_tag[k] == wb_tag)
        flight_valid_next[k] = 1'b0;
    if (entry_free)
      flight_valid_next[entry] = 1'b0;
    if (start)
      flight_valid_next[free_entry] = 1'b1;
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      state <= IDLE;
      flight_valid <= '0;
      claim_held <= 1'b0;
      grant_pending <= 1'b0;
      ls_rd_req <= 1'b0;
      cancel <= 1'b0;
      full_count <= '0;
      head_slot <= 1'b0;
      slot_valid <= 1'b0;
      burst_accepted_q <= 1'b0;
      burst_dropped_q <= 1'b0;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      flight_valid <= flight_valid_next;
      claim_held <= claim_held_next;
      grant_pending <= grant;
      if (start)
        ls_rd_req <= 1'b1;
      else if (ls_rd_ack)
        ls_rd_req <= 1'b0;
      if (state == LOOKUP && cut)
        cancel <= 1'b1;
      else if (state != LOOKUP)
        cancel <= 1'b0;
      full_count <= full_count_next;
      if (slot_release)
        head_slot <= !head_slot;
      slot_valid <= (full_count_next != 2'd0);
      burst_accepted_q <= accepted_next;
      burst_dropped_q <= dropped_next;
      busy <= (state_next != IDLE) | (full_count_next != 2'd0) | (|flight_valid_next) | claim_held_next
            | grant | accepted_next | dropped_next;
    end
  end

  // burst registers
  always_ff @(posedge clk) begin
    if (start) begin
      flight_tag[free_entry] <= head_tag;
      entry <= free_entry;
      stream_tag <= head_tag;
      ls_rd_tag <= head_tag;
    end
    if (grant)
      claim_tag <= ring_claim_tag;
    if (ls_done) begin
      word_count <= '0;
      bad <= 1'b0;
    end else if (pop) begin
      bad <= bad_next;
      if (word_count < 9'd270)
        word_count <= word_count + 9'd1;
    end
  end

  // wide registers on their own gates
  logic ls_clk;
  logic settings_clk;
  logic first_clk;
  logic second_clk;

  clock_gate u_cg_ls (
    .clk         (clk),
    .enable      (ls_done),
    .test_enable (test_enable),
    .gated_clk   (ls_clk)
  );

  clock_gate u_cg_settings (
    .clk         (clk),
    .enable      (pop && word_count == 9'd0),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  clock_gate u_cg_first (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  clock_gate u_cg_second (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge ls_clk)
    stream_ls <= ls_rd_data;

  always_ff @(posedge settings_clk)
    stream_settings <= settings;

  always_ff @(posedge first_clk)
    slot_info <= (slot_release && !accept) ? second_info : stream_info;

  always_ff @(posedge second_clk)
    second_info <= stream_info;

  // Pulses leave from flops held until the next open cycle, so each is seen
  // exactly once by the free-running side.
  assign ring_claim_grant = grant_pending & open;
  assign burst_accepted = burst_accepted_q & open;
  assign burst_dropped = burst_dropped_q & open;
  assign slot_index = head_slot;

endmodule
