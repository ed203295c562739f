// Noise variance of the training subcarrier and the read-update-write of the
// variance tables. An even word fetches its table word into a register; the
// even and the odd word each update their half there, and the odd word writes
// the table word back. The fetch of the next table word is only made once the
// odd word has left the issue stage, which is after that write, so a read and
// a write never meet on a table port and the register is never overwritten
// while a subcarrier still needs it.
module demap_noise
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_dsp_n,
  input  logic             test_enable,
  input  logic             advance,
  output logic             active,

  // table word fetch, when an even word is taken
  input  logic             fetch,
  input  logic [TAG_W-1:0] fetch_tag,
  input  logic [1:0]       fetch_index,
  output logic             table_ready,

  // training subcarrier, started in the issue stage and then held there
  input  logic             train_start,
  input  logic             train_valid,
  input  logic [31:0]      train_y,
  input  logic [31:0]      train_g,
  input  logic             train_flip_i,
  input  logic             train_flip_q,
  input  logic [3:0]       train_slot,
  input  logic             train_var_valid,
  input  logic [3:0]       train_var_shift,

  // stored variance of one subcarrier for the issue stage
  input  logic [3:0]       pick_slot,
  output logic [15:0]      pick_variance,

  // E of the word in progress
  output logic [15:0]      noise,
  output logic             noise_ready
);

  // table access registers
  logic [15:0][15:0] variance;
  logic [1:0]        table_enable;
  logic              table_write;
  logic [7:0]        table_address;
  logic              table_select;
  logic              reading;
  logic              capturing;
  logic [255:0]      table_rdata0;
  logic [255:0]      table_rdata1;
  logic              write_back;

  sram_256x256 u_var_table0 (
    .clk   (clk),
    .ce    (table_enable[0]),
    .we    (table_write),
    .addr  (table_address),
    .wdata (variance),
    .rdata (table_rdata0)
  );

  sram_256x256 u_var_table1 (
    .clk   (clk),
    .ce    (table_enable[1]),
    .we    (table_write),
    .addr  (table_address),
    .wdata (variance),
    .rdata (table_rdata1)
  );

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      table_enable <= 2'b00;
      table_write <= 1'b0;
      reading <= 1'b0;
      capturing <= 1'b0;
      table_ready <= 1'b0;
    end else begin
      table_enable[0] <= (fetch & ~fetch_tag[0]) | (write_back & ~table_select);
      table_enable[1] <= (fetch & fetch_tag[0]) | (write_back & table_select);
      table_write <= write_back;
      reading <= fetch;
      capturing <= reading;
      if (fetch)
        table_ready <= 1'b0;
      else if (capturing)
        table_ready <= 1'b1;
    end
  end

  logic address_clk;

  clock_gate u_cg_address (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    table_address <= {fetch_tag[TAG_W-1:1], fetch_index};
    table_select <= fetch_tag[0];
  end

  assign pick_variance = variance[pick_slot];

  // training measurement; the flips and the rounding one meet in a carry-save
  // layer, so only one carry chain is left
  logic               measure_valid;
  logic signed [15:0] measure_i;
  logic signed [15:0] measure_q;
  logic signed [15:0] measure_g_i;
  logic signed [15:0] measure_g_q;
  logic [3:0]         word_slot;
  logic               word_var_valid;
  logic [3:0]         word_var_shift;

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    else if (value < -18'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  // rnd(x + y, 1) where a set flip negates its operand as ~v + 1
  function automatic logic signed [15:0] measure_of(input logic [15:0] x, input logic flip_x, input logic [15:0] y, input logic flip_y);
    logic [17:0] first;
    logic [17:0] second;
    logic [17:0] third;
    logic [17:0] sum_row;
    logic [17:0] carry_row;
    logic [17:0] total;
    first = 18'($signed(x)) ^ {18{flip_x}};
    second = 18'($signed(y)) ^ {18{flip_y}};
    third = 18'(flip_x) + 18'(flip_y) + 18'd1;
    sum_row = first ^ second ^ third;
    carry_row = ((first & second) | (first & third) | (second & third)) << 1;
    total = sum_row + carry_row;
    return sat16($signed(total) >>> 1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      measure_valid <= 1'b0;
    else if (advance)
      measure_valid <= train_valid;
  end

  logic measure_clk;

  clock_gate u_cg_measure (
    .clk         (clk),
    .enable      (advance & train_valid),
    .test_enable (test_enable),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge measure_clk) begin
    measure_i <= measure_of(train_y[31:16], train_flip_i, train_y[15:0], train_flip_q);
    measure_q <= measure_of(train_y[15:0], train_flip_i, train_y[31:16], ~train_flip_q);
    measure_g_i <= train_g[31:16];
    measure_g_q <= train_g[15:0];
    word_slot <= train_slot;
    word_var_valid <= train_var_valid;
    word_var_shift <= train_var_shift;
  end

  // error against the estimate; beyond 511 on either axis E saturates
  logic               error_valid;
  logic signed [9:0]  error_i;
  logic signed [9:0]  error_q;
  logic               error_large;

  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  assign difference_i = 17'(measure_i) - 17'(measure_g_i);
  assign difference_q = 17'(measure_q) - 17'(measure_g_q);

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      error_valid <= 1'b0;
    else if (advance)
      error_valid <= measure_valid;
  end

  logic error_clk;

  clock_gate u_cg_error (
    .clk         (clk),
    .enable      (advance & measure_valid),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_i <= difference_i[9:0];
    error_q <= difference_q[9:0];
    error_large <= (difference_i > 17'sd511) | (difference_i < -17'sd511) | (difference_q > 17'sd511) | (difference_q < -17'sd511);
  end

  // error energy in carry-save form, with the rounding two
  localparam logic [19:0] ROUND_ENERGY = 20'd2;

  logic              energy_valid;
  logic [1:0][19:0]  energy_pair;
  logic              energy_large;
  logic [6:0][19:0]  square_rows_i;
  logic [6:0][19:0]  square_rows_q;
  logic [19:0]       energy_sum;
  logic [19:0]       energy_carry;

  demap_square #(.N(10), .WIDTH(20)) u_square_i (.x(error_i), .rows(square_rows_i));
  demap_square #(.N(10), .WIDTH(20)) u_square_q (.x(error_q), .rows(square_rows_q));

  demap_csa #(.WIDTH(20), .ROWS(15)) u_energy (
    .rows      ({ROUND_ENERGY, square_rows_q, square_rows_i}),
    .sum_row   (energy_sum),
    .carry_row (energy_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      energy_valid <= 1'b0;
    else if (advance)
      energy_valid <= error_valid;
  end

  logic energy_clk;

  clock_gate u_cg_energy (
    .clk         (clk),
    .enable      (advance & error_valid),
    .test_enable (test_enable),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy_pair <= {energy_carry, energy_sum};
    energy_large <= error_large;
  end

  // E, and the stored variance of the training subcarrier
  logic        noise_valid;
  logic [15:0] noise_old;
  logic [19:0] energy;

  assign energy = energy_pair[0] + energy_pair[1];

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      noise_valid <= 1'b0;
    else if (advance)
      noise_valid <= energy_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      noise_ready <= 1'b0;
    else if (train_start)
      noise_ready <= 1'b0;
    else if (advance && energy_valid)
      noise_ready <= 1'b1;
  end

  logic noise_clk;

  clock_gate u_cg_noise (
    .clk         (clk),
    .enable      (advance & energy_valid),
    .test_enable (test_enable),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (energy_large || energy[19:18] != 2'b00)
      noise <= 16'hFFFF;
    else
      noise <= energy[17:2];
    noise_old <= variance[word_slot];
  end

  // smoothing step, already shifted
  logic               step_valid;
  logic signed [16:0] step;
  logic [15:0]        step_old;
  logic signed [16:0] difference;

  assign difference = 17'({1'b0, noise}) - 17'({1'b0, noise_old});

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      step_valid <= 1'b0;
    else if (advance)
      step_valid <= noise_valid;
  end

  logic step_clk;

  clock_gate u_cg_step (
    .clk         (clk),
    .enable      (advance & noise_valid),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step <= difference >>> word_var_shift;
    step_old <= noise_old;
  end

  // table word update; the odd word then writes it back
  logic [15:0] smoothed;
  logic        update;

  assign smoothed = step_old + step[15:0];
  assign update = advance & step_valid;
  assign write_back = update & word_slot[3];

  logic [15:0] update_value;

  assign update_value = word_var_valid ? smoothed : noise;

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = capturing | (update & (word_slot[3] == 1'(slot >> 3)) & (~word_var_valid | (word_slot[2:0] == 3'(slot))));

    clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (capturing)
        variance[slot] <= table_select ? table_rdata1[16*slot +: 16] : table_rdata0[16*slot +: 16];
      else
        variance[slot] <= update_value;
    end
  end

  assign active = measure_valid | error_valid | energy_valid | noise_valid | step_valid | reading | capturing | (|table_enable);

endmodule
