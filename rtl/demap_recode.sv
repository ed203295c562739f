// Radix-4 Booth recoding of a signed 16-bit value. Digit i is
// -2*v[2i+1] + v[2i] + v[2i-1], so its sign is bit 2i+1 of the value and only
// the magnitude selects are formed here.
module demap_recode (
  input  logic [15:0] value,
  output logic [7:0]  one,
  output logic [7:0]  two
);

  logic [16:0] padded;

  assign padded = {value, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_digit
    wire [2:0] bits = padded[2*i +: 3];

    assign one[i] = bits[1] ^ bits[0];
    assign two[i] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
  end

endmodule
