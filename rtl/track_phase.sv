// Phase fit of a tracking pass. The eight reference bins are caught from
// whatever lanes they arrive in, then summed with their signs to give the
// training-bit decision and the common vector S. S and the eight
// sign-corrected bins go through the CORDIC, and the slope b is the
// least-squares fit of the carrier phases about the common phase a.
module track_phase
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_dsp_n,

  input  logic             enable,
  input  logic             bin_valid,
  input  logic             bin_last,
  input  logic [3:0][7:0]  bin_index,
  input  logic [3:0][31:0] bin_data,

  output logic             done,
  output logic [15:0]      phase,
  output logic [10:0]      slope,
  output logic             bit_negative
);

  logic [7:0][31:0]   reference;
  logic               summing;
  logic               feeding;
  logic [4:0]         step;
  logic [2:0]         carrier;
  logic [31:0]        selected;
  logic               pick_sum;
  logic               pick_feed;
  logic               pick_first;
  logic               pick_common;
  logic               pick_sign;
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  logic signed [20:0] raw_i;
  logic signed [20:0] raw_q;
  logic signed [20:0] turned_i;
  logic               flip;
  logic               turn;
  logic               negate;
  logic               load;
  logic [19:0]        load_x;
  logic signed [20:0] load_y;
  logic [15:0]        load_z;

  logic               result_valid;
  logic [15:0]        result;
  logic [3:0]         result_count;
  logic               deviation_valid;
  logic [2:0]         deviation_carrier;
  logic signed [15:0] deviation;
  logic               weighted_valid;
  logic               weighted_first;
  logic               weighted_last;
  logic               weighted_negative;
  logic signed [22:0] weighted;
  logic signed [24:0] slope_sum;
  logic               scale;
  logic signed [34:0] scaled;

  function automatic logic [7:0] reference_bin(input int r);
    reference_bin = 8'(ref_freq(r));
  endfunction

  // reference bins, from any lane
  for (genvar r = 0; r < 8; r++) begin : g_reference
    logic [3:0] hit;
    always_comb begin
      for (int lane = 0; lane < 4; lane++)
        hit[lane] = enable && bin_valid && bin_index[lane] == reference_bin(r);
    end
    always_ff @(posedge clk) begin
      if (|hit) begin
        reference[r] <= ({32{hit[0]}} & bin_data[0]) | ({32{hit[1]}} & bin_data[1])
                      | ({32{hit[2]}} & bin_data[2]) | ({32{hit[3]}} & bin_data[3]);
      end
    end
  end

  // Steps 0..7 sum p_r * R_r, step 8 loads S, steps 9..16 load R'_0..R'_7.
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      summing <= 1'b0;
      feeding <= 1'b0;
      step <= '0;
      carrier <= '0;
    end else begin
      if (enable && bin_valid && bin_last)
        summing <= 1'b1;
      else if (step == 5'd7)
        summing <= 1'b0;
      if (summing && step == 5'd7)
        feeding <= 1'b1;
      else if (step == 5'd16)
        feeding <= 1'b0;
      if (feeding && step == 5'd16)
        step <= '0;
      else if (summing || feeding)
        step <= step + 5'd1;
      if (enable && bin_valid && bin_last)
        carrier <= '0;
      else if (summing || (feeding && step != 5'd8))
        carrier <= carrier + 3'd1;
    end
  end

  // selected bin, registered ahead of the sums and the CORDIC input
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      pick_sum <= 1'b0;
      pick_feed <= 1'b0;
    end else begin
      pick_sum <= summing;
      pick_feed <= feeding;
    end
  end

  always_ff @(posedge clk) begin
    selected <= reference[carrier];
    pick_first <= step == 5'd0;
    pick_common <= step == 5'd8;
    pick_sign <= REF_SIGN[carrier];
  end

  always_ff @(posedge clk) begin
    if (pick_sum) begin
      logic signed [19:0] term_i;
      logic signed [19:0] term_q;
      logic [20:0]        total_i;
      logic [20:0]        total_q;
      term_i = 20'(signed'(selected[31:16]));
      term_q = 20'(signed'(selected[15:0]));
      total_i = {pick_first ? 20'd0 : sum_i, 1'b1} + {pick_sign ? ~term_i : term_i, pick_sign};
      total_q = {pick_first ? 20'd0 : sum_q, 1'b1} + {pick_sign ? ~term_q : term_q, pick_sign};
      sum_i <= total_i[20:1];
      sum_q <= total_q[20:1];
    end
  end

  // CORDIC input: flip by p_r * dbit, then turn into the right half-plane
  always_comb begin
    if (pick_common) begin
      raw_i = 21'(sum_i);
      raw_q = 21'(sum_q);
      flip = sum_i[19];
    end else begin
      raw_i = 21'(signed'(selected[31:16]));
      raw_q = 21'(signed'(selected[15:0]));
      flip = pick_sign ^ sum_i[19];
    end
    turn = flip ? raw_i > 0 : raw_i < 0;
    negate = flip ^ turn;
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      load <= 1'b0;
    else
      load <= pick_feed;
  end

  // x is never negative here, and below 2**19
  assign turned_i = negate ? -raw_i : raw_i;

  always_ff @(posedge clk) begin
    if (pick_feed) begin
      load_x <= 20'(turned_i);
      load_y <= negate ? -raw_q : raw_q;
      load_z <= turn ? 16'h8000 : 16'h0000;
    end
  end

  track_cordic u_cordic (
    .clk          (clk),
    .rst_dsp_n    (rst_dsp_n),
    .load         (load),
    .load_x       (load_x),
    .load_y       (load_y),
    .load_z       (load_z),
    .result_valid (result_valid),
    .result       (result)
  );

  // The first result is a, the others are taken about it.
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      result_count <= '0;
      deviation_valid <= 1'b0;
    end else begin
      if (result_valid)
        result_count <= result_count == 4'd8 ? 4'd0 : result_count + 4'd1;
      deviation_valid <= result_valid && result_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_count == 4'd0)
      phase <= result;
    if (result_valid) begin
      deviation <= signed'(result - phase);
      deviation_carrier <= 3'(result_count - 4'd1);
    end
  end

  // |k_r| is 33, 41, 49 or 57: 32 + 1 plus 8 or 16 as bits 3 and 4 say
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      weighted_valid <= 1'b0;
      weighted_first <= 1'b0;
      weighted_last <= 1'b0;
    end else begin
      weighted_valid <= deviation_valid;
      weighted_first <= deviation_valid && deviation_carrier == 3'd0;
      weighted_last <= deviation_valid && deviation_carrier == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (deviation_valid) begin
      logic [7:0]         weight;
      logic signed [22:0] term;
      weight = 8'(ref_freq(int'(deviation_carrier)));
      if (weight[7])
        weight = -weight;
      term = (23'(deviation) <<< 5) + 23'(deviation);
      if (weight[3])
        term = term + (23'(deviation) <<< 3);
      if (weight[4])
        term = term + (23'(deviation) <<< 4);
      weighted <= term;
      weighted_negative <= deviation_carrier < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (weighted_valid) begin
      logic [25:0] total;
      total = {weighted_first ? 25'd0 : slope_sum, 1'b1} + {weighted_negative ? ~25'(weighted) : 25'(weighted), weighted_negative};
      slope_sum <= total[25:1];
    end
  end

  // b = rnd(bsum * 249, 22); |bsum| <= 360 * 2**15 keeps b within 11 bits
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      scale <= 1'b0;
      done <= 1'b0;
    end else begin
      scale <= weighted_last;
      done <= scale;
    end
  end

  assign scaled = (35'(slope_sum) <<< 8) - (35'(slope_sum) <<< 3) + 35'(slope_sum) + 35'sd2097152;

  always_ff @(posedge clk) begin
    if (scale)
      slope <= scaled[32:22];
  end

  assign bit_negative = sum_i[19];

endmodule
