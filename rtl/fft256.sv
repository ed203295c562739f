// 256-point radix-2 DIF FFT with two butterflies a cycle and the trial
// rotations of acquisition. Stage 0 is done while the slot is read from the
// symbol buffers, stages 1 to 6 run in place in the two working banks, and
// stage 7 streams four bins a cycle to TRACK and CHEST instead of writing back.
// A stream in acquisition gets four passes of one slot, a tracked stream one.
//
// Bank mapping
//
// Word a (0..127) holds samples a (bits 31:0) and a + 128 (bits 63:32), so
// the stage-0 butterfly of a load cycle fills exactly one word. Word a lives
// in bank parity(a) at address a[6:1]. In stage s (span h = 2**m, m = 7 - s)
// pair k (0..63) is word a = k with a 0 inserted at bit m, and word b = a + h.
// The two words differ in one bit, so they always sit in different banks,
// and each cycle reads one word from each bank and later writes the same two
// words back. Lane 0 of the two words forms one butterfly and lane 1 the
// other. Both butterflies need e = (i & (h-1)) << s, which is the same for
// i = a and i = a + 128, so one twiddle serves the pair:
// e = (k << s) mod 128. Stage 0 uses e = n for load cycle n.
//
// In stage 7 word a = 2k holds bins {0, bitrev6(k), 0} and {0, bitrev6(k), 1}
// after the butterfly, and word b the same bins plus 128. The output
// registers put word a on lanes 0 and 1 and word b on lanes 2 and 3,
// whichever bank each came from, so every bin n leaves on lane
// 2*n[7] + n[0].
//
// Schedule
//
// The complex multipliers take six cycles (operands, pre-sums, partial
// products, merge, add, saturate). A word read in cycle c is captured in
// c + 1, enters the butterfly in c + 2, is written back at the end of cycle
// c + 9 and can be read again from cycle c + 10. Between stages s and s + 1
// with pairs in ascending k, the pair index of a word differs only in bit
// m - 1, so the word is read at most 2**(m-1) = 32 cycles earlier in the
// new stage than in the old one, and a new stage may follow the last with
// no gap (32 + 10 < 64). A load item reaches its word 15 cycles after its
// read. The load shares butterfly 0 and the second multiplier with the
// stages, and its last item uses them 2 + 6 cycles after its read, so the
// first stage-1 read must come 7 cycles after the last load read (6
// turnaround cycles). The last load write then comes one cycle before the
// first stage-1 write, and word k + 64, the later word of stage-1 pair k,
// is written 54 cycles before that pair is read. A pass therefore takes 128
// load cycles, 6 turnaround cycles, 6 x 64 stage cycles, one cycle for the
// request and 64 streaming cycles: 583 cycles when TRACK and CHEST are
// ready, and 2,332 for the four passes of acquisition. The next load reuses
// the second multiplier, so it starts in the cycle after the last stage-7
// read and not during streaming. It loads the output registers 14 cycles
// after its first read, when the last bins have long left.
//
// Only BUTTERFLIES = 2 is implemented.
module fft256
  import demod_pkg::*;
