// Acquisition energy search over the four trial passes of a stream. Each
// bin near a reference carrier adds rnd(I**2 + Q**2, 10) to the energy of
// its shift m. Lanes 0 and 2 share one squarer and lanes 1 and 3 the other,
// because bins 128 apart are never both near a reference carrier. Every
// reference carrier is odd, so the even lanes feed only the odd shifts and
// the odd lanes only the even ones, and each energy has a single source.
// After each pass the eight energies are compared in turn with the best so
// far, strictly larger replacing it, so the first of equal energies in trial
// and shift order wins. A tracking pass fills the same energies without the
// data carriers and reads them out to set leak when the empty bins two to
// four bins from a carrier hold at least 3/64 of the power of the carriers.
module track_acquire
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_dsp_n,

  input  logic             enable,
  input  logic             tracking,
  input  logic             bin_valid,
  input  logic             bin_first,
  input  logic             bin_last,
  input  logic [3:0][7:0]  bin_index,
  input  logic [3:0][31:0] bin_data,
  input  logic [1:0]       trial,
  input  logic [19:0]      threshold,

  output logic             done,
  output logic             found,
  output logic [4:0]       offset,
  output logic             leak
);

  // Eight powers of at most 2**21 each.
  localparam int ENERGY_W = 25;

  // 35 powers of at most 2**21 each
  localparam int NULL_W = 27;

  // Bins 29..60 and 195..226 are k_r + m for m = -4..3.
  function automatic logic near_reference(input logic [7:0] index);
    near_reference = (index >= 8'd29 && index <= 8'd60) || (index >= 8'd195 && index <= 8'd226);
  endfunction

  function automatic logic data_carrier(input logic [7:0] index);
    data_carrier = (index >= 8'd29 && index <= 8'd31) || index == 8'd225 || index == 8'd226;
  endfunction

  logic                   running;
  logic                   measuring;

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
  logic [2:0]             stage_valid;
  logic [2:0]             stage_first;
  logic [2:0]             stage_last;

  logic [7:0]             touched;
  logic [7:0][8:0]        energy_low;
  logic [7:0][7:0]        energy_middle;
  logic [7:0][7:0]        energy_high;
  logic [7:0]             carry_low;
  logic [7:0]             carry_middle;

  logic                   reading;
  logic [2:0]             read_shift;
  logic [2:0]             scan_valid;
  logic [2:0][2:0]        scan_shifts;
  logic [8:0]             read_low;
  logic [7:0]             read_middle;
  logic                   read_carry_low;
  logic [7:0]             read_high;
  logic                   read_carry_middle;
  logic [8:0]             resolved_low;
  logic [8:0]             resolved_middle;
  logic [7:0]             resolved_high;
  logic [ENERGY_W-1:0]    scan_energy;
  logic                   scan_better;

  logic [ENERGY_W-1:0]    best_energy;
  logic [1:0]             best_trial;
  logic [2:0]             best_shift;

  logic [NULL_W-1:0]      null_energy;
  logic [ENERGY_W:0]      reference_triple;
  logic                   weigh;

  // |x|**2 from the shorter half of the partial products
  function automatic logic [30:0] square(input logic [15:0] value);
    logic [30:0] total;
    total = '0;
    for (int k = 0; k < 16; k++)
      total = total + ({31{value[k]}} & (((31'(value) >> (k + 1)) << (2 * k + 2)) | (31'd1 << (2 * k))));
    square = total;
  endfunction

  assign running = (enable || tracking) && bin_valid;

  // The kind of pass holds through its read-out, because the next pass
  // starts only after this one has been written back.
  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      measuring <= 1'b0;
    else if (running && bin_first)
      measuring <= tracking;
  end

  // pick the lane near a reference carrier
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      logic        upper;
      logic [7:0]  index;
      logic [31:0] value;
      upper = near_reference(bin_index[pair+2]);
      index = upper ? bin_index[pair+2] : bin_index[pair];
      value = upper ? bin_data[pair+2] : bin_data[pair];
      pick_hit[pair] <= running && (upper || near_reference(bin_index[pair])) && !(tracking && data_carrier(index));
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

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], running};
      stage_first <= {stage_first[1:0], running && bin_first};
      stage_last <= {stage_last[1:0], running && bin_last};
    end
  end

  // Every energy is kept in three pieces, each carry going into the next
  // piece at the following update, so no carry chain is longer than ten
  // bits. An energy that has not been touched in this pass reads as zero.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [2:0] shift;
      logic       start;
      logic [9:0] low;
      logic [8:0] middle;
      logic [7:0] high;
      shift = {power_shift[pair][2:1], 1'(1 - pair)};
      start = stage_first[2] || !touched[shift];
      low = 10'(start ? 9'd0 : energy_low[shift]) + 10'(power[pair][8:0]);
      middle = 9'(start ? 8'd0 : energy_middle[shift]) + 9'(power[pair][16:9]) + 9'(!start && carry_low[shift]);
      high = (start ? 8'd0 : energy_high[shift]) + 8'(power[pair][21:17]) + 8'(!start && carry_middle[shift]);
      if (power_hit[pair]) begin
        energy_low[shift] <= low[8:0];
        carry_low[shift] <= low[9];
        energy_middle[shift] <= middle[7:0];
        carry_middle[shift] <= middle[8];
        energy_high[shift] <= high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      touched <= '0;
    end else if (stage_valid[2]) begin
      for (int shift = 0; shift < 8; shift++) begin
        logic hit;
        hit = power_hit[!shift[0]] && power_shift[!shift[0]] == 3'(shift);
        touched[shift] <= hit || (touched[shift] && !stage_first[2]);
      end
    end
  end

  // read out, resolving the carries in two steps
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      reading <= 1'b0;
      read_shift <= '0;
      scan_valid <= '0;
      done <= 1'b0;
      weigh <= 1'b0;
    end else begin
      if (stage_last[2])
        reading <= 1'b1;
      else if (read_shift == 3'd7)
        reading <= 1'b0;
      if (reading)
        read_shift <= read_shift + 3'd1;
      scan_valid <= {scan_valid[1:0], reading};
      done <= scan_valid[2] && scan_shifts[2] == 3'd7 && !measuring;
      weigh <= scan_valid[2] && scan_shifts[2] == 3'd7 && measuring;
    end
  end

  always_ff @(posedge clk) begin
    logic used;
    used = touched[read_shift];
    read_low <= used ? energy_low[read_shift] : '0;
    read_middle <= used ? energy_middle[read_shift] : '0;
    read_high <= used ? energy_high[read_shift] : '0;
    read_carry_low <= used && carry_low[read_shift];
    read_carry_middle <= used && carry_middle[read_shift];
    scan_shifts[0] <= read_shift;

    resolved_low <= read_low;
    resolved_middle <= {1'b0, read_middle[7:0]} + 9'(read_carry_low);
    resolved_high <= read_high + 8'(read_carry_middle);
    scan_shifts[1] <= scan_shifts[0];

    scan_energy <= {resolved_high + 8'(resolved_middle[8]), resolved_middle[7:0], resolved_low};
    scan_shifts[2] <= scan_shifts[1];
  end

  // compare with the best so far, in pieces
  always_comb begin
    logic high_greater;
    logic high_equal;
    logic middle_greater;
    logic middle_equal;
    logic low_greater;
    high_greater = scan_energy[24:17] > best_energy[24:17];
    high_equal = scan_energy[24:17] == best_energy[24:17];
    middle_greater = scan_energy[16:9] > best_energy[16:9];
    middle_equal = scan_energy[16:9] == best_energy[16:9];
    low_greater = scan_energy[8:0] > best_energy[8:0];
    scan_better = high_greater || (high_equal && (middle_greater || (middle_equal && low_greater)));
  end

  always_ff @(posedge clk) begin
    if (stage_first[2] && trial == 2'd0 && !measuring) begin
      best_energy <= '0;
      best_trial <= '0;
      best_shift <= '0;
    end else if (scan_valid[2] && scan_better && !measuring) begin
      best_energy <= scan_energy;
      best_trial <= trial;
      best_shift <= scan_shifts[2];
    end
  end

  // 4m + q as a signed five-bit value
  assign found = best_energy >= ENERGY_W'(threshold);
  assign offset = {~best_shift[2], best_shift[1:0], best_trial};

  // leakage of a tracking pass, shift 4 being the carriers themselves
  always_ff @(posedge clk) begin
    if (scan_valid[2] && measuring) begin
      case (scan_shifts[2])
        3'd0: null_energy <= NULL_W'(scan_energy);
        3'd1, 3'd2, 3'd6, 3'd7: null_energy <= null_energy + NULL_W'(scan_energy);
        3'd4: reference_triple <= {scan_energy, 1'b0} + (ENERGY_W + 1)'(scan_energy);
        default: ;
      endcase
    end
  end

  // The compare has a cycle of its own after the last sum.
  always_ff @(posedge clk) begin
    if (weigh)
      leak <= {null_energy, 6'd0} >= (NULL_W + 6)'(reference_triple);
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_dsp_n && running) begin
      for (int pair = 0; pair < 2; pair++)
        assert (!(near_reference(bin_index[pair]) && near_reference(bin_index[pair+2])))
          else $error("lanes %0d and %0d both carry a bin near a reference carrier", pair, pair + 2);
    end
    for (int pair = 0; pair < 2; pair++)
      assert (!(rst_dsp_n && power_hit[pair] && power_shift[pair][0] == 1'(pair)))
        else $error("shift %0d on the squarer of lanes %0d and %0d", power_shift[pair], pair, pair + 2);
  end
`endif

endmodule
