// Staging of the 64 data bins of a tracking pass. Every bin has a fixed FFT
// lane, so each entry loads from its one lane and only needs its own capture
// enable, decoded from that lane's bin number. Each entry has its own clock
// gate, and the eight rows rotate by one row on every rotate cycle, which
// lets the chain and the handover always take row 0.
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

  logic [63:0]       hit;
  logic [3:0][31:0]  lane_data;
  logic [63:0][31:0] entry;

  // lane registers
  always_ff @(posedge clk) begin
    lane_data <= bin_data;
  end

  // entries
  for (genvar e = 0; e < 64; e++) begin : gen_entry
    localparam logic [7:0] BIN = data_bin(e);
    localparam int LANE = 2 * BIN[7] + BIN[0];

    logic entry_clk;

    always_ff @(posedge clk) begin
      if (!rst_dsp_n)
        hit[e] <= 1'b0;
      else
        hit[e] <= take && (bin_index[LANE][6:1] == BIN[6:1]);
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit[e] || rotate),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // A capture wins over rotation. The two never meet, because the
    // staging only rotates once the pass has been captured.
    always_ff @(posedge entry_clk) begin
      if (hit[e])
        entry[e] <= lane_data[LANE];
      else
        entry[e] <= entry[(e + 8) % 64];
    end
  end

  assign row0 = entry[7:0];

`ifndef SYNTHESIS
  // The entries rely on the FFT keeping every bin on its own lane.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_check
    always @(posedge clk) begin
      if (rst_dsp_n && take)
        assert ({bin_index[lane][7], bin_index[lane][0]} == 2'(lane))
          else $error("bin %0d arrived on lane %0d", bin_index[lane], lane);
    end
  end
`endif

endmodule
