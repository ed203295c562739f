// Radix-4 Booth partial-product rows of a signed multiplicand, from digits
// recoded by the caller. The last row holds the negation ones, the sign
// constant and ADDEND, so the caller only sums every row modulo 2**WIDTH.
module demap_booth #(
  parameter int A_W = 17,
  parameter int DIGITS = 8,
  parameter int WIDTH = 33,
  parameter logic [WIDTH-1:0] ADDEND = '0
) (
  input  logic signed [A_W-1:0]          a,
  input  logic [DIGITS-1:0]              neg,
  input  logic [DIGITS-1:0]              one,
  input  logic [DIGITS-1:0]              two,
  output logic [DIGITS:0][WIDTH-1:0]     rows
);

  // Each row enters with its sign bit inverted and the matching power of two
  // taken away here, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (A_W + 2 * i < WIDTH)
        value = value - (WIDTH'(1) << (A_W + 2 * i));
    end
    return value;
  endfunction

  logic [A_W:0] single;
  logic [A_W:0] double;

  assign single = {a[A_W-1], a};
  assign double = {a, 1'b0};

  logic [WIDTH-1:0] neg_row;

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    wire [A_W:0] magnitude = (single & {(A_W + 1){one[i]}}) | (double & {(A_W + 1){two[i]}});
    wire [A_W:0] product = magnitude ^ {(A_W + 1){neg[i]}};
    wire [A_W:0] row_bits = {~product[A_W], product[A_W-1:0]};

    assign rows[i] = WIDTH'(row_bits) << (2 * i);
  end

  always_comb begin
    neg_row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i < WIDTH)
        neg_row[2 * i] = neg[i];
    end
  end

  // The negation ones sit at even positions below A_W, where the constant
  // is zero, so they share its row. ADDEND must leave those positions clear.
  assign rows[DIGITS] = (sign_constant() + ADDEND) | neg_row;

endmodule
