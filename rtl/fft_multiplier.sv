// Signed product a * b from the Booth digits of b, left as a sum row and a
// carry row modulo 2**WIDTH. Each digit gives one row holding 0, a or 2a,
// inverted when the digit is negative. A row's sign bit enters complemented
// and its sign extension is folded into constant ones at the top of the rows.
// The +1 that completes a negation sits in the empty low bits of the next
// row, and the last one in a row of its own.
module fft_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int DIGITS = 8,
  parameter int WIDTH = 34
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic [DIGITS-1:0]         one,
  input  logic [DIGITS-1:0]         two,
  input  logic [DIGITS-1:0]         negative,
  output logic [WIDTH-1:0]          sum_row,
  output logic [WIDTH-1:0]          carry_row
);

  logic signed [A_WIDTH:0]    a_once;
  logic [A_WIDTH:0]           a_twice;
  logic [DIGITS:0][WIDTH-1:0] partial;

  assign a_once = (A_WIDTH + 1)'(a);
  assign a_twice = {a, 1'b0};

  // one row per digit
  // Row 0 reaches bit A_WIDTH + 2, so WIDTH must be at least A_WIDTH + 3.
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      logic [A_WIDTH:0] selected;
      logic [WIDTH-1:0] row;
      selected = ({(A_WIDTH + 1){one[j]}} & a_once) | ({(A_WIDTH + 1){two[j]}} & a_twice);
      selected = selected ^ {(A_WIDTH + 1){negative[j]}};
      row = WIDTH'(selected[A_WIDTH-1:0]);
      if (j == 0) begin
        row[A_WIDTH] = selected[A_WIDTH];
        row[A_WIDTH + 1] = selected[A_WIDTH];
        row[A_WIDTH + 2] = !selected[A_WIDTH];
      end else begin
        row[A_WIDTH] = !selected[A_WIDTH];
        row = row | (WIDTH'(1) << (A_WIDTH + 1));
      end
      partial[j] = row << (2 * j);
    end

    // remaining sign-extension ones
    for (int k = 2 * DIGITS + A_WIDTH - 1; k < WIDTH; k++)
      partial[DIGITS-1][k] = 1'b1;

    // negation carries
    for (int j = 1; j < DIGITS; j++)
      partial[j][2*j - 2] = negative[j - 1];

    partial[DIGITS] = WIDTH'(negative[DIGITS - 1]) << (2 * DIGITS - 2);
  end

  fft_csa_tree #(.ROWS(DIGITS + 1), .WIDTH(WIDTH)) u_tree (
    .rows      (partial),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

endmodule
