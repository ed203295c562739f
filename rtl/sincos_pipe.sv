// Sine and cosine from the quarter table, with the table lookup in a stage of its own.
module sincos_pipe (
  input  logic               clk,
  input  logic               enable,
  input  logic [9:0]         index,
  input  logic [7:0]         reflected,
  output logic signed [15:0] sin_value,
  output logic signed [15:0] cos_value
);

  // Both tables are read in the first quadrant only, at r = index[7:0] and
  // at reflected = -r mod 256, which leaves no arithmetic ahead of the
  // lookup. QS[256 - r] for r = 0 is the full-scale entry. Quadrant and sign
  // are applied after the register, in the caller's operand stage.
  logic signed [15:0] direct_value;
  logic signed [15:0] reflected_value;
  logic [14:0]        near;
  logic [14:0]        far;
  logic [1:0]         quadrant;
  logic [14:0]        sin_magnitude;
  logic [14:0]        cos_magnitude;

  sincos_rom u_direct (
    .index     ({2'b00, index[7:0]}),
    .sin_value (direct_value),
    .cos_value ()
  );

  sincos_rom u_reflected (
    .index     ({2'b00, reflected}),
    .sin_value (reflected_value),
    .cos_value ()
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      near <= direct_value[14:0];
      far <= (index[7:0] == 8'd0) ? 15'd32767 : reflected_value[14:0];
      quadrant <= index[9:8];
    end
  end

  // quadrant and sign
  assign sin_magnitude = quadrant[0] ? far : near;
  assign cos_magnitude = quadrant[0] ? near : far;
  assign sin_value = quadrant[1] ? -signed'({1'b0, sin_magnitude}) : signed'({1'b0, sin_magnitude});
  assign cos_value = (quadrant[1] ^ quadrant[0]) ? -signed'({1'b0, cos_magnitude}) : signed'({1'b0, cos_magnitude});

endmodule
