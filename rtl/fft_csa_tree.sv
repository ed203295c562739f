// Carry-save reduction of ROWS (two or more) addends to a sum row and a carry
// row, modulo 2**WIDTH.
module fft_csa_tree #(
  parameter int ROWS = 16,
  parameter int WIDTH = 34
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  // rows left after a level, where every three become two
  function automatic int rows_after(input int count);
    return (count > 2) ? count - count / 3 : count;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++)
      count = rows_after(count);
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_first
      assign row = rows;
    end else begin : g_next
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS / 3;

      always_comb begin
        for (int k = 0; k < PREVIOUS_GROUPS; k++) begin
          logic [WIDTH-1:0] x;
          logic [WIDTH-1:0] y;
          logic [WIDTH-1:0] z;
          x = g_level[level - 1].row[3*k];
          y = g_level[level - 1].row[3*k + 1];
          z = g_level[level - 1].row[3*k + 2];
          row[2*k] = x ^ y ^ z;
          row[2*k + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end
        for (int k = 3 * PREVIOUS_GROUPS; k < PREVIOUS; k++)
          row[k - PREVIOUS_GROUPS] = g_level[level - 1].row[k];
      end
    end
  end

  assign sum_row = g_level[LEVELS].row[0];
  assign carry_row = g_level[LEVELS].row[1];

endmodule
