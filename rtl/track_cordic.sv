// Vectoring CORDIC for the nine phases of a tracking pass. The nine vectors
// circulate in a ring of nine registers and one iteration is applied per
// trip, so a vector takes twelve trips. The iteration is spread over three
// ring positions: shift select, then the low and high halves of the adds,
// which keeps every carry chain near ten bits.
// The nine loads must come on consecutive cycles. The ring is then exactly
// full, so one trip counter serves every vector and no entry carries its
// own iteration number.
module track_cordic
  import demod_pkg::*;
(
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
  localparam int ITERATIONS = 12;

  typedef struct packed {
    logic [19:0] x;
    logic [20:0] y;
    logic [15:0] z;
  } entry_t;

  // positions 2..8 of the ring; 0 and 1 are the add stages below
  entry_t ring [2:RING-1];

  logic                  active;
  logic [3:0]            slot;
  logic [ITERATIONS-1:0] trip;
  logic [1:0]            finishing;

  logic [19:0]           x_shift;
  logic [20:0]           y_shift;
  logic [15:0]           angle;
  logic                  clockwise;

  entry_t                term_entry;
  logic [19:0]           term_x;
  logic [20:0]           term_y;
  logic [15:0]           term_z;
  logic                  term_clockwise;

  logic [10:0]           low_x;
  logic [10:0]           low_y;
  logic [8:0]            low_z;
  logic [9:0]            high_x;
  logic [10:0]           high_y;
  logic [7:0]            high_z;
  logic [9:0]            high_term_x;
  logic [10:0]           high_term_y;
  logic [7:0]            high_term_z;

  // trip schedule
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      active <= 1'b0;
      slot <= '0;
      trip <= '0;
      finishing <= '0;
      result_valid <= 1'b0;
    end else begin
      if (load && !active) begin
        active <= 1'b1;
        slot <= '0;
        trip <= ITERATIONS'(1);
      end else if (active) begin
        if (slot == 4'd8) begin
          slot <= '0;
          trip <= trip << 1;
          if (trip[ITERATIONS-1])
            active <= 1'b0;
        end else begin
          slot <= slot + 4'd1;
        end
      end
      finishing <= {finishing[0], active && trip[ITERATIONS-1]};
      result_valid <= finishing[1];
    end
  end

  // shift and angle of this trip
  always_comb begin
    x_shift = '0;
    y_shift = '0;
    angle = '0;
    for (int i = 0; i < ITERATIONS; i++) begin
      if (trip[i]) begin
        x_shift = x_shift | (ring[RING-1].x >> i);
        y_shift = y_shift | 21'(signed'(ring[RING-1].y) >>> i);
        angle = angle | cordic_angle(i);
      end
    end
    clockwise = !ring[RING-1].y[20];
  end

  // y >= 0 turns the vector clockwise and adds the angle
  always_ff @(posedge clk) begin
    term_entry <= ring[RING-1];
    term_x <= clockwise ? y_shift[19:0] : ~y_shift[19:0];
    term_y <= clockwise ? ~{1'b0, x_shift} : {1'b0, x_shift};
    term_z <= clockwise ? angle : ~angle;
    term_clockwise <= clockwise;
  end

  // Low halves first, carries into the next position. x stays below 2**20
  // and never goes negative, so its sign bit is dropped.
  always_ff @(posedge clk) begin
    low_x <= 11'(term_entry.x[9:0]) + 11'(term_x[9:0]) + 11'(!term_clockwise);
    low_y <= 11'(term_entry.y[9:0]) + 11'(term_y[9:0]) + 11'(term_clockwise);
    low_z <= 9'(term_entry.z[7:0]) + 9'(term_z[7:0]) + 9'(!term_clockwise);
    high_x <= term_entry.x[19:10];
    high_y <= term_entry.y[20:10];
    high_z <= term_entry.z[15:8];
    high_term_x <= term_x[19:10];
    high_term_y <= term_y[20:10];
    high_term_z <= term_z[15:8];
  end

  always_ff @(posedge clk) begin
    for (int i = 2; i < RING; i++) begin
      if (i == 2) begin
        ring[i].x <= {high_x + high_term_x + 10'(low_x[10]), low_x[9:0]};
        ring[i].y <= {high_y + high_term_y + 11'(low_y[10]), low_y[9:0]};
        ring[i].z <= {high_z + high_term_z + 8'(low_z[8]), low_z[7:0]};
      end else if (i == RING - 1 && load) begin
        ring[i] <= '{x: load_x, y: load_y, z: load_z};
      end else begin
        ring[i] <= ring[i-1];
      end
    end
  end

  assign result = ring[2].z;

endmodule
