// Max-log soft bits of one data subcarrier a cycle, weighted by the inverse
// of its noise variance. Every stage holds while the LLR output register is
// full and not taken, so the pipeline stalls as a whole.
module demap_soft
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_dsp_n,
  output logic             advance,
  output logic             active,

  // subcarrier from the issue register
  input  logic             in_valid,
  input  logic [31:0]      in_y,
  input  logic [31:0]      in_g,
  input  logic [16:0]      in_g_q_negated,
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

  // constant that completes the rows of an A by B product, modulo 2**36
  function automatic logic [35:0] rows_constant(input int a_width, input int b_width);
    longint value;
    value = (longint'(1) << (a_width - 1)) + (longint'(1) << (b_width - 1)) - (longint'(1) << (a_width + b_width - 1));
    return value[35:0];
  endfunction

  // LLR from a weighted level, sat8(rnd(x, exponent + 12)). The shift by
  // exponent + 11 keeps one fraction bit, and clamping it to -257..254 keeps
  // exactly the values that still round inside the 8-bit range.
  function automatic logic [7:0] llr_of(input logic signed [33:0] product, input logic [3:0] exponent);
    logic signed [22:0] coarse;
    logic signed [22:0] shifted;
    logic signed [9:0]  clamped;
    logic signed [9:0]  rounded;
    coarse = product[33:11];
    shifted = coarse >>> exponent;
    if (shifted > 23'sd254)
      clamped = 10'sd254;
    else if (shifted < -23'sd257)
      clamped = -10'sd257;
    else
      clamped = shifted[9:0];
    rounded = clamped + 10'sd1;
    return rounded[8:1];
  endfunction

  assign advance = ~llr_valid | llr_ready;

  // product rows: Z.I, Z.Q and the channel power each reduced to two rows,
  // with the rounding 32 in the constant row
  localparam logic [32:0] PAIR_CONSTANT = 33'(rows_constant(16, 16) + rows_constant(16, 16) + 36'd32);
  localparam logic [32:0] Z_Q_CONSTANT = 33'(rows_constant(16, 16) + rows_constant(16, 17) + 36'd32);

  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] g_i;
  logic signed [15:0] g_q;

  assign y_i = in_y[31:16];
  assign y_q = in_y[15:0];
  assign g_i = in_g[31:16];
  assign g_q = in_g[15:0];

  logic [15:0][32:0] rows_ii;
  logic [15:0][32:0] rows_qq;
  logic [15:0][32:0] rows_qi;
  logic [16:0][32:0] rows_iq;
  logic [15:0][32:0] rows_gi;
  logic [15:0][32:0] rows_gq;

  demap_rows #(.A_W(16), .B_W(16), .WIDTH(33)) u_rows_ii (.a(y_i), .b(g_i), .rows(rows_ii));
  demap_rows #(.A_W(16), .B_W(16), .WIDTH(33)) u_rows_qq (.a(y_q), .b(g_q), .rows(rows_qq));
  demap_rows #(.A_W(16), .B_W(16), .WIDTH(33)) u_rows_qi (.a(y_q), .b(g_i), .rows(rows_qi));
  demap_rows #(.A_W(16), .B_W(17), .WIDTH(33)) u_rows_iq (.a(y_i), .b(in_g_q_negated), .rows(rows_iq));
  demap_rows #(.A_W(16), .B_W(16), .WIDTH(33)) u_rows_gi (.a(g_i), .b(g_i), .rows(rows_gi));
  demap_rows #(.A_W(16), .B_W(16), .WIDTH(33)) u_rows_gq (.a(g_q), .b(g_q), .rows(rows_gq));

  logic [32:0] z_i_sum;
  logic [32:0] z_i_carry;
  logic [32:0] z_q_sum;
  logic [32:0] z_q_carry;
  logic [32:0] power_sum;
  logic [32:0] power_carry;

  demap_csa #(.WIDTH(33), .ROWS(33)) u_csa_z_i (
    .rows      ({PAIR_CONSTANT, rows_qq, rows_ii}),
    .sum_row   (z_i_sum),
    .carry_row (z_i_carry)
  );

  demap_csa #(.WIDTH(33), .ROWS(34)) u_csa_z_q (
    .rows      ({Z_Q_CONSTANT, rows_iq, rows_qi}),
    .sum_row   (z_q_sum),
    .carry_row (z_q_carry)
  );

  demap_csa #(.WIDTH(33), .ROWS(33)) u_csa_power (
    .rows      ({PAIR_CONSTANT, rows_gq, rows_gi}),
    .sum_row   (power_sum),
    .carry_row (power_carry)
  );

  logic                     row_valid;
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

  always_ff @(posedge clk) begin
    if (advance) begin
      row_pair[0] <= {z_i_carry, z_i_sum};
      row_pair[1] <= {z_q_carry, z_q_sum};
      row_pair[2] <= {power_carry, power_sum};
      row_variance <= in_variance;
      row_var_valid <= in_var_valid;
      row_last <= in_last;
      row_tag <= in_tag;
    end
  end

  // matched-filter output and channel power, rounded by 6 bits
  logic                     sum_valid;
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

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_z_i <= total[0][32:6];
      sum_z_q <= total[1][32:6];
      sum_power <= total[2][32:6];
      sum_variance <= row_variance;
      sum_var_valid <= row_var_valid;
      sum_last <= row_last;
      sum_tag <= row_tag;
    end
  end

  // first two levels, and the variance exponent; g - |z| is one add with the
  // sign of z choosing the operand, so no separate magnitude is formed
  logic                     metric_valid;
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

  always_ff @(posedge clk) begin
    if (advance) begin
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
  end

  // third level and the weight
  logic                     level_valid;
  logic signed [19:0]       level_l0_i;
  logic signed [19:0]       level_l1_i;
  logic signed [26:0]       level_l2_i;
  logic signed [19:0]       level_l0_q;
  logic signed [19:0]       level_l1_q;
  logic signed [26:0]       level_l2_q;
  logic [13:0]              level_weight;
  logic [3:0]               level_exponent;
  logic                     level_last;
  logic [TAG_W-1:0]         level_tag;

  logic [30:0] normalized;
  logic [5:0]  mantissa;

  assign normalized = {metric_variance, 15'd0} >> metric_exponent;
  assign mantissa = normalized[15:10];

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      level_valid <= 1'b0;
    else if (advance)
      level_valid <= metric_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      level_l0_i <= metric_l0_i;
      level_l1_i <= sat20(metric_l1_i);
      level_l2_i <= less_magnitude(metric_half_power, metric_l1_i);
      level_l0_q <= metric_l0_q;
      level_l1_q <= sat20(metric_l1_q);
      level_l2_q <= less_magnitude(metric_half_power, metric_l1_q);
      level_weight <= weight_of(mantissa[4:0]);
      level_exponent <= metric_exponent;
      level_last <= metric_last;
      level_tag <= metric_tag;
    end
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

  localparam logic [33:0] WEIGHT_CONSTANT = 34'(rows_constant(20, 15));

  logic                     spread_valid;
  logic [5:0][1:0][33:0]    spread;
  logic [3:0]               spread_exponent;
  logic                     spread_last;
  logic [TAG_W-1:0]         spread_tag;

  wire [5:0][33:0] weighted_sum;
  wire [5:0][33:0] weighted_carry;
  wire [5:0][33:0] weighted_total;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic [14:0][33:0] lane_rows;

    demap_rows #(.A_W(20), .B_W(15), .WIDTH(34)) u_rows (
      .a    (lane_level[lane]),
      .b    ({1'b0, level_weight}),
      .rows (lane_rows)
    );

    demap_csa #(.WIDTH(34), .ROWS(16)) u_csa (
      .rows      ({WEIGHT_CONSTANT, lane_rows}),
      .sum_row   (weighted_sum[lane]),
      .carry_row (weighted_carry[lane])
    );

    assign weighted_total[lane] = spread[lane][0] + spread[lane][1];
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      spread_valid <= 1'b0;
    else if (advance)
      spread_valid <= level_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 6; lane++)
        spread[lane] <= {weighted_carry[lane], weighted_sum[lane]};
      spread_exponent <= level_exponent;
      spread_last <= level_last;
      spread_tag <= level_tag;
    end
  end

  // weighted levels
  logic                     weighted_valid;
  logic [5:0][33:0]         weighted;
  logic [3:0]               weighted_exponent;
  logic                     weighted_last;
  logic [TAG_W-1:0]         weighted_tag;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      weighted_valid <= 1'b0;
    else if (advance)
      weighted_valid <= spread_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 6; lane++)
        weighted[lane] <= weighted_total[lane];
      weighted_exponent <= spread_exponent;
      weighted_last <= spread_last;
      weighted_tag <= spread_tag;
    end
  end

  // rounding and saturation into the output register
  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      llr_valid <= 1'b0;
    else if (advance)
      llr_valid <= weighted_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 6; lane++)
        llr_data[8*lane +: 8] <= llr_of(weighted[lane], weighted_exponent);
      llr_tag <= weighted_tag;
      llr_last <= weighted_last;
    end
  end

  assign active = row_valid | sum_valid | metric_valid | level_valid | spread_valid | weighted_valid | llr_valid;

endmodule
