// Carry-save reduction of ROWS addends to two rows, modulo 2**WIDTH. Each
// level replaces every three rows by a sum row and a shifted carry row.
module demap_csa #(
  parameter int WIDTH = 33,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  localparam int LEVELS = 9;
  localparam int SPAN = ROWS * WIDTH;

  function automatic int rows_at(input int first, input int level);
    int count;
    count = first;
    for (int k = 0; k < level; k++)
      count = (count > 2) ? 2 * (count / 3) + count % 3 : count;
    return count;
  endfunction

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(ROWS, level);
    localparam int GROUPS = (COUNT > 2) ? COUNT / 3 : 0;

    logic [SPAN-1:0] level_in;
    logic [SPAN-1:0] level_out;

    if (level == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_next
      assign level_in = g_level[level - 1].level_out;
    end

    always_comb begin
      level_out = '0;
      for (int k = 0; k < GROUPS; k++) begin
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        x = level_in[(3*k)*WIDTH +: WIDTH];
        y = level_in[(3*k+1)*WIDTH +: WIDTH];
        z = level_in[(3*k+2)*WIDTH +: WIDTH];
        level_out[(2*k)*WIDTH +: WIDTH] = x ^ y ^ z;
        level_out[(2*k+1)*WIDTH +: WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int k = 3 * GROUPS; k < COUNT; k++)
        level_out[(k-GROUPS)*WIDTH +: WIDTH] = level_in[k*WIDTH +: WIDTH];
    end
  end

  assign sum_row = g_level[LEVELS-1].level_out[WIDTH-1:0];
  assign carry_row = (ROWS > 1) ? g_level[LEVELS-1].level_out[2*WIDTH-1:WIDTH] : '0;

endmodule
