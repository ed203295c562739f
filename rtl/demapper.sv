// Noise variance and 64-QAM soft demapping, one subcarrier a cycle. A word of
// eight subcarriers from CHEST is held while its training subcarrier goes to
// the variance path and its seven data subcarriers follow in ascending order,
// each with its stored variance picked on the way. An even word's data waits
// until its table word has been fetched, a word without valid variances waits
// for its own E, and the next word is taken only once the register is empty,
// so a word normally takes nine cycles and an even one ten.
module demapper
  import demod_pkg::*;
(
  input  logic             clk_gated,
  input  logic             open,
  input  logic             rst_dsp_n,
  output logic             busy,

  // words of eight subcarriers from CHEST
  input  logic             cw_valid,
  output logic             cw_ready,
  input  logic [255:0]     cw_y,
  input  logic [255:0]     cw_g,
  input  logic [2:0]       cw_word,
  input  logic [2:0]       cw_cnt,
  input  logic             cw_var_valid,
  input  logic [TAG_W-1:0] cw_tag,
  input  logic [3:0]       cw_var_shift,
  input  logic             cw_last,

  // six LLRs of one data subcarrier
  output logic             llr_valid,
  input  logic             llr_ready,
  output logic [47:0]      llr_data,
  output logic [TAG_W-1:0] llr_tag,
  output logic             llr_last
);


  // word register
  logic                  word_valid;
  logic [7:0][31:0]      word_y;
  logic [7:0][31:0]      word_g;
  logic [2:0]            word_index;
  logic [2:0]            word_cnt;
  logic                  word_var_valid;
  logic [TAG_W-1:0]      word_tag;
  logic [3:0]            word_var_shift;
  logic                  word_last;
  logic [2:0]            issue_count;

  logic take;
  logic advance;
  logic table_ready;
  logic noise_ready;
  logic issue_train;
  logic issue_data;
  logic issue_end;

  assign cw_ready = open & ~word_valid;
  assign take = cw_valid & cw_ready;

  always_ff @(posedge clk_gated) begin
    if (take) begin
      word_y <= cw_y;
      word_g <= cw_g;
      word_index <= cw_word;
      word_cnt <= cw_cnt;
      word_var_valid <= cw_var_valid;
      word_tag <= cw_tag;
      word_var_shift <= cw_var_shift;
      word_last <= cw_last;
    end
  end

  // Count 0 sends the training subcarrier, counts 1 to 7 the data ones.
  assign issue_train = advance & word_valid & (issue_count == 3'd0);
  assign issue_data = advance & word_valid & (issue_count != 3'd0) & (word_index[0] | table_ready) & (word_var_valid | noise_ready);
  assign issue_end = issue_data & (issue_count == 3'd7);

  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      word_valid <= 1'b0;
      issue_count <= 3'd0;
    end else if (take) begin
      word_valid <= 1'b1;
      issue_count <= 3'd0;
    end else begin
      if (issue_end)
        word_valid <= 1'b0;
      if (issue_train || issue_data)
        issue_count <= issue_count + 3'd1;
    end
  end

  // slot of the subcarrier being sent
  logic [2:0] data_index;
  logic [2:0] slot;

  assign data_index = issue_count - 3'd1;

  always_comb begin
    if (issue_count == 3'd0)
      slot = word_cnt;
    else if (data_index >= word_cnt)
      slot = issue_count;
    else
      slot = data_index;
  end

  // -G.Q goes with the subcarrier, so the Z.Q tree only adds
  logic [31:0] selected_g;

  assign selected_g = word_g[slot];

  // training pattern signs of the word
  logic [5:0] train_carrier;

  assign train_carrier = {word_index, word_cnt};

  // issue register
  logic                  issue_valid;
  logic                  issue_is_train;
  logic [31:0]           issue_y;
  logic [31:0]           issue_g;
  logic [16:0]           issue_g_q_negated;
  logic [15:0]           issue_variance;
  logic [3:0]            issue_slot;
  logic                  issue_flip_i;
  logic                  issue_flip_q;
  logic                  issue_var_valid;
  logic [3:0]            issue_var_shift;
  logic                  issue_last;
  logic [TAG_W-1:0]      issue_tag;
  logic [15:0]           pick_variance;

  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      issue_valid <= 1'b0;
      issue_is_train <= 1'b0;
    end else if (advance) begin
      issue_valid <= issue_data;
      issue_is_train <= issue_train;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (issue_train || issue_data) begin
      issue_y <= word_y[slot];
      issue_g <= selected_g;
      issue_g_q_negated <= -17'($signed(selected_g[15:0]));
      issue_variance <= pick_variance;
      issue_slot <= {word_index[0], word_cnt};
      issue_flip_i <= TRAIN_I[train_carrier];
      issue_flip_q <= TRAIN_Q[train_carrier];
      issue_var_valid <= word_var_valid;
      issue_var_shift <= word_var_shift;
      issue_last <= word_last & (issue_count == 3'd7);
      issue_tag <= word_tag;
    end
  end

  // variance path and tables
  logic        noise_active;
  logic [15:0] noise;

  demap_noise u_noise (
    .clk             (clk_gated),
    .rst_dsp_n       (rst_dsp_n),
    .advance         (advance),
    .active          (noise_active),
    .fetch           (take & ~cw_word[0]),
    .fetch_tag       (cw_tag),
    .fetch_index     (cw_word[2:1]),
    .table_ready     (table_ready),
    .train_start     (issue_train),
    .train_valid     (issue_is_train),
    .train_y         (issue_y),
    .train_g         (issue_g),
    .train_flip_i    (issue_flip_i),
    .train_flip_q    (issue_flip_q),
    .train_slot      (issue_slot),
    .train_var_valid (issue_var_valid),
    .train_var_shift (issue_var_shift),
    .pick_slot       ({word_index[0], slot}),
    .pick_variance   (pick_variance),
    .noise           (noise),
    .noise_ready     (noise_ready)
  );

  // soft bits
  logic soft_active;

  demap_soft u_soft (
    .clk          (clk_gated),
    .rst_dsp_n    (rst_dsp_n),
    .advance      (advance),
    .active       (soft_active),
    .in_valid     (issue_valid),
    .in_y         (issue_y),
    .in_g         (issue_g),
    .in_g_q_negated (issue_g_q_negated),
    .in_variance  (issue_variance),
    .in_var_valid (issue_var_valid),
    .in_last      (issue_last),
    .in_tag       (issue_tag),
    .noise        (noise),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_tag      (llr_tag),
    .llr_last     (llr_last)
  );

  // Busy covers every cycle in which any stage holds work, because the
  // registered flag reaches the gate one cycle after it is set.
  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n)
      busy <= 1'b0;
    else
      busy <= take | word_valid | issue_valid | issue_is_train | noise_active | soft_active;
  end

endmodule
