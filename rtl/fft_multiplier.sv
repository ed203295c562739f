// Signed product a * b left as two carry-save rows, modulo 2**WIDTH.
module fft_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 34
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]          sum_row,
  output logic [WIDTH-1:0]          carry_row
);

  // Every partial product bit of negative weight enters complemented, and its
  // -2**k goes into one constant row, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < B_WIDTH - 1; j++)
      value = value - (WIDTH'(1) << (A_WIDTH - 1 + j));
    for (int i = 0; i < A_WIDTH - 1; i++)
      value = value - (WIDTH'(1) << (B_WIDTH - 1 + i));
    return value;
  endfunction

  logic [B_WIDTH:0][WIDTH-1:0] partial;

  // one row for each bit of b, the last one of negative weight
  always_comb begin
    for (int j = 0; j < B_WIDTH; j++) begin
      logic [A_WIDTH-1:0] bits;
      bits = a & {A_WIDTH{b[j]}};
      if (j < B_WIDTH - 1)
        bits[A_WIDTH-1] = !bits[A_WIDTH-1];
      else
        bits[A_WIDTH-2:0] = ~bits[A_WIDTH-2:0];
      partial[j] = WIDTH'(bits) << j;
    end
    partial[B_WIDTH] = correction();
  end

  fft_csa_tree #(.ROWS(B_WIDTH + 1), .WIDTH(WIDTH)) u_tree (
    .rows      (partial),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

endmodule
