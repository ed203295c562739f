// Three-tap frequency average of the new estimates and the buffer that holds
// the averages of one symbol until DEMAP has taken them. Word w is averaged
// from a copy of its write register while the write register already holds
// word w + 1, and the last estimate of word w - 1 is kept from the cycle
// before. The buffer shifts by one word on each load and each handover, so
// row 0 is always the next word out.
module chest_smooth (
  input  logic         clk,
  input  logic         test_enable,

  input  logic [255:0] estimate,
  input  logic         first_word,
  input  logic         last_word,
  input  logic         shift,

  output logic [255:0] row0
);

  logic [255:0]      current;
  logic [31:0]       previous_last;
  logic [255:0]      average;
  logic              buffer_clk;
  logic [7:0][255:0] buffer;

  // word being averaged and the last estimate of the word before
  always_ff @(posedge clk) begin
    current <= estimate;
    previous_last <= current[255:224];
  end

  // average
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [31:0] left;
      logic [31:0] right;
      logic [31:0] middle;
      middle = current[32 * j +: 32];
      if (j > 0)
        left = current[32 * (j - 1) +: 32];
      else if (first_word)
        left = middle;
      else
        left = previous_last;
      if (j < 7)
        right = current[32 * (j + 1) +: 32];
      else if (last_word)
        right = middle;
      else
        right = estimate[31:0];
      average[32 * j + 16 +: 16] = tap_sum(left[31:16], middle[31:16], right[31:16]);
      average[32 * j +: 16] = tap_sum(left[15:0], middle[15:0], right[15:0]);
    end
  end

  // buffer
  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int row = 0; row < 7; row++)
      buffer[row] <= buffer[row + 1];
    buffer[7] <= average;
  end

  assign row0 = buffer[0];

  function automatic logic [15:0] tap_sum(
    input logic signed [15:0] left,
    input logic signed [15:0] middle,
    input logic signed [15:0] right
  );
    logic signed [17:0] total;
    total = 18'(left) + (18'(middle) <<< 1) + 18'(right) + 18'sd2;
    tap_sum = total[17:2];
  endfunction

endmodule
