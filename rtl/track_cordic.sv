// Vectoring CORDIC for the nine phases of a tracking pass. The vectors
// circulate in a ring of nine registers, and the first STAGES of them each
// apply one iteration, so a vector takes 12 / STAGES trips round the ring.
// Each entry carries its trip as a one-hot field, which picks the shift and
// the angle without a decoder in the adder path.
// Vectors enter at the last register, one a cycle, and leave in that order.
module track_cordic
  import demod_pkg::*;
#(
  parameter int STAGES = 2
) (
  input  logic               clk,
  input  logic               rst_dsp_n,

  input  logic               load,
  input  logic [19:0]        load_x,
  input  logic signed [20:0] load_y,
  input  logic [15:0]        load_z,

  output logic               result_valid,
  output logic [15:0]        result
);

  localparam int RING = 9;
  localparam int TRIPS = 12 / STAGES;

  typedef struct packed {
    logic [TRIPS-1:0]   trip;
    logic [19:0]        x;
    logic signed [20:0] y;
    logic [15:0]        z;
  } entry_t;

  entry_t ring [RING];
  logic   ring_valid [RING];
  entry_t stage_in [STAGES];
  logic   stage_in_valid [STAGES];
  entry_t stage_out [STAGES];
  logic   stage_out_valid [STAGES];
  logic   finished;

  assign stage_in[0] = ring[RING-1];
  assign stage_in_valid[0] = ring_valid[RING-1];

  for (genvar s = 1; s < STAGES; s++) begin : g_link
    assign stage_in[s] = ring[s-1];
    assign stage_in_valid[s] = ring_valid[s-1];
  end

  // one iteration per stage; the shift is STAGES * trip + s
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [19:0]        x_shift;
    logic signed [20:0] y_shift;
    logic [15:0]        angle_minus;
    logic [15:0]        angle_plus;
    logic               y_nonnegative;
    logic [21:0]        x_sum;
    logic [21:0]        y_sum;

    always_comb begin
      x_shift = stage_in[s].x >> s;
      y_shift = stage_in[s].y >>> s;
      angle_plus = cordic_angle(s);
      angle_minus = -cordic_angle(s);
      for (int k = 1; k < TRIPS; k++) begin
        if (stage_in[s].trip[k]) begin
          x_shift = stage_in[s].x >> (STAGES * k + s);
          y_shift = stage_in[s].y >>> (STAGES * k + s);
          angle_plus = cordic_angle(STAGES * k + s);
          angle_minus = -cordic_angle(STAGES * k + s);
        end
      end
    end

    // y >= 0 turns the vector clockwise and adds the angle
    assign y_nonnegative = !stage_in[s].y[20];

    // Carry-in rides on an extra low bit to keep one adder per sum. x stays
    // below 2**20 and never goes negative, so its sign bit is dropped.
    assign x_sum = {1'b0, stage_in[s].x, 1'b1} + {y_nonnegative ? y_shift : ~y_shift, !y_nonnegative};
    assign y_sum = {stage_in[s].y, 1'b1} + {y_nonnegative ? ~{1'b0, x_shift} : {1'b0, x_shift}, y_nonnegative};

    always_comb begin
      stage_out[s] = stage_in[s];
      stage_out[s].x = x_sum[20:1];
      stage_out[s].y = y_sum[21:1];
      stage_out[s].z = stage_in[s].z + (y_nonnegative ? angle_plus : angle_minus);
      stage_out_valid[s] = stage_in_valid[s];
      if (s == STAGES - 1) begin
        stage_out[s].trip = TRIPS'(stage_in[s].trip << 1);
        stage_out_valid[s] = stage_in_valid[s] && !stage_in[s].trip[TRIPS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RING; i++) begin
      if (i < STAGES)
        ring[i] <= stage_out[i];
      else if (i == RING - 1 && load)
        ring[i] <= '{trip: TRIPS'(1), x: load_x, y: load_y, z: load_z};
      else
        ring[i] <= ring[i-1];
    end
  end

  // Only the valid bits need a reset.
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      finished <= 1'b0;
      for (int i = 0; i < RING; i++)
        ring_valid[i] <= 1'b0;
    end else begin
      finished <= stage_in_valid[STAGES-1] && stage_in[STAGES-1].trip[TRIPS-1];
      for (int i = 0; i < RING; i++) begin
        if (i < STAGES)
          ring_valid[i] <= stage_out_valid[i];
        else if (i == RING - 1 && load)
          ring_valid[i] <= 1'b1;
        else
          ring_valid[i] <= ring_valid[i-1];
      end
    end
  end

  assign result_valid = finished;
  assign result = ring[STAGES-1].z;

endmodule
