// Farrow interpolator, piecewise parabolic with alpha = 1/2, on the component
// stream from the rotator. Components alternate I and Q, so taps two apart in
// the delay line hold the same component of consecutive words.
module front_interp (
  input  logic               clk,
  input  logic               rst_dsp_n,
  input  logic               flush,
  input  logic [7:0]         mu,
  input  logic               in_valid,
  input  logic               in_comp,
  input  logic               in_produce,
  input  logic signed [15:0] in_value,
  output logic               active,
  output logic               out_valid,
  output logic               out_comp,
  output logic signed [15:0] out_value
);

  // delay line, newest first
  logic signed [15:0] tap [6];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tap[0] <= in_value;
      for (int k = 1; k < 6; k++)
        tap[k] <= tap[k-1];
    end
  end

  // d2 = r[n+2] - r[n+1] - r[n] + r[n-1] and d1 = 3r[n+1] - r[n+2] - r[n] - r[n-1],
  // each subtrahend entering inverted with its one in the constant row
  logic [18:0]      next2;
  logic [18:0]      next1;
  logic [18:0]      center;
  logic [18:0]      prior;
  logic [3:0][18:0] diff2_rows;
  logic [5:0][18:0] diff1_rows;
  logic [18:0]      diff2_sum;
  logic [18:0]      diff2_carry;
  logic [18:0]      diff1_sum;
  logic [18:0]      diff1_carry;

  assign next2 = 19'(in_value);
  assign next1 = 19'(tap[1]);
  assign center = 19'(tap[3]);
  assign prior = 19'(tap[5]);

  assign diff2_rows[0] = next2;
  assign diff2_rows[1] = ~next1;
  assign diff2_rows[2] = ~center;
  assign diff2_rows[3] = prior + 19'd2;

  assign diff1_rows[0] = next1;
  assign diff1_rows[1] = next1 << 1;
  assign diff1_rows[2] = ~next2;
  assign diff1_rows[3] = ~center;
  assign diff1_rows[4] = ~prior;
  assign diff1_rows[5] = 19'd3;

  front_adder_tree #(.WIDTH(19), .ROWS(4)) u_diff2 (
    .rows      (diff2_rows),
    .sum_row   (diff2_sum),
    .carry_row (diff2_carry)
  );

  front_adder_tree #(.WIDTH(19), .ROWS(6)) u_diff1 (
    .rows      (diff1_rows),
    .sum_row   (diff1_sum),
    .carry_row (diff1_carry)
  );

  logic               stage1_valid;
  logic               stage1_comp;
  logic signed [17:0] stage1_diff2;
  logic signed [18:0] stage1_diff1;
  logic signed [15:0] stage1_center;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n || flush)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid & in_produce;
  end

  always_ff @(posedge clk) begin
    stage1_comp <= in_comp;
    stage1_diff2 <= 18'(diff2_sum + diff2_carry);
    stage1_diff1 <= diff1_sum + diff1_carry;
    stage1_center <= tap[3];
  end

  // local copy of mu, to keep its fanout off the control registers
  logic [7:0] mu_local;

  always_ff @(posedge clk)
    mu_local <= mu;

  // d2 * mu
  logic [27:0] slope_sum;
  logic [27:0] slope_carry;

  front_multiplier #(.A_W(18), .B_W(8), .P_W(28), .B_SIGNED(1'b0)) u_multiply_slope (
    .a         (stage1_diff2),
    .b         (mu_local),
    .sum_row   (slope_sum),
    .carry_row (slope_carry)
  );

  logic               stage2_valid;
  logic               stage2_comp;
  logic [27:0]        stage2_sum;
  logic [27:0]        stage2_carry;
  logic signed [18:0] stage2_diff1;
  logic signed [15:0] stage2_center;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n || flush)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_comp <= stage1_comp;
    stage2_sum <= slope_sum;
    stage2_carry <= slope_carry;
    stage2_diff1 <= stage1_diff1;
    stage2_center <= stage1_center;
  end

  // p = rnd(d2 * mu, 8) + d1, taken as (d2 * mu + 128 + d1 * 256) >>> 8
  logic [3:0][27:0] slope_rows;
  logic [27:0]      slope_total_sum;
  logic [27:0]      slope_total_carry;
  logic [27:0]      slope_total;

  assign slope_rows[0] = stage2_sum;
  assign slope_rows[1] = stage2_carry;
  assign slope_rows[2] = 28'd128;
  assign slope_rows[3] = 28'(stage2_diff1) << 8;

  front_adder_tree #(.WIDTH(28), .ROWS(4)) u_slope (
    .rows      (slope_rows),
    .sum_row   (slope_total_sum),
    .carry_row (slope_total_carry)
  );

  assign slope_total = slope_total_sum + slope_total_carry;

  logic               stage3_valid;
  logic               stage3_comp;
  logic signed [19:0] stage3_slope;
  logic signed [15:0] stage3_center;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n || flush)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_comp <= stage2_comp;
    stage3_slope <= slope_total[27:8];
    stage3_center <= stage2_center;
  end

  // p * mu
  logic [28:0] offset_sum;
  logic [28:0] offset_carry;

  front_multiplier #(.A_W(20), .B_W(8), .P_W(29), .B_SIGNED(1'b0)) u_multiply_offset (
    .a         (stage3_slope),
    .b         (mu_local),
    .sum_row   (offset_sum),
    .carry_row (offset_carry)
  );

  logic               stage4_valid;
  logic               stage4_comp;
  logic [28:0]        stage4_sum;
  logic [28:0]        stage4_carry;
  logic signed [15:0] stage4_center;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n || flush)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
  end

  always_ff @(posedge clk) begin
    stage4_comp <= stage3_comp;
    stage4_sum <= offset_sum;
    stage4_carry <= offset_carry;
    stage4_center <= stage3_center;
  end

  // y = sat16(r[n] + rnd(p * mu, 9)), taken as (p * mu + 256 + r[n] * 512) >>> 9.
  // Only the carry out of the low 9 bits is kept here, and the upper 20 bits
  // are added in the saturate stage.
  logic [3:0][28:0] sample_rows;
  logic [28:0]      sample_sum;
  logic [28:0]      sample_carry;
  logic [9:0]       sample_low;

  assign sample_rows[0] = stage4_sum;
  assign sample_rows[1] = stage4_carry;
  assign sample_rows[2] = 29'd256;
  assign sample_rows[3] = {20'(stage4_center), 9'd0};

  front_adder_tree #(.WIDTH(29), .ROWS(4)) u_sample (
    .rows      (sample_rows),
    .sum_row   (sample_sum),
    .carry_row (sample_carry)
  );

  assign sample_low = {1'b0, sample_sum[8:0]} + {1'b0, sample_carry[8:0]};

  logic        stage5_valid;
  logic        stage5_comp;
  logic [19:0] stage5_sum;
  logic [19:0] stage5_carry;
  logic        stage5_low;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n || flush)
      stage5_valid <= 1'b0;
    else
      stage5_valid <= stage4_valid;
  end

  always_ff @(posedge clk) begin
    stage5_comp <= stage4_comp;
    stage5_sum <= sample_sum[28:9];
    stage5_carry <= sample_carry[28:9];
    stage5_low <= sample_low[9];
  end

  logic signed [19:0] stage5_sample;

  assign stage5_sample = stage5_sum + stage5_carry + {19'd0, stage5_low};

  // saturate
  logic signed [15:0] saturated;

  always_comb begin
    if (stage5_sample > 20'sd32767)
      saturated = 16'sd32767;
    else if (stage5_sample < -20'sd32768)
      saturated = -16'sd32768;
    else
      saturated = stage5_sample[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n || flush)
      out_valid <= 1'b0;
    else
      out_valid <= stage5_valid;
  end

  always_ff @(posedge clk) begin
    out_comp <= stage5_comp;
    out_value <= saturated;
  end

  assign active = stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | out_valid;

endmodule
