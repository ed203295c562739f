// Staging of the 64 data bins of a tracking pass. A bin is written into the
// entry of its data subcarrier from whichever lane carries it, and each entry
// has its own clock gate, so an entry costs a lane select but no hold mux.
// The eight rows rotate by one row on every rotate cycle, which lets the
// chain and the handover always take row 0. Eight rotations restore the order.
module chest_staging
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_dsp_n,
  input  logic             test_enable,

  input  logic             take,
  input  logic [3:0][7:0]  bin_index,
  input  logic [3:0][31:0] bin_data,
  input  logic             rotate,

  output logic [255:0]     row0
);

  logic [3:0][7:0]   lane_row;
  logic [3:0][7:0]   lane_column;
  logic [3:0][31:0]  lane_data;
  logic [63:0][31:0] entry;

  // lane registers, with the subcarrier decoded to one-hot row and column
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic [7:0] bin;
    logic       upper;
    logic       lower;
    logic [5:0] carrier;

    assign bin = bin_index[lane];
    assign upper = bin >= 8'd224;
    assign lower = (bin >= 8'd1) && (bin <= 8'd32);
    assign carrier = upper ? {1'b0, bin[4:0]} : bin[5:0] + 6'd31;

    always_ff @(posedge clk) begin
      if (!rst_dsp_n)
        lane_row[lane] <= '0;
      else if (take && (upper || lower))
        lane_row[lane] <= 8'b1 << carrier[5:3];
      else
        lane_row[lane] <= '0;
      lane_column[lane] <= 8'b1 << carrier[2:0];
      lane_data[lane] <= bin_data[lane];
    end
  end

  // entries
  for (genvar e = 0; e < 64; e++) begin : gen_entry
    logic [3:0]  hit;
    logic        written;
    logic [31:0] lane_value;
    logic        entry_clk;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_hit
      assign hit[lane] = lane_row[lane][e / 8] && lane_column[lane][e % 8];
    end

    always_comb begin
      lane_value = '0;
      for (int lane = 0; lane < 4; lane++)
        lane_value = lane_value | ({32{hit[lane]}} & lane_data[lane]);
    end

    assign written = |hit;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (written || rotate),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // A lane write wins over rotation. The two never meet, because the
    // staging only rotates once the pass has been captured.
    always_ff @(posedge entry_clk) begin
      if (written)
        entry[e] <= lane_value;
      else
        entry[e] <= entry[(e + 8) % 64];
    end
  end

  assign row0 = entry[7:0];

endmodule
