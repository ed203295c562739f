// Read-update-write datapath of the estimate chain. Every register here
// loads on every clock, so a word moves one stage a cycle and the schedule
// lives entirely in the selects that chan_est drives. Only the training
// subcarrier of a word is updated, and the other seven pass through. Stage 1
// picks the old estimate and subtracts it from the measurement, stage 2
// shifts the difference, and the sum is formed ahead of the write register.
module chest_update
  import demod_pkg::*;
(
  input  logic                clk,

  input  logic [3:0][255:0]   bank_rdata,
  input  logic [255:0]        row0,

  input  logic [2:0]          column,
  input  logic                est_valid,
  input  logic [3:0]          est_shift,
  input  logic [2:0]          train_word,
  input  logic [31:0]         update_select,
  input  logic [3:0]          pass_bank,

  output logic [255:0]        wdata
);

  logic [3:0][255:0]  capture;
  logic [5:0]         train_carrier;
  logic               negate_i;
  logic               negate_q;
  logic [31:0]        train_y;
  logic [15:0]        add_ii;
  logic [15:0]        add_iq;
  logic [15:0]        add_qq;
  logic [15:0]        add_qi;
  logic [1:0]         carry_i;
  logic [1:0]         carry_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [15:0] meas_i;
  logic signed [15:0] meas_q;
  logic [31:0][31:0]  candidate;
  logic [31:0]        old_estimate;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [15:0] old_i_q;
  logic signed [15:0] old_q_q;
  logic signed [16:0] diff_i_q;
  logic signed [16:0] diff_q_q;
  logic signed [15:0] old_i_q2;
  logic signed [15:0] old_q_q2;
  logic signed [16:0] step_i_q;
  logic signed [16:0] step_q_q;
  logic [255:0]       pass_word;
  logic [255:0]       pass_q;
  logic signed [16:0] new_i;
  logic signed [16:0] new_q;
  logic [255:0]       write_next;

  // capture
  always_ff @(posedge clk) begin
    capture <= bank_rdata;
  end

  // training bin of the word
  // Signs of the training value are looked up a cycle early, for the word
  // that reaches row 0 next. A negation is split into an inversion here and
  // a carry into the sum of the next stage, so that the measurement needs
  // one adder only.
  assign train_carrier = {train_word, column};

  always_ff @(posedge clk) begin
    negate_i <= TRAIN_I[train_carrier];
    negate_q <= TRAIN_Q[train_carrier];
  end

  assign train_y = row0[32 * column +: 32];

  always_ff @(posedge clk) begin
    add_ii <= train_y[31:16] ^ {16{negate_i}};
    add_iq <= train_y[15:0] ^ {16{negate_q}};
    add_qq <= train_y[15:0] ^ {16{negate_i}};
    add_qi <= train_y[31:16] ^ {16{!negate_q}};
    carry_i <= 2'(negate_i) + 2'(negate_q) + 2'd1;
    carry_q <= 2'(negate_i) + 2'(!negate_q) + 2'd1;
  end

  // measurement
  assign sum_i = 18'(signed'(add_ii)) + 18'(signed'(add_iq)) + 18'(carry_i);
  assign sum_q = 18'(signed'(add_qq)) + 18'(signed'(add_qi)) + 18'(carry_q);

  always_ff @(posedge clk) begin
    meas_i <= saturate(sum_i >>> 1);
    meas_q <= saturate(sum_q >>> 1);
  end

  // update stage 1
  // The select is all zero for a stream without estimates, so that the
  // step below returns the measurement itself.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_candidate
    assign candidate[8 * bank +: 8] = capture[bank];
  end

  always_comb begin
    old_estimate = '0;
    for (int n = 0; n < 32; n++)
      old_estimate = old_estimate | ({32{update_select[n]}} & candidate[n]);
  end

  assign diff_i = 17'(meas_i) - 17'(signed'(old_estimate[31:16]));
  assign diff_q = 17'(meas_q) - 17'(signed'(old_estimate[15:0]));

  always_ff @(posedge clk) begin
    old_i_q <= signed'(old_estimate[31:16]);
    old_q_q <= signed'(old_estimate[15:0]);
    diff_i_q <= diff_i;
    diff_q_q <= diff_q;
  end

  // update stage 2
  always_comb begin
    pass_word = '0;
    for (int bank = 0; bank < 4; bank++)
      pass_word = pass_word | ({256{pass_bank[bank]}} & capture[bank]);
  end

  always_ff @(posedge clk) begin
    old_i_q2 <= old_i_q;
    old_q_q2 <= old_q_q;
    step_i_q <= diff_i_q >>> est_shift;
    step_q_q <= diff_q_q >>> est_shift;
    pass_q <= pass_word;
  end

  // write register
  assign new_i = 17'(old_i_q2) + step_i_q;
  assign new_q = 17'(old_q_q2) + step_q_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (!est_valid || (column == 3'(j)))
        write_next[32 * j +: 32] = {new_i[15:0], new_q[15:0]};
      else
        write_next[32 * j +: 32] = pass_q[32 * j +: 32];
    end
  end

  always_ff @(posedge clk) begin
    wdata <= write_next;
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      saturate = 16'sd32767;
    else if (value < -18'sd32768)
      saturate = -16'sd32768;
    else
      saturate = value[15:0];
  endfunction

endmodule
