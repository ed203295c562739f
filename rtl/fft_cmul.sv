// Complex multiply by (c, s) with rounding and saturation, six register stages.
module fft_cmul #(
  parameter int D_WIDTH = 17
) (
  input  logic                      clk,
  input  logic                      rst_dsp_n,
  input  logic                      load,
  input  logic signed [D_WIDTH-1:0] d_i,
  input  logic signed [D_WIDTH-1:0] d_q,
  input  logic signed [15:0]        c,
  input  logic signed [15:0]        s,
  input  logic [1:0]                shift,
  output logic [31:0]               result
);

  // Three products instead of four: with k = c (dI + dQ),
  // I = k + dQ (s - c) and Q = k - dI (c + s). The sums are exact, so the
  // result matches the four-product form bit for bit.
  // Each product stays in carry-save form until I and Q have been combined,
  // so one stage reduces the Booth rows, one merges the three products and
  // the rounding constant, and one does the only carry-propagate add.
  // Everything is modulo 2**WIDTH, which holds every I and Q exactly.
  localparam int WIDTH = D_WIDTH + 17;
  localparam int C_DIGITS = 8;
  localparam int D_DIGITS = (D_WIDTH + 1) / 2;

  // shift codes
  localparam logic [1:0] SHIFT_14 = 2'd0;
  localparam logic [1:0] SHIFT_15 = 2'd1;

  logic [5:1] valid;

  logic signed [D_WIDTH-1:0] operand_i;
  logic signed [D_WIDTH-1:0] operand_q;
  logic signed [15:0]        operand_c;
  logic signed [15:0]        operand_s;
  logic [1:0]                operand_shift;

  logic [C_DIGITS-1:0]       c_one;
  logic [C_DIGITS-1:0]       c_two;
  logic [C_DIGITS-1:0]       c_negative;
  logic [D_DIGITS-1:0]       i_one;
  logic [D_DIGITS-1:0]       i_two;
  logic [D_DIGITS-1:0]       i_negative;
  logic [D_DIGITS-1:0]       q_one;
  logic [D_DIGITS-1:0]       q_two;
  logic [D_DIGITS-1:0]       q_negative;

  logic signed [D_WIDTH:0]   pre_sum;
  logic [C_DIGITS-1:0]       pre_c_one;
  logic [C_DIGITS-1:0]       pre_c_two;
  logic [C_DIGITS-1:0]       pre_c_negative;
  logic [D_DIGITS-1:0]       pre_i_one;
  logic [D_DIGITS-1:0]       pre_i_two;
  logic [D_DIGITS-1:0]       pre_i_negative;
  logic [D_DIGITS-1:0]       pre_q_one;
  logic [D_DIGITS-1:0]       pre_q_two;
  logic [D_DIGITS-1:0]       pre_q_negative;
  logic signed [16:0]        pre_s_minus_c;
  logic signed [16:0]        pre_c_plus_s;
  logic [1:0]                pre_shift;

  logic [WIDTH-1:0] common_sum;
  logic [WIDTH-1:0] common_carry;
  logic [WIDTH-1:0] product_i_sum;
  logic [WIDTH-1:0] product_i_carry;
  logic [WIDTH-1:0] product_q_sum;
  logic [WIDTH-1:0] product_q_carry;
  logic [WIDTH-1:0] rows_common_sum;
  logic [WIDTH-1:0] rows_common_carry;
  logic [WIDTH-1:0] rows_i_sum;
  logic [WIDTH-1:0] rows_i_carry;
  logic [WIDTH-1:0] rows_q_sum;
  logic [WIDTH-1:0] rows_q_carry;
  logic [1:0]       rows_shift;

  logic [WIDTH-1:0]          round_bias;
  logic [4:0][WIDTH-1:0]     merge_i;
  logic [4:0][WIDTH-1:0]     merge_q;
  logic [WIDTH-1:0]          merged_i_sum;
  logic [WIDTH-1:0]          merged_i_carry;
  logic [WIDTH-1:0]          merged_q_sum;
  logic [WIDTH-1:0]          merged_q_carry;
  logic [WIDTH-1:0]          pair_i_sum;
  logic [WIDTH-1:0]          pair_i_carry;
  logic [WIDTH-1:0]          pair_q_sum;
  logic [WIDTH-1:0]          pair_q_carry;
  logic [1:0]                pair_shift;

  logic signed [WIDTH-1:0]   total_i;
  logic signed [WIDTH-1:0]   total_q;
  logic [1:0]                total_shift;
  logic signed [WIDTH-1:0]   scaled_i;
  logic signed [WIDTH-1:0]   scaled_q;
  logic signed [15:0]        result_i;
  logic signed [15:0]        result_q;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], load};
    end
  end

  // operands
  always_ff @(posedge clk) begin
    if (load) begin
      operand_i <= d_i;
      operand_q <= d_q;
      operand_c <= c;
      operand_s <= s;
      operand_shift <= shift;
    end
  end

  // Booth digits of c, dI and dQ
  fft_booth_digits #(.B_WIDTH(16)) u_digits_c (
    .b        (operand_c),
    .one      (c_one),
    .two      (c_two),
    .negative (c_negative)
  );

  fft_booth_digits #(.B_WIDTH(D_WIDTH)) u_digits_i (
    .b        (operand_i),
    .one      (i_one),
    .two      (i_two),
    .negative (i_negative)
  );

  fft_booth_digits #(.B_WIDTH(D_WIDTH)) u_digits_q (
    .b        (operand_q),
    .one      (q_one),
    .two      (q_two),
    .negative (q_negative)
  );

  // pre-sums and digits
  // The stages from here to the carry-propagate add capture on every cycle.
  // Their inputs change only after a load, so this adds no toggling and saves
  // an enable mux per flop.
  always_ff @(posedge clk) begin
    pre_sum <= (D_WIDTH+1)'(operand_i) + (D_WIDTH+1)'(operand_q);
    pre_s_minus_c <= 17'(operand_s) - 17'(operand_c);
    pre_c_plus_s <= 17'(operand_c) + 17'(operand_s);
    pre_c_one <= c_one;
    pre_c_two <= c_two;
    pre_c_negative <= c_negative;
    pre_i_one <= i_one;
    pre_i_two <= i_two;
    pre_i_negative <= i_negative;
    pre_q_one <= q_one;
    pre_q_two <= q_two;
    pre_q_negative <= q_negative;
    pre_shift <= operand_shift;
  end

  // Booth rows, reduced to two rows each
  // The recoded operand is c or the data word, never the wider one, so each
  // product has the fewer rows.
  fft_multiplier #(.A_WIDTH(D_WIDTH + 1), .DIGITS(C_DIGITS), .WIDTH(WIDTH)) u_common (
    .a         (pre_sum),
    .one       (pre_c_one),
    .two       (pre_c_two),
    .negative  (pre_c_negative),
    .sum_row   (common_sum),
    .carry_row (common_carry)
  );

  fft_multiplier #(.A_WIDTH(17), .DIGITS(D_DIGITS), .WIDTH(WIDTH)) u_product_i (
    .a         (pre_s_minus_c),
    .one       (pre_q_one),
    .two       (pre_q_two),
    .negative  (pre_q_negative),
    .sum_row   (product_i_sum),
    .carry_row (product_i_carry)
  );

  fft_multiplier #(.A_WIDTH(17), .DIGITS(D_DIGITS), .WIDTH(WIDTH)) u_product_q (
    .a         (pre_c_plus_s),
    .one       (pre_i_one),
    .two       (pre_i_two),
    .negative  (pre_i_negative),
    .sum_row   (product_q_sum),
    .carry_row (product_q_carry)
  );

  always_ff @(posedge clk) begin
    rows_common_sum <= common_sum;
    rows_common_carry <= common_carry;
    rows_i_sum <= product_i_sum;
    rows_i_carry <= product_i_carry;
    rows_q_sum <= product_q_sum;
    rows_q_carry <= product_q_carry;
    rows_shift <= pre_shift;
  end

  // merge the products with the rounding constant
  // Q subtracts its product as the complement of both rows, so its
  // constant carries the two extra ones.
  always_comb begin
    case (rows_shift)
      SHIFT_14: round_bias = WIDTH'(1) << 13;
      SHIFT_15: round_bias = WIDTH'(1) << 14;
      default:  round_bias = WIDTH'(1) << 15;
    endcase

    merge_i[0] = rows_common_sum;
    merge_i[1] = rows_common_carry;
    merge_i[2] = rows_i_sum;
    merge_i[3] = rows_i_carry;
    merge_i[4] = round_bias;

    merge_q[0] = rows_common_sum;
    merge_q[1] = rows_common_carry;
    merge_q[2] = ~rows_q_sum;
    merge_q[3] = ~rows_q_carry;
    merge_q[4] = round_bias + WIDTH'(2);
  end

  fft_csa_tree #(.ROWS(5), .WIDTH(WIDTH)) u_merge_i (
    .rows      (merge_i),
    .sum_row   (merged_i_sum),
    .carry_row (merged_i_carry)
  );

  fft_csa_tree #(.ROWS(5), .WIDTH(WIDTH)) u_merge_q (
    .rows      (merge_q),
    .sum_row   (merged_q_sum),
    .carry_row (merged_q_carry)
  );

  always_ff @(posedge clk) begin
    pair_i_sum <= merged_i_sum;
    pair_i_carry <= merged_i_carry;
    pair_q_sum <= merged_q_sum;
    pair_q_carry <= merged_q_carry;
    pair_shift <= rows_shift;
  end

  // carry-propagate add
  always_ff @(posedge clk) begin
    total_i <= pair_i_sum + pair_i_carry;
    total_q <= pair_q_sum + pair_q_carry;
    total_shift <= pair_shift;
  end

  // scale and saturate
  always_comb begin
    case (total_shift)
      SHIFT_14: begin
        scaled_i = total_i >>> 14;
        scaled_q = total_q >>> 14;
      end
      SHIFT_15: begin
        scaled_i = total_i >>> 15;
        scaled_q = total_q >>> 15;
      end
      default: begin
        scaled_i = total_i >>> 16;
        scaled_q = total_q >>> 16;
      end
    endcase

    result_i = saturate(scaled_i);
    result_q = saturate(scaled_q);
  end

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      result <= {result_i, result_q};
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [WIDTH-1:0] value);
    if (value > WIDTH'(32767))
      saturate = 16'sd32767;
    else if (value < -WIDTH'(32768))
      saturate = -16'sd32768;
    else
      saturate = value[15:0];
  endfunction

endmodule
