// Multiplier of a signed a by b, left in carry-save form modulo 2**P_W, so the
// caller adds the two rows. Each partial product enters with its sign bit
// inverted and no sign extension, and one constant row makes up the difference.
// A signed b adds its top partial product with negative weight, as the
// complement of that row plus a constant.
module front_multiplier #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int P_W = 32,
  parameter bit B_SIGNED = 1'b1
) (
  input  logic signed [A_W-1:0] a,
  input  logic [B_W-1:0]        b,
  output logic [P_W-1:0]        sum_row,
  output logic [P_W-1:0]        carry_row
);

  localparam int NEGATIVE = B_SIGNED ? 1 : 0;

  // constant row: -2**(A_W-1+i) for every positive row, 2**k - 2**(A_W-1+k)
  // for the negative one
  function automatic logic [P_W-1:0] correction();
    logic [P_W-1:0] value;
    value = '0;
    for (int i = 0; i < B_W - NEGATIVE; i++)
      value = value - (P_W'(1) << (A_W - 1 + i));
    if (B_SIGNED) begin
      value = value + (P_W'(1) << (B_W - 1));
      value = value - (P_W'(1) << (A_W - 2 + B_W));
    end
    return value;
  endfunction

  logic [B_W:0][P_W-1:0] partial;
  logic [A_W-1:0]        flipped;
  logic [A_W-1:0]        inverted;

  assign flipped = {~a[A_W-1], a[A_W-2:0]};
  assign inverted = ~flipped;

  always_comb begin
    for (int i = 0; i < B_W; i++)
      partial[i] = b[i] ? (P_W'(flipped) << i) : (P_W'(1) << (A_W - 1 + i));
    if (B_SIGNED)
      partial[B_W-1] = b[B_W-1] ? (P_W'(inverted) << (B_W - 1)) : (P_W'({1'b0, {(A_W-1){1'b1}}}) << (B_W - 1));
    partial[B_W] = correction();
  end

  front_adder_tree #(.WIDTH(P_W), .ROWS(B_W + 1)) u_tree (
    .rows      (partial),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

endmodule