#(
  parameter int BUTTERFLIES = 2
) (
  input  logic             clk_gated,
  input  logic             open,
  input  logic             rst_dsp_n,
  output logic             busy,

  // symbol slot
  input  logic             slot_valid,
  input  logic             slot_index,
  input  sym_info_t        slot_info,
  output logic             slot_release,
  output logic             symbuf_rd_en,
  output logic [7:0]       symbuf_rd_addr,
  input  logic [31:0]      symbuf_rd_data0,
  input  logic [31:0]      symbuf_rd_data1,

  // output bins, four a cycle during the last stage
  output logic             out_request,
  output logic             out_tracking,
  input  logic             down_ready,
  output logic             bin_valid,
  output logic [3:0][7:0]  bin_index,
  output logic [3:0][31:0] bin_data,
  output logic             bin_first,
  output logic             bin_last,
  output logic [1:0]       bin_trial,
  output sym_info_t        bin_info
);

  // pipeline offsets, in cycles after the read
  localparam int CMUL_STAGES = 6;
  localparam int LOAD_ROTATE = 2;
  localparam int LOAD_BUTTERFLY = LOAD_ROTATE + CMUL_STAGES;
  localparam int LOAD_WRITE = LOAD_BUTTERFLY + CMUL_STAGES;
  localparam int BANK_BUTTERFLY = 2;
  localparam int BANK_WRITE = BANK_BUTTERFLY + CMUL_STAGES;
  localparam int TURN_CYCLES = CMUL_STAGES;

  localparam logic [1:0] SHIFT_14 = 2'd0;
  localparam logic [1:0] SHIFT_15 = 2'd1;
  localparam logic [1:0] SHIFT_16 = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    TURN,
    STAGE,
    WAIT,
    STREAM
  } state_t;

  // sequencer
  state_t     state;
  state_t     state_next;
  logic [6:0] count;
  logic [6:0] count_next;
  logic [2:0] stage;
  logic [2:0] stage_next;
  logic [1:0] trial;
  logic [1:0] trial_next;
  logic       tracking;
  logic       tracking_next;
  logic       slot;
  logic       slot_next;
  logic       last_pass;
  logic       request_next;
  logic       release_pulse;

  // issue and pipeline tags, index = cycles after the read
  logic       bank_read;
  logic [2:0] bank_stage [0:BANK_WRITE];
  logic [5:0] bank_pair [0:BANK_WRITE];
  logic [BANK_WRITE:1] bank_valid;
  logic [LOAD_WRITE:1] load_valid;
  logic [6:0] load_twiddle_count;
  logic [6:0] load_write_count;
  logic [9:0] rotation_phase [0:1];
  logic [7:0] rotation_reflected [0:1];

  // working banks
  logic [6:0]  read_word;
  logic [6:0]  read_partner;
  logic        read_parity;
  logic [6:0]  read_addr [0:1];
  logic        write_enable [0:1];
  logic [6:0]  write_addr [0:1];
  logic [63:0] write_data [0:1];
  logic [63:0] read_data [0:1];
  logic [63:0] read_capture [0:1];

  // butterfly datapath
  logic [31:0]        symbol_capture [0:1];
  logic               pair_parity;
  logic [63:0]        word_a;
  logic [63:0]        word_b;
  logic [31:0]        butterfly_u [0:1];
  logic [31:0]        butterfly_v [0:1];
  logic signed [16:0] diff_i [0:1];
  logic signed [16:0] diff_q [0:1];
  logic signed [16:0] sum_i [0:1];
  logic signed [16:0] sum_q [0:1];
  logic [31:0]        sum_delay [0:1][0:CMUL_STAGES-1];
  logic [31:0]        cmul_result [0:2];
  logic [9:0]         twiddle_index;
  logic [7:0]         twiddle_reflected;
  logic signed [15:0] twiddle_sin;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] rotation_sin [0:1];
  logic signed [15:0] rotation_cos [0:1];
  logic signed [15:0] rotation_c [0:1];
  logic signed [15:0] rotation_s [0:1];
  logic signed [15:0] twiddle_c;
  logic signed [15:0] twiddle_s;
  logic [1:0]         rotation_shift;
  logic               load_operands_1;
  logic signed [16:0] operand_i_1;
  logic signed [16:0] operand_q_1;
  logic signed [15:0] operand_c_1;
  logic signed [15:0] operand_s_1;
  logic [1:0]         operand_shift_1;
  logic               butterfly_0_load;
  logic [5:0]         out_pair;
  logic [5:0]         out_pair_reversed;
  logic               write_swap;
  logic [6:0]         write_word;
  logic [6:0]         write_partner;
  logic [6:0]         twiddle_exponent;
  logic [5:0]         twiddle_exponent_negated;

  // word a of stage pair k, with a 0 inserted at bit 7 - s
  function automatic logic [6:0] pair_word(input logic [2:0] s, input logic [5:0] k);
    case (s)
      3'd1: pair_word = {1'b0, k};
      3'd2: pair_word = {k[5], 1'b0, k[4:0]};
      3'd3: pair_word = {k[5:4], 1'b0, k[3:0]};
      3'd4: pair_word = {k[5:3], 1'b0, k[2:0]};
      3'd5: pair_word = {k[5:2], 1'b0, k[1:0]};
      3'd6: pair_word = {k[5:1], 1'b0, k[0]};
      default: pair_word = {k, 1'b0};
    endcase
  endfunction

  function automatic logic [6:0] pair_span(input logic [2:0] s);
    pair_span = 7'd64 >> (s - 3'd1);
  endfunction

  // sequencer
  assign last_pass = tracking || (trial == 2'd3);

  always_comb begin
    state_next = state;
    count_next = count + 7'd1;
    stage_next = stage;
    trial_next = trial;
    tracking_next = tracking;
    slot_next = slot;
    request_next = out_request;

    case (state)
      IDLE: begin
        count_next = '0;
        if (slot_valid) begin
          state_next = LOAD;
          trial_next = '0;
          tracking_next = (slot_info.ls[LS_MODE_HI:LS_MODE_LO] == MODE_TRACK);
          slot_next = slot_index;
        end
      end

      LOAD: begin
        if (count == 7'd127) begin
          state_next = TURN;
          count_next = '0;
        end
      end

      TURN: begin
        if (count == 7'(TURN_CYCLES - 1)) begin
          state_next = STAGE;
          stage_next = 3'd1;
          count_next = '0;
        end
      end

      STAGE: begin
        if (count == 7'd63) begin
          count_next = '0;
          if (stage == 3'd6) begin
            state_next = WAIT;
            request_next = 1'b1;
          end else begin
            stage_next = stage + 3'd1;
          end
        end
      end

      WAIT: begin
        count_next = '0;
        if (down_ready) begin
          state_next = STREAM;
          stage_next = 3'd7;
        end
      end

      default: begin
        if (count == 7'd63) begin
          count_next = '0;
          if (!last_pass) begin
            state_next = LOAD;
            trial_next = trial + 2'd1;
          end else if (slot_valid) begin
            state_next = LOAD;
            trial_next = '0;
            tracking_next = (slot_info.ls[LS_MODE_HI:LS_MODE_LO] == MODE_TRACK);
            slot_next = slot_index;
          end else begin
            state_next = IDLE;
          end
        end
      end
    endcase

    if (bin_last) begin
      request_next = 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      state <= IDLE;
      count <= '0;
      stage <= '0;
      trial <= '0;
      tracking <= 1'b0;
      slot <= 1'b0;
      out_request <= 1'b0;
      out_tracking <= 1'b0;
      bin_trial <= '0;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      stage <= stage_next;
      trial <= trial_next;
      tracking <= tracking_next;
      slot <= slot_next;
      out_request <= request_next;
      busy <= (state_next != IDLE) || request_next;
      if (state == STAGE && state_next == WAIT) begin
        out_tracking <= tracking;
        bin_trial <= tracking ? 2'd0 : trial;
      end else if (!request_next) begin
        out_tracking <= 1'b0;
      end
    end
  end

  // read issue
  assign read_word = pair_word(stage, count[5:0]);
  assign read_partner = read_word | pair_span(stage);
  assign read_parity = ^count[5:0];

  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      symbuf_rd_en <= 1'b0;
      symbuf_rd_addr <= '0;
      bank_read <= 1'b0;
      read_addr[0] <= '0;
      read_addr[1] <= '0;
    end else begin
      symbuf_rd_en <= (state == LOAD);
      symbuf_rd_addr <= {slot, count};
      bank_read <= (state == STAGE) || (state == STREAM);
      read_addr[0] <= {1'b0, read_parity ? read_partner[6:1] : read_word[6:1]};
      read_addr[1] <= {1'b0, read_parity ? read_word[6:1] : read_partner[6:1]};
    end
  end

  always_ff @(posedge clk_gated) begin
    bank_stage[0] <= stage;
    bank_pair[0] <= count[5:0];
    for (int i = 1; i <= BANK_WRITE; i++) begin
      bank_stage[i] <= bank_stage[i-1];
      bank_pair[i] <= bank_pair[i-1];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      bank_valid <= '0;
      load_valid <= '0;
      load_twiddle_count <= '0;
      load_write_count <= '0;
      rotation_phase[0] <= '0;
      rotation_phase[1] <= '0;
      rotation_reflected[0] <= '0;
      rotation_reflected[1] <= '0;
    end else begin
      bank_valid <= {bank_valid[BANK_WRITE-1:1], bank_read};
      load_valid <= {load_valid[LOAD_WRITE-1:1], symbuf_rd_en};
      if (load_valid[LOAD_BUTTERFLY-3]) begin
        load_twiddle_count <= load_twiddle_count + 7'd1;
      end
      if (load_valid[LOAD_WRITE]) begin
        load_write_count <= load_write_count + 7'd1;
      end

      // phase of the item being read, and its reflection -phase mod 256
      if (symbuf_rd_en) begin
        rotation_phase[0] <= rotation_phase[0] + 10'(trial);
        rotation_phase[1] <= rotation_phase[1] + 10'(trial);
        rotation_reflected[0] <= rotation_reflected[0] - 8'(trial);
        rotation_reflected[1] <= rotation_reflected[1] - 8'(trial);
      end else begin
        rotation_phase[0] <= '0;
        rotation_phase[1] <= {1'b0, trial, 7'd0};
        rotation_reflected[0] <= '0;
        rotation_reflected[1] <= {trial[0], 7'd0};
      end
    end
  end

  // slot release and symbol info
  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= symbuf_rd_en && (symbuf_rd_addr[6:0] == 7'd127) && last_pass;
    end
  end

  assign slot_release = release_pulse && open;

  always_ff @(posedge clk_gated) begin
    if (symbuf_rd_en && (symbuf_rd_addr[6:0] == 7'd127)) begin
      bin_info <= slot_info;
    end
  end

  // working banks
  sram_rf_128x64 u_fft_bank0 (
    .wclk  (clk_gated),
    .we    (write_enable[0]),
    .waddr (write_addr[0]),
    .wdata (write_data[0]),
    .rclk  (clk_gated),
    .re    (bank_read),
    .raddr (read_addr[0]),
    .rdata (read_data[0])
  );

  sram_rf_128x64 u_fft_bank1 (
    .wclk  (clk_gated),
    .we    (write_enable[1]),
    .waddr (write_addr[1]),
    .wdata (write_data[1]),
    .rclk  (clk_gated),
    .re    (bank_read),
    .raddr (read_addr[1]),
    .rdata (read_data[1])
  );

  // read capture
  always_ff @(posedge clk_gated) begin
    if (bank_valid[1]) begin
      read_capture[0] <= read_data[0];
      read_capture[1] <= read_data[1];
    end
    if (load_valid[1]) begin
      symbol_capture[0] <= symbuf_rd_data0;
      symbol_capture[1] <= symbuf_rd_data1;
    end
  end

  // trial rotation tables, looked up in the read cycle
  sincos_pipe u_rotation_table0 (
    .clk       (clk_gated),
    .enable    (symbuf_rd_en),
    .index     (rotation_phase[0]),
    .reflected (rotation_reflected[0]),
    .sin_value (rotation_sin[0]),
    .cos_value (rotation_cos[0])
  );

  sincos_pipe u_rotation_table1 (
    .clk       (clk_gated),
    .enable    (symbuf_rd_en),
    .index     (rotation_phase[1]),
    .reflected (rotation_reflected[1]),
    .sin_value (rotation_sin[1]),
    .cos_value (rotation_cos[1])
  );

  // A tracking pass multiplies by 16384 and shifts by 14, which returns
  // every sample unchanged, so the rotation needs no bypass registers.
  always_ff @(posedge clk_gated) begin
    if (load_valid[1]) begin
      for (int i = 0; i < 2; i++) begin
        rotation_c[i] <= tracking ? 16'sd16384 : rotation_cos[i];
        rotation_s[i] <= tracking ? 16'sd0 : rotation_sin[i];
      end
    end
  end

  assign rotation_shift = tracking ? SHIFT_14 : SHIFT_15;

  // butterfly inputs
  // swap select, registered to keep the parity tree off the 128-bit mux
  always_ff @(posedge clk_gated) begin
    pair_parity <= ^bank_pair[1];
  end
  assign word_a = pair_parity ? read_capture[1] : read_capture[0];
  assign word_b = pair_parity ? read_capture[0] : read_capture[1];

  always_comb begin
    if (load_valid[LOAD_BUTTERFLY]) begin
      butterfly_u[0] = cmul_result[1];
      butterfly_v[0] = cmul_result[2];
    end else begin
      butterfly_u[0] = word_a[31:0];
      butterfly_v[0] = word_b[31:0];
    end
    butterfly_u[1] = word_a[63:32];
    butterfly_v[1] = word_b[63:32];

    for (int i = 0; i < 2; i++) begin
      sum_i[i] = 17'(signed'(butterfly_u[i][31:16])) + 17'(signed'(butterfly_v[i][31:16])) + 17'sd1;
      sum_q[i] = 17'(signed'(butterfly_u[i][15:0])) + 17'(signed'(butterfly_v[i][15:0])) + 17'sd1;
      diff_i[i] = 17'(signed'(butterfly_u[i][31:16])) - 17'(signed'(butterfly_v[i][31:16]));
      diff_q[i] = 17'(signed'(butterfly_u[i][15:0])) - 17'(signed'(butterfly_v[i][15:0]));
    end
  end

  assign butterfly_0_load = load_valid[LOAD_BUTTERFLY] || bank_valid[BANK_BUTTERFLY];

  // twiddles
  // The index, the table lookup and the sign each take a cycle, so the
  // index is set from the load item three cycles ahead of its butterfly, or
  // from the pair about to be issued in the cycle before its read.
  assign twiddle_exponent = {1'b0, count[5:0]} << stage;
  assign twiddle_exponent_negated = -twiddle_exponent[5:0];

  always_ff @(posedge clk_gated) begin
    if (load_valid[LOAD_BUTTERFLY-3]) begin
      twiddle_index <= {1'b0, load_twiddle_count, 2'b00};
      twiddle_reflected <= {-load_twiddle_count[5:0], 2'b00};
    end else begin
      twiddle_index <= {1'b0, twiddle_exponent, 2'b00};
      twiddle_reflected <= {twiddle_exponent_negated, 2'b00};
    end
    twiddle_c <= twiddle_cos;
    twiddle_s <= twiddle_sin;
  end

  sincos_pipe u_twiddle_table (
    .clk       (clk_gated),
    .enable    (1'b1),
    .index     (twiddle_index),
    .reflected (twiddle_reflected),
    .sin_value (twiddle_sin),
    .cos_value (twiddle_cos)
  );

  // sums, delayed to meet the twiddled differences
  always_ff @(posedge clk_gated) begin
    if (butterfly_0_load) begin
      sum_delay[0][0] <= {sum_i[0][16:1], sum_q[0][16:1]};
    end
    if (bank_valid[BANK_BUTTERFLY]) begin
      sum_delay[1][0] <= {sum_i[1][16:1], sum_q[1][16:1]};
    end
    for (int j = 1; j < CMUL_STAGES; j++) begin
      if (load_valid[LOAD_BUTTERFLY+j] || bank_valid[BANK_BUTTERFLY+j]) begin
        sum_delay[0][j] <= sum_delay[0][j-1];
      end
      if (bank_valid[BANK_BUTTERFLY+j]) begin
        sum_delay[1][j] <= sum_delay[1][j-1];
      end
    end
  end

  // complex multipliers: 0 and 1 twiddle the butterflies, 1 and 2 rotate
  // the load
  fft_cmul #(.D_WIDTH(17)) u_cmul0 (
    .clk           (clk_gated),
    .rst_dsp_n     (rst_dsp_n),
    .load          (butterfly_0_load),
    .d_i           (diff_i[0]),
    .d_q           (diff_q[0]),
    .c             (twiddle_c),
    .s             (twiddle_s),
    .shift         (SHIFT_16),
    .result        (cmul_result[0])
  );

  assign load_operands_1 = load_valid[LOAD_ROTATE] || bank_valid[BANK_BUTTERFLY];

  always_comb begin
    if (load_valid[LOAD_ROTATE]) begin
      operand_i_1 = 17'(signed'(symbol_capture[0][31:16]));
      operand_q_1 = 17'(signed'(symbol_capture[0][15:0]));
      operand_c_1 = rotation_c[0];
      operand_s_1 = rotation_s[0];
      operand_shift_1 = rotation_shift;
    end else begin
      operand_i_1 = diff_i[1];
      operand_q_1 = diff_q[1];
      operand_c_1 = twiddle_c;
      operand_s_1 = twiddle_s;
      operand_shift_1 = SHIFT_16;
    end
  end

  fft_cmul #(.D_WIDTH(17)) u_cmul1 (
    .clk           (clk_gated),
    .rst_dsp_n     (rst_dsp_n),
    .load          (load_operands_1),
    .d_i           (operand_i_1),
    .d_q           (operand_q_1),
    .c             (operand_c_1),
    .s             (operand_s_1),
    .shift         (operand_shift_1),
    .result        (cmul_result[1])
  );

  fft_cmul #(.D_WIDTH(16)) u_cmul2 (
    .clk           (clk_gated),
    .rst_dsp_n     (rst_dsp_n),
    .load          (load_valid[LOAD_ROTATE]),
    .d_i           (symbol_capture[1][31:16]),
    .d_q           (symbol_capture[1][15:0]),
    .c             (rotation_c[1]),
    .s             (rotation_s[1]),
    .shift         (rotation_shift),
    .result        (cmul_result[2])
  );

  // write back, and stage 7 to the bin outputs
  // Word a goes to bank 1 when its parity is odd, except in stage 7, where
  // it always takes lanes 0 and 1. The select is registered a cycle ahead
  // to keep the parity tree off the 128-bit mux.
  always_ff @(posedge clk_gated) begin
    write_swap <= (^bank_pair[BANK_WRITE-1]) && (bank_stage[BANK_WRITE-1] != 3'd7);
  end

  assign write_word = pair_word(bank_stage[BANK_WRITE], bank_pair[BANK_WRITE]);
  assign write_partner = write_word | pair_span(bank_stage[BANK_WRITE]);
  assign out_pair = bank_pair[BANK_WRITE];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      out_pair_reversed[i] = out_pair[5-i];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      write_enable[0] <= 1'b0;
      write_enable[1] <= 1'b0;
    end else if (load_valid[LOAD_WRITE]) begin
      write_enable[0] <= !(^load_write_count);
      write_enable[1] <= ^load_write_count;
    end else begin
      write_enable[0] <= bank_valid[BANK_WRITE] && (bank_stage[BANK_WRITE] != 3'd7);
      write_enable[1] <= bank_valid[BANK_WRITE] && (bank_stage[BANK_WRITE] != 3'd7);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (load_valid[LOAD_WRITE]) begin
      for (int i = 0; i < 2; i++) begin
        if ((^load_write_count) == i[0]) begin
          write_addr[i] <= {1'b0, load_write_count[6:1]};
          write_data[i] <= {cmul_result[0], sum_delay[0][CMUL_STAGES-1]};
        end
      end
    end else if (bank_valid[BANK_WRITE]) begin
      for (int i = 0; i < 2; i++) begin
        if (write_swap == i[0]) begin
          write_addr[i] <= {1'b0, write_word[6:1]};
          write_data[i] <= {sum_delay[1][CMUL_STAGES-1], sum_delay[0][CMUL_STAGES-1]};
        end else begin
          write_addr[i] <= {1'b0, write_partner[6:1]};
          write_data[i] <= {cmul_result[1], cmul_result[0]};
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
      bin_index <= '0;
    end else begin
      bin_valid <= bank_valid[BANK_WRITE] && (bank_stage[BANK_WRITE] == 3'd7);
      bin_first <= bank_valid[BANK_WRITE] && (bank_stage[BANK_WRITE] == 3'd7) && (out_pair == 6'd0);
      bin_last <= bank_valid[BANK_WRITE] && (bank_stage[BANK_WRITE] == 3'd7) && (out_pair == 6'd63);
      if (bank_valid[BANK_WRITE]) begin
        bin_index[0] <= {1'b0, out_pair_reversed, 1'b0};
        bin_index[1] <= {1'b0, out_pair_reversed, 1'b1};
        bin_index[2] <= {1'b1, out_pair_reversed, 1'b0};
        bin_index[3] <= {1'b1, out_pair_reversed, 1'b1};
      end
    end
  end

  assign bin_data = {write_data[1], write_data[0]};

endmodule
