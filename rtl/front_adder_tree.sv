// Carry-save reduction of ROWS addends to a sum row and a carry row, modulo
// 2**WIDTH, with 3:2 compressors in as few levels as the row count allows.
module front_adder_tree #(
  parameter int WIDTH = 32,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum_row,
  output logic [WIDTH-1:0]           carry_row
);

  logic [WIDTH-1:0] work [ROWS];
  logic [WIDTH-1:0] next [ROWS];

  always_comb begin
    int count;
    int groups;
    for (int k = 0; k < ROWS; k++)
      work[k] = rows[k];
    count = ROWS;
    for (int level = 0; level < 12; level++) begin
      if (count > 2) begin
        groups = count / 3;
        for (int k = 0; k < ROWS; k++)
          next[k] = '0;
        for (int k = 0; k < ROWS / 3; k++)
          if (k < groups) begin
            next[2*k] = work[3*k] ^ work[3*k+1] ^ work[3*k+2];
            next[2*k+1] = ((work[3*k] & work[3*k+1]) | (work[3*k] & work[3*k+2]) | (work[3*k+1] & work[3*k+2])) << 1;
          end
        for (int k = 0; k < 2; k++)
          if (k < count - 3 * groups)
            next[2*groups+k] = work[3*groups+k];
        count = 2 * groups + count - 3 * groups;
        for (int k = 0; k < ROWS; k++)
          work[k] = next[k];
      end
    end
    sum_row = work[0];
    carry_row = (ROWS > 1) ? work[1] : '0;
  end

endmodule
