// Read-update-write datapath of the estimate chain. Every register here
// loads on every clock, so a word moves one stage a cycle and the schedule
// lives entirely in the selects that chan_est drives. Only the training
// subcarrier of a word is updated, and the other seven pass through. The
// first update stage picks the old estimate, the second forms the
// difference, and the step and sum are done ahead of the write register.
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
  input  logic [3:0]          update_bank,
  input  logic [3:0]          pass_bank,

  output logic [255:0]        wdata
);

  logic [3:0][255:0] capture;
  logic [31:0]       train_y;
  logic [5:0]        train_carrier;
  logic              negate_i;
  logic              negate_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [15:0] meas_i;
  logic signed [15:0] meas_q;
  logic signed [15:0] meas_i_q;
  logic signed [15:0] meas_q_q;
  logic [3:0][31:0]  capture_column;
  logic [31:0]       old_estimate;
  logic signed [15:0] meas_i_q2;
  logic signed [15:0] meas_q_q2;
  logic signed [15:0] old_i_q;
  logic signed [15:0] old_q_q;
  logic signed [15:0] old_i_q2;
  logic signed [15:0] old_q_q2;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [16:0] diff_i_q;
  logic signed [16:0] diff_q_q;
  logic signed [16:0] step_i;
  logic signed [16:0] step_q;
  logic signed [16:0] new_i;
  logic signed [16:0] new_q;
  logic [255:0]      pass_word;
  logic [255:0]      pass_q;
  logic [255:0]      write_next;

  // capture
  always_ff @(posedge clk) begin
    capture <= bank_rdata;
  end

  // training bin of the word
  always_ff @(posedge clk) begin
    train_y <= row0[32 * column +: 32];
  end

  // measurement
  // Signs of the training value are looked up a cycle early, for the word
  // that reaches the training register next.
  assign train_carrier = {3'(train_word + 3'd1), column};

  always_ff @(posedge clk) begin
    negate_i <= TRAIN_I[train_carrier];
    negate_q <= TRAIN_Q[train_carrier];
  end

  always_comb begin
    logic signed [17:0] y_i;
    logic signed [17:0] y_q;
    y_i = 18'(signed'(train_y[31:16]));
    y_q = 18'(signed'(train_y[15:0]));
    sum_i = (negate_i ? -y_i : y_i) + (negate_q ? -y_q : y_q) + 18'sd1;
    sum_q = (negate_i ? -y_q : y_q) - (negate_q ? -y_i : y_i) + 18'sd1;
    meas_i = saturate(sum_i >>> 1);
    meas_q = saturate(sum_q >>> 1);
  end

  always_ff @(posedge clk) begin
    meas_i_q <= meas_i;
    meas_q_q <= meas_q;
  end

  // update stage 1
  // The old estimate is forced to zero for a stream without estimates, so
  // that the step below returns the measurement itself.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_column
    assign capture_column[bank] = capture[bank][32 * column +: 32];
  end

  always_comb begin
    old_estimate = '0;
    for (int bank = 0; bank < 4; bank++)
      old_estimate = old_estimate | ({32{update_bank[bank]}} & capture_column[bank]);
    old_estimate = old_estimate & {32{est_valid}};
  end

  always_ff @(posedge clk) begin
    old_i_q <= signed'(old_estimate[31:16]);
    old_q_q <= signed'(old_estimate[15:0]);
    meas_i_q2 <= meas_i_q;
    meas_q_q2 <= meas_q_q;
  end

  // update stage 2
  assign diff_i = 17'(meas_i_q2) - 17'(old_i_q);
  assign diff_q = 17'(meas_q_q2) - 17'(old_q_q);

  always_comb begin
    pass_word = '0;
    for (int bank = 0; bank < 4; bank++)
      pass_word = pass_word | ({256{pass_bank[bank]}} & capture[bank]);
  end

  always_ff @(posedge clk) begin
    old_i_q2 <= old_i_q;
    old_q_q2 <= old_q_q;
    diff_i_q <= diff_i;
    diff_q_q <= diff_q;
    pass_q <= pass_word;
  end

  // write register
  assign step_i = diff_i_q >>> est_shift;
  assign step_q = diff_q_q >>> est_shift;
  assign new_i = 17'(old_i_q2) + step_i;
  assign new_q = 17'(old_q_q2) + step_q;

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
