// Acquisition energy search over the four trial passes of a stream. Each
// bin near a reference carrier adds rnd(I**2 + Q**2, 10) to the energy of
// its shift m. Lanes 0 and 2 share one squarer and lanes 1 and 3 the other,
// which works because the FFT sends bins 128 apart in lanes n and n + 2 and
// no two such bins are both near a reference carrier. After each pass the
// eight energies are compared in turn with the best so far, strictly larger
// replacing it, so the first of equal energies in trial and shift order wins.
module track_acquire
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_dsp_n,

  input  logic             enable,
  input  logic             bin_valid,
  input  logic             bin_first,
  input  logic             bin_last,
  input  logic [3:0][7:0]  bin_index,
  input  logic [3:0][31:0] bin_data,
  input  logic [1:0]       trial,
  input  logic [19:0]      threshold,

  output logic             done,
  output logic             found,
  output logic [4:0]       offset
);

  // Eight powers of at most 2**21 each.
  localparam int ENERGY_W = 25;

  // Bins 29..60 and 195..226 are k_r + m for m = -4..3.
  function automatic logic near_reference(input logic [7:0] index);
    near_reference = (index >= 8'd29 && index <= 8'd60) || (index >= 8'd195 && index <= 8'd226);
  endfunction

  logic [1:0]             pick_hit;
  logic [1:0][2:0]        pick_shift;
  logic [1:0][15:0]       pick_i;
  logic [1:0][15:0]       pick_q;
  logic [1:0]             square_hit;
  logic [1:0][2:0]        square_shift;
  logic [1:0][30:0]       square_i;
  logic [1:0][30:0]       square_q;
  logic [1:0]             power_hit;
  logic [1:0][2:0]        power_shift;
  logic [1:0][21:0]       power;
  logic [1:0]             term_hit;
  logic [1:0][7:0]        term_select;
  logic [1:0][22:0]       term;
  logic [3:0]             stage_valid;
  logic [3:0]             stage_first;
  logic [3:0]             stage_last;

  logic [7:0]             touched;
  logic [7:0][ENERGY_W-1:0] energy;
  logic [1:0][ENERGY_W-1:0] energy_sum;

  logic                   reading;
  logic [2:0]             read_shift;
  logic                   scanning;
  logic [2:0]             scan_shift;
  logic [ENERGY_W-1:0]    scan_energy;
  logic                   scan_better;

  logic [ENERGY_W-1:0]    best_energy;
  logic [1:0]             best_trial;
  logic [2:0]             best_shift;

  // |x|**2 from the shorter half of the partial products
  function automatic logic [30:0] square(input logic [15:0] value);
    logic [30:0] total;
    total = '0;
    for (int k = 0; k < 16; k++)
      total = total + ({31{value[k]}} & (((31'(value) >> (k + 1)) << (2 * k + 2)) | (31'd1 << (2 * k))));
    square = total;
  endfunction

  // pick the lane near a reference carrier
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      logic        upper;
      logic [7:0]  index;
      logic [31:0] value;
      upper = near_reference(bin_index[pair+2]);
      index = upper ? bin_index[pair+2] : bin_index[pair];
      value = upper ? bin_data[pair+2] : bin_data[pair];
      pick_hit[pair] <= enable && bin_valid && (upper || near_reference(bin_index[pair]));
      pick_shift[pair] <= index[7] ? 3'(index + 8'd5) : 3'(index + 8'd3);
      pick_i[pair] <= value[31] ? 16'(-value[31:16]) : value[31:16];
      pick_q[pair] <= value[15] ? 16'(-value[15:0]) : value[15:0];
    end
  end

  // squares
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      square_hit[pair] <= pick_hit[pair];
      square_shift[pair] <= pick_shift[pair];
      square_i[pair] <= square(pick_i[pair]);
      square_q[pair] <= square(pick_q[pair]);
    end
  end

  // rounded power
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [31:0] total;
      total = 32'(square_i[pair]) + 32'(square_q[pair]) + 32'd512;
      power_hit[pair] <= square_hit[pair];
      power_shift[pair] <= square_shift[pair];
      power[pair] <= total[31:10];
    end
  end

  // Two powers of one shift are added here, so that each energy takes at
  // most one term a cycle.
  always_ff @(posedge clk) begin
    logic same;
    same = power_hit[0] && power_hit[1] && power_shift[0] == power_shift[1];
    term_hit[0] <= power_hit[0] || power_hit[1];
    term_hit[1] <= power_hit[0] && power_hit[1] && !same;
    term_select[0] <= 8'b1 << (power_hit[0] ? power_shift[0] : power_shift[1]);
    term_select[1] <= 8'b1 << power_shift[1];
    if (same)
      term[0] <= 23'(power[0]) + 23'(power[1]);
    else
      term[0] <= power_hit[0] ? 23'(power[0]) : 23'(power[1]);
    term[1] <= 23'(power[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], enable && bin_valid};
      stage_first <= {stage_first[2:0], enable && bin_valid && bin_first};
      stage_last <= {stage_last[2:0], enable && bin_valid && bin_last};
    end
  end

  // Each term is added to its energy in place. An energy that has not been
  // touched in this pass reads as zero.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [ENERGY_W-1:0] current;
      current = '0;
      for (int shift = 0; shift < 8; shift++) begin
        if (term_select[lane][shift] && touched[shift] && !stage_first[3])
          current = current | energy[shift];
      end
      energy_sum[lane] = current + ENERGY_W'(term[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int shift = 0; shift < 8; shift++) begin
      if (term_hit[0] && term_select[0][shift])
        energy[shift] <= energy_sum[0];
      else if (term_hit[1] && term_select[1][shift])
        energy[shift] <= energy_sum[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      touched <= '0;
    end else if (stage_valid[3]) begin
      for (int shift = 0; shift < 8; shift++) begin
        logic hit;
        hit = (term_hit[0] && term_select[0][shift]) || (term_hit[1] && term_select[1][shift]);
        touched[shift] <= hit || (touched[shift] && !stage_first[3]);
      end
    end
  end

  // compare with the best so far
  assign scan_better = scan_energy > best_energy;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      reading <= 1'b0;
      read_shift <= '0;
      scanning <= 1'b0;
      done <= 1'b0;
    end else begin
      if (stage_last[3])
        reading <= 1'b1;
      else if (read_shift == 3'd7)
        reading <= 1'b0;
      if (reading)
        read_shift <= read_shift + 3'd1;
      scanning <= reading;
      done <= scanning && scan_shift == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    scan_energy <= touched[read_shift] ? energy[read_shift] : '0;
    scan_shift <= read_shift;
  end

  always_ff @(posedge clk) begin
    if (stage_first[3] && trial == 2'd0) begin
      best_energy <= '0;
      best_trial <= '0;
      best_shift <= '0;
    end else if (scanning && scan_better) begin
      best_energy <= scan_energy;
      best_trial <= trial;
      best_shift <= scan_shift;
    end
  end

  // 4m + q as a signed five-bit value
  assign found = best_energy >= ENERGY_W'(threshold);
  assign offset = {~best_shift[2], best_shift[1:0], best_trial};

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_dsp_n && enable && bin_valid) begin
      for (int pair = 0; pair < 2; pair++)
        assert (!(near_reference(bin_index[pair]) && near_reference(bin_index[pair+2])))
          else $error("lanes %0d and %0d both carry a bin near a reference carrier", pair, pair + 2);
    end
  end
`endif

endmodule
