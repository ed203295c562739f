// Max-log soft bits of one data subcarrier a cycle, weighted by the inverse
// of its noise variance. Z takes three Booth products, the channel power two
// squarers and each LLR one Booth product by a weight kept as digits. Every
// stage holds while the LLR output register is full and not taken, so the
// pipeline stalls as a whole, and each stage is clocked only when it loads.
module demap_soft
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_dsp_n,
  input  logic             test_enable,
  output logic             advance,
  output logic             active,

  // subcarrier from the issue register, with the sums and Booth selects for Z
  input  logic             in_valid,
  input  logic [31:0]      in_y,
  input  logic [31:0]      in_g,
  input  logic [16:0]      in_y_sum,
  input  logic [16:0]      in_g_difference,
  input  logic [16:0]      in_g_sum,
  input  logic [7:0]       in_g_i_one,
  input  logic [7:0]       in_g_i_two,
  input  logic [7:0]       in_y_q_one,
  input  logic [7:0]       in_y_q_two,
  input  logic [7:0]       in_y_i_one,
  input  logic [7:0]       in_y_i_two,
  input  logic [15:0]      in_variance,
  input  logic             in_var_valid,
  input  logic             in_last,
  input  logic [TAG_W-1:0] in_tag,

  // variance of the word's own training subcarrier
  input  logic [15:0]      noise,

  output logic             llr_valid,
  input  logic             llr_ready,
  output logic [47:0]      llr_data,
  output logic [TAG_W-1:0] llr_tag,
  output logic             llr_last
);

  // weight for m = 32 + index, round(2**18 / m)
  function automatic logic [13:0] weight_of(input logic [4:0] index);
    logic [13:0] weight;
    case (index)
      5'd0: weight = 14'd8192;
      5'd1: weight = 14'd7944;
      5'd2: weight = 14'd7710;
      5'd3: weight = 14'd7490;
      5'd4: weight = 14'd7282;
      5'd5: weight = 14'd7085;
      5'd6: weight = 14'd6899;
      5'd7: weight = 14'd6722;
      5'd8: weight = 14'd6554;
      5'd9: weight = 14'd6394;
      5'd10: weight = 14'd6242;
      5'd11: weight = 14'd6096;
      5'd12: weight = 14'd5958;
      5'd13: weight = 14'd5825;
      5'd14: weight = 14'd5699;
      5'd15: weight = 14'd5578;
      5'd16: weight = 14'd5461;
      5'd17: weight = 14'd5350;
      5'd18: weight = 14'd5243;
      5'd19: weight = 14'd5140;
      5'd20: weight = 14'd5041;
      5'd21: weight = 14'd4946;
      5'd22: weight = 14'd4855;
      5'd23: weight = 14'd4766;
      5'd24: weight = 14'd4681;
      5'd25: weight = 14'd4599;
      5'd26: weight = 14'd4520;
      5'd27: weight = 14'd4443;
      5'd28: weight = 14'd4369;
      5'd29: weight = 14'd4297;
      5'd30: weight = 14'd4228;
      default: weight = 14'd4161;
    endcase
    return weight;
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [26:0] value);
    if (value > 27'sd524287)
      return 20'sd524287;
    else if (value < -27'sd524288)
      return -20'sd524288;
    else
      return value[19:0];
  endfunction

  // LLR from a weighted level that already holds its rounding half, so
  // sat8(rnd(x, exponent + 12)) is only a shift and a clamp. The clamp is
  // symmetric, because the decoder negates each soft bit and -128 has no
  // positive twin.
  function automatic logic [7:0] llr_of(input logic signed [21:0] coarse, input logic [3:0] exponent);
    logic signed [21:0] shifted;
    shifted = coarse >>> exponent;
    if (shifted > 22'sd127)
      return 8'sd127;
    else if (shifted < -22'sd127)
      return -8'sd127;
    else
      return shifted[7:0];
  endfunction

  assign advance = ~llr_valid | llr_ready;

  localparam logic [32:0] ROUND_Z = 33'd32;

  // stage clocks
  logic row_clk;
  logic sum_clk;
  logic metric_clk;
  logic level_clk;
  logic spread_clk;
  logic weighted_clk;
  logic llr_clk;

  logic                     row_valid;
  logic                     sum_valid;
  logic                     metric_valid;
  logic                     level_valid;
  logic                     spread_valid;
  logic                     weighted_valid;

  clock_gate u_cg_row (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (advance & row_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  clock_gate u_cg_metric (
    .clk         (clk),
    .enable      (advance & sum_valid),
    .test_enable (test_enable),
    .gated_clk   (metric_clk)
  );

  clock_gate u_cg_level (
    .clk         (clk),
    .enable      (advance & metric_valid),
    .test_enable (test_enable),
    .gated_clk   (level_clk)
  );

  clock_gate u_cg_spread (
    .clk         (clk),
    .enable      (advance & level_valid),
    .test_enable (test_enable),
    .gated_clk   (spread_clk)
  );

  clock_gate u_cg_weighted (
    .clk         (clk),
    .enable      (advance & spread_valid),
    .test_enable (test_enable),
    .gated_clk   (weighted_clk)
  );

  clock_gate u_cg_llr (
    .clk         (clk),
    .enable      (advance & weighted_valid),
    .test_enable (test_enable),
    .gated_clk   (llr_clk)
  );

  // Z.I = G.I*(Y.I + Y.Q) - Y.Q*(G.I - G.Q) and
  // Z.Q = G.I*(Y.I + Y.Q) - Y.I*(G.I + G.Q), the shared product reduced once.
  // The sign of digit i is bit 2i + 1 of its multiplier, inverted where the
  // product is subtracted.
  logic [7:0] neg_g_i;
  logic [7:0] neg_y_q;
  logic [7:0] neg_y_i;

  for (genvar i = 0; i < 8; i++) begin : g_sign
    assign neg_g_i[i] = in_g[16 + 2*i + 1];
    assign neg_y_q[i] = ~in_y[2*i + 1];
    assign neg_y_i[i] = ~in_y[16 + 2*i + 1];
  end

  logic [8:0][32:0] rows_shared;
  logic [8:0][32:0] rows_i;
  logic [8:0][32:0] rows_q;

  demap_booth #(.A_W(17), .DIGITS(8), .WIDTH(33)) u_booth_shared (
    .a    (in_y_sum),
    .neg  (neg_g_i),
    .two  (in_g_i_two),
    .one  (in_g_i_one),
    .rows (rows_shared)
  );

  demap_booth #(.A_W(17), .DIGITS(8), .WIDTH(33), .ADDEND(ROUND_Z)) u_booth_i (
    .a    (in_g_difference),
    .neg  (neg_y_q),
    .two  (in_y_q_two),
    .one  (in_y_q_one),
    .rows (rows_i)
  );

  demap_booth #(.A_W(17), .DIGITS(8), .WIDTH(33), .ADDEND(ROUND_Z)) u_booth_q (
    .a    (in_g_sum),
    .neg  (neg_y_i),
    .two  (in_y_i_two),
    .one  (in_y_i_one),
    .rows (rows_q)
  );

  logic [1:0][32:0] shared_pair;
  logic [1:0][32:0] i_pair;
  logic [1:0][32:0] q_pair;

  demap_csa #(.WIDTH(33), .ROWS(9)) u_csa_shared (
    .rows      (rows_shared),
    .sum_row   (shared_pair[0]),
    .carry_row (shared_pair[1])
  );

  demap_csa #(.WIDTH(33), .ROWS(9)) u_csa_i (
    .rows      (rows_i),
    .sum_row   (i_pair[0]),
    .carry_row (i_pair[1])
  );

  demap_csa #(.WIDTH(33), .ROWS(9)) u_csa_q (
    .rows      (rows_q),
    .sum_row   (q_pair[0]),
    .carry_row (q_pair[1])
  );

  logic [32:0] z_i_sum;
  logic [32:0] z_i_carry;
  logic [32:0] z_q_sum;
  logic [32:0] z_q_carry;

  demap_csa #(.WIDTH(33), .ROWS(4)) u_csa_z_i (
    .rows      ({i_pair, shared_pair}),
    .sum_row   (z_i_sum),
    .carry_row (z_i_carry)
  );

  demap_csa #(.WIDTH(33), .ROWS(4)) u_csa_z_q (
    .rows      ({q_pair, shared_pair}),
    .sum_row   (z_q_sum),
    .carry_row (z_q_carry)
  );

  // channel power from two squarers
  logic [9:0][32:0] rows_power_i;
  logic [9:0][32:0] rows_power_q;
  logic [32:0]      power_sum;
  logic [32:0]      power_carry;

  demap_square #(.N(16), .WIDTH(33)) u_square_i (.x(in_g[31:16]), .rows(rows_power_i));
  demap_square #(.N(16), .WIDTH(33)) u_square_q (.x(in_g[15:0]), .rows(rows_power_q));

  demap_csa #(.WIDTH(33), .ROWS(21)) u_csa_power (
    .rows      ({ROUND_Z, rows_power_q, rows_power_i}),
    .sum_row   (power_sum),
    .carry_row (power_carry)
  );

  logic [2:0][1:0][32:0]    row_pair;
  logic [15:0]              row_variance;
  logic                     row_var_valid;
  logic                     row_last;
  logic [TAG_W-1:0]         row_tag;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      row_valid <= 1'b0;
    else if (advance)
      row_valid <= in_valid;
  end

  always_ff @(posedge row_clk) begin
    row_pair[0] <= {z_i_carry, z_i_sum};
    row_pair[1] <= {z_q_carry, z_q_sum};
    row_pair[2] <= {power_carry, power_sum};
    row_variance <= in_variance;
    row_var_valid <= in_var_valid;
    row_last <= in_last;
    row_tag <= in_tag;
  end

  // matched-filter output and channel power, rounded by 6 bits
  logic signed [26:0]       sum_z_i;
  logic signed [26:0]       sum_z_q;
  logic signed [26:0]       sum_power;
  logic [15:0]              sum_variance;
  logic                     sum_var_valid;
  logic                     sum_last;
  logic [TAG_W-1:0]         sum_tag;

  wire [2:0][32:0] total;

  assign total[0] = row_pair[0][0] + row_pair[0][1];
  assign total[1] = row_pair[1][0] + row_pair[1][1];
  assign total[2] = row_pair[2][0] + row_pair[2][1];

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      sum_valid <= 1'b0;
    else if (advance)
      sum_valid <= row_valid;
  end

  always_ff @(posedge sum_clk) begin
    sum_z_i <= total[0][32:6];
    sum_z_q <= total[1][32:6];
    sum_power <= total[2][32:6];
    sum_variance <= row_variance;
    sum_var_valid <= row_var_valid;
    sum_last <= row_last;
    sum_tag <= row_tag;
  end

  // first two levels, and the variance exponent; g - |z| is one add with the
  // sign of z choosing the operand, so no separate magnitude is formed
  logic signed [19:0]       metric_l0_i;
  logic signed [19:0]       metric_l0_q;
  logic signed [26:0]       metric_l1_i;
  logic signed [26:0]       metric_l1_q;
  logic signed [26:0]       metric_half_power;
  logic [15:0]              metric_variance;
  logic [3:0]               metric_exponent;
  logic                     metric_last;
  logic [TAG_W-1:0]         metric_tag;

  logic [15:0] variance;
  logic [15:0] variance_floor;
  logic [3:0]  exponent;

  assign variance = sum_var_valid ? sum_variance : noise;
  assign variance_floor = (variance == 16'd0) ? 16'd1 : variance;

  always_comb begin
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (variance_floor[bit_index])
        exponent = 4'(bit_index);
    end
  end

  function automatic logic signed [26:0] less_magnitude(input logic signed [26:0] base, input logic signed [26:0] value);
    logic [26:0] operand;
    operand = value[26] ? value : ~value;
    return base + operand + {26'd0, ~value[26]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      metric_valid <= 1'b0;
    else if (advance)
      metric_valid <= sum_valid;
  end

  always_ff @(posedge metric_clk) begin
    metric_l0_i <= sat20(sum_z_i);
    metric_l0_q <= sat20(sum_z_q);
    metric_l1_i <= less_magnitude(sum_power, sum_z_i);
    metric_l1_q <= less_magnitude(sum_power, sum_z_q);
    metric_half_power <= sum_power >>> 1;
    metric_variance <= variance_floor;
    metric_exponent <= exponent;
    metric_last <= sum_last;
    metric_tag <= sum_tag;
  end

  // third level and the weight
  logic signed [19:0]       level_l0_i;
  logic signed [19:0]       level_l1_i;
  logic signed [26:0]       level_l2_i;
  logic signed [19:0]       level_l0_q;
  logic signed [19:0]       level_l1_q;
  logic signed [26:0]       level_l2_q;
  logic [7:0]               level_neg;
  logic [7:0]               level_two;
  logic [7:0]               level_one;
  logic [3:0]               level_exponent;
  logic                     level_last;
  logic [TAG_W-1:0]         level_tag;

  logic [30:0] normalized;
  logic [5:0]  mantissa;

  assign normalized = {metric_variance, 15'd0} >> metric_exponent;
  assign mantissa = normalized[15:10];

  // the weight table is read out already recoded into Booth digits
  logic [15:0] weight;
  logic [7:0]  weight_one;
  logic [7:0]  weight_two;
  logic [7:0]  weight_neg;

  assign weight = {2'b00, weight_of(mantissa[4:0])};

  demap_recode u_recode_weight (.value(weight), .one(weight_one), .two(weight_two));

  for (genvar i = 0; i < 8; i++) begin : g_weight_sign
    assign weight_neg[i] = weight[2*i + 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      level_valid <= 1'b0;
    else if (advance)
      level_valid <= metric_valid;
  end

  always_ff @(posedge level_clk) begin
    level_l0_i <= metric_l0_i;
    level_l1_i <= sat20(metric_l1_i);
    level_l2_i <= less_magnitude(metric_half_power, metric_l1_i);
    level_l0_q <= metric_l0_q;
    level_l1_q <= sat20(metric_l1_q);
    level_l2_q <= less_magnitude(metric_half_power, metric_l1_q);
    level_neg <= weight_neg;
    level_two <= weight_two;
    level_one <= weight_one;
    level_exponent <= metric_exponent;
    level_last <= metric_last;
    level_tag <= metric_tag;
  end

  // weighted levels in carry-save form; the third level saturates only here,
  // after the register, because its add fills the stage before
  wire [5:0][19:0] lane_level;

  assign lane_level[0] = level_l0_i;
  assign lane_level[1] = level_l1_i;
  assign lane_level[2] = sat20(level_l2_i);
  assign lane_level[3] = level_l0_q;
  assign lane_level[4] = level_l1_q;
  assign lane_level[5] = sat20(level_l2_q);

  logic [5:0][1:0][33:0]    spread;
  logic [3:0]               spread_exponent;
  logic                     spread_last;
  logic [TAG_W-1:0]         spread_tag;

  wire [5:0][33:0] weighted_sum;
  wire [5:0][33:0] weighted_carry;
  wire [5:0][21:0] weighted_total;

  // The rounding half 2**(e + 11) enters the tree as one more row, which
  // keeps the incrementer out of the LLR stage.
  logic [33:0] round_row;

  assign round_row = 34'd1 << (5'd11 + 5'(level_exponent));

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic [8:0][33:0] lane_rows;

    demap_booth #(.A_W(20), .DIGITS(8), .WIDTH(34)) u_booth (
      .a    (lane_level[lane]),
      .neg  (level_neg),
      .two  (level_two),
      .one  (level_one),
      .rows (lane_rows)
    );

    demap_csa #(.WIDTH(34), .ROWS(10)) u_csa (
      .rows      ({round_row, lane_rows}),
      .sum_row   (weighted_sum[lane]),
      .carry_row (weighted_carry[lane])
    );

    // only bits 33 to 12 reach the LLR, the rest carry into them
    wire [33:0] lane_total = spread[lane][0] + spread[lane][1];

    assign weighted_total[lane] = lane_total[33:12];
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      spread_valid <= 1'b0;
    else if (advance)
      spread_valid <= level_valid;
  end

  always_ff @(posedge spread_clk) begin
    for (int lane = 0; lane < 6; lane++)
      spread[lane] <= {weighted_carry[lane], weighted_sum[lane]};
    spread_exponent <= level_exponent;
    spread_last <= level_last;
    spread_tag <= level_tag;
  end

  // weighted levels
  logic [5:0][21:0]         weighted;
  logic [3:0]               weighted_exponent;
  logic                     weighted_last;
  logic [TAG_W-1:0]         weighted_tag;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      weighted_valid <= 1'b0;
    else if (advance)
      weighted_valid <= spread_valid;
  end

  always_ff @(posedge weighted_clk) begin
    for (int lane = 0; lane < 6; lane++)
      weighted[lane] <= weighted_total[lane];
    weighted_exponent <= spread_exponent;
    weighted_last <= spread_last;
    weighted_tag <= spread_tag;
  end

  // rounding and saturation into the output register
  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      llr_valid <= 1'b0;
    else if (advance)
      llr_valid <= weighted_valid;
  end

  always_ff @(posedge llr_clk) begin
    for (int lane = 0; lane < 6; lane++)
      llr_data[8*lane +: 8] <= llr_of(weighted[lane], weighted_exponent);
    llr_tag <= weighted_tag;
    llr_last <= weighted_last;
  end

  assign active = row_valid | sum_valid | metric_valid | level_valid | spread_valid | weighted_valid | llr_valid;

endmodule
