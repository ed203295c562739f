// Complex multiply by (c, s) with rounding and saturation, four register stages.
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
  localparam int P_WIDTH = D_WIDTH + 18;

  // shift codes
  localparam logic [1:0] SHIFT_14 = 2'd0;
  localparam logic [1:0] SHIFT_15 = 2'd1;

  logic [3:1] valid;

  logic signed [D_WIDTH-1:0] operand_i;
  logic signed [D_WIDTH-1:0] operand_q;
  logic signed [15:0]        operand_c;
  logic signed [15:0]        operand_s;
  logic [1:0]                operand_shift;

  logic signed [D_WIDTH:0]   pre_sum;
  logic signed [D_WIDTH-1:0] pre_i;
  logic signed [D_WIDTH-1:0] pre_q;
  logic signed [15:0]        pre_c;
  logic signed [16:0]        pre_s_minus_c;
  logic signed [16:0]        pre_c_plus_s;
  logic [1:0]                pre_shift;

  logic signed [P_WIDTH-1:0] product_common;
  logic signed [P_WIDTH-1:0] product_i;
  logic signed [P_WIDTH-1:0] product_q;
  logic [1:0]                product_shift;

  logic signed [P_WIDTH-1:0] round_bias;
  logic signed [P_WIDTH-1:0] sum_i;
  logic signed [P_WIDTH-1:0] sum_q;
  logic signed [P_WIDTH-1:0] scaled_i;
  logic signed [P_WIDTH-1:0] scaled_q;
  logic signed [15:0]        result_i;
  logic signed [15:0]        result_q;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], load};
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

  // pre-sums
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      pre_sum <= (D_WIDTH+1)'(operand_i) + (D_WIDTH+1)'(operand_q);
      pre_i <= operand_i;
      pre_q <= operand_q;
      pre_c <= operand_c;
      pre_s_minus_c <= 17'(operand_s) - 17'(operand_c);
      pre_c_plus_s <= 17'(operand_c) + 17'(operand_s);
      pre_shift <= operand_shift;
    end
  end

  // products
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      product_common <= pre_sum * pre_c;
      product_i <= pre_q * pre_s_minus_c;
      product_q <= pre_i * pre_c_plus_s;
      product_shift <= pre_shift;
    end
  end

  // sums, rounding and saturation
  always_comb begin
    case (product_shift)
      SHIFT_14: round_bias = P_WIDTH'(1) <<< 13;
      SHIFT_15: round_bias = P_WIDTH'(1) <<< 14;
      default:  round_bias = P_WIDTH'(1) <<< 15;
    endcase

    sum_i = product_common + product_i + round_bias;
    sum_q = product_common - product_q + round_bias;

    case (product_shift)
      SHIFT_14: begin
        scaled_i = sum_i >>> 14;
        scaled_q = sum_q >>> 14;
      end
      SHIFT_15: begin
        scaled_i = sum_i >>> 15;
        scaled_q = sum_q >>> 15;
      end
      default: begin
        scaled_i = sum_i >>> 16;
        scaled_q = sum_q >>> 16;
      end
    endcase

    result_i = saturate(scaled_i);
    result_q = saturate(scaled_q);
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      result <= {result_i, result_q};
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [P_WIDTH-1:0] value);
    if (value > P_WIDTH'(32767))
      saturate = 16'sd32767;
    else if (value < -P_WIDTH'(32768))
      saturate = -16'sd32768;
    else
      saturate = value[15:0];
  endfunction

endmodule
