// Partial-product rows of the square of a signed value. Each cross product
// x[i]*x[j] appears once at twice its weight, so the matrix holds about half
// the bits of a general product, packed column by column into N/2 + 1 rows.
// The last row is the constant that completes the inverted sign products.
module demap_square #(
  parameter int N = 16,
  parameter int WIDTH = 33
) (
  input  logic signed [N-1:0]          x,
  output logic [N/2+1:0][WIDTH-1:0]    rows
);

  localparam int HEIGHT = N / 2 + 1;

  // column c holds x[i]*x[c-1-i] for i from pair_low(c) up, then x[c/2]
  function automatic int pair_low(input int c);
    return (c > N) ? c - N : 0;
  endfunction

  function automatic int pair_count(input int c);
    int high;
    if (c < 2)
      return 0;
    high = (c - 2) / 2;
    return (high >= pair_low(c)) ? high - pair_low(c) + 1 : 0;
  endfunction

  function automatic bit has_square(input int c);
    return (c % 2 == 0) && (c / 2 <= N - 1);
  endfunction

  // products with the sign bit weigh -2**(i+N); they enter inverted
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < N - 1; i++) begin
      if (i + N < WIDTH)
        value = value - (WIDTH'(1) << (i + N));
    end
    return value;
  endfunction

  for (genvar r = 0; r < HEIGHT; r++) begin : g_row
    for (genvar c = 0; c < WIDTH; c++) begin : g_column
      localparam int I = pair_low(c) + r;
      localparam int J = c - 1 - I;

      if (r < pair_count(c)) begin : g_pair
        if (J == N - 1) begin : g_sign
          assign rows[r][c] = ~(x[I] & x[J]);
        end else begin : g_plain
          assign rows[r][c] = x[I] & x[J];
        end
      end else if (r == pair_count(c) && has_square(c)) begin : g_square
        assign rows[r][c] = x[c/2];
      end else begin : g_empty
        assign rows[r][c] = 1'b0;
      end
    end
  end

  assign rows[HEIGHT] = sign_constant();

endmodule
