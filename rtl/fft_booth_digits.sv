// Radix-4 Booth recoding of a signed operand, one digit of -2 to 2 per bit pair.
module fft_booth_digits #(
  parameter int B_WIDTH = 16,
  parameter int DIGITS = (B_WIDTH + 1) / 2
) (
  input  logic signed [B_WIDTH-1:0] b,
  output logic [DIGITS-1:0]         one,
  output logic [DIGITS-1:0]         two,
  output logic [DIGITS-1:0]         negative
);

  logic signed [2*DIGITS-1:0] b_extended;
  logic [2*DIGITS:0]          triples;

  assign b_extended = (2 * DIGITS)'(b);
  assign triples = {b_extended, 1'b0};

  // A digit of zero with negative set selects an inverted zero row, whose
  // +1 brings it back to zero.
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      logic high;
      logic middle;
      logic low;
      high = triples[2*j + 2];
      middle = triples[2*j + 1];
      low = triples[2*j];
      one[j] = middle ^ low;
      two[j] = (high & !middle & !low) | (!high & middle & low);
      negative[j] = high;
    end
  end

endmodule
