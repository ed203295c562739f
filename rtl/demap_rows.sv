// Partial-product rows of a signed product a * b, modulo 2**WIDTH, in the
// modified Baugh-Wooley form: the sign-weighted bits enter inverted, so no row
// needs sign extension. The caller adds the constant
// 2**(A_W-1) + 2**(B_W-1) - 2**(A_W+B_W-1) once.
module demap_rows #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int WIDTH = 33
) (
  input  logic signed [A_W-1:0]     a,
  input  logic signed [B_W-1:0]     b,
  output logic [B_W-1:0][WIDTH-1:0] rows
);

  localparam logic [A_W-1:0] SIGN_ONLY = {1'b1, {(A_W - 1){1'b0}}};
  localparam logic [A_W-1:0] ALL_BUT_SIGN = {1'b0, {(A_W - 1){1'b1}}};

  for (genvar i = 0; i < B_W; i++) begin : g_row
    localparam logic [A_W-1:0] INVERT = (i == B_W - 1) ? ALL_BUT_SIGN : SIGN_ONLY;

    wire [A_W-1:0] bits = (a & {A_W{b[i]}}) ^ INVERT;

    assign rows[i] = WIDTH'(bits) << i;
  end

endmodule
