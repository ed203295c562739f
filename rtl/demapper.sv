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
  input  logic             test_enable,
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

  logic word_clk;

  clock_gate u_cg_word (
    .clk         (clk_gated),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_y <= cw_y;
    word_g <= cw_g;
    word_index <= cw_word;
    word_cnt <= cw_cnt;
    word_var_valid <= cw_var_valid;
    word_tag <= cw_tag;
    word_var_shift <= cw_var_shift;
    word_last <= cw_last;
  end

  // Count 0 sends the training subcarrier, counts 1 to 7 the data ones.
  assign issue_train = advance & word_valid & (issue_count == 3'd0);
  assign issue_data = advance & word_valid & (issue_count != 3'd0) & (word_index[0] | table_ready) & (word_var_valid | noise_ready);
  assign issue_end = issue_data & (issue_count == 3'd7);

  logic [2:0] next_count;
  logic [2:0] next_cnt;

  always_comb begin
    if (take)
      next_count = 3'd0;
    else if (issue_train || issue_data)
      next_count = issue_count + 3'd1;
    else
      next_count = issue_count;
  end

  assign next_cnt = take ? cw_cnt : word_cnt;

  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      word_valid <= 1'b0;
      issue_count <= 3'd0;
    end else begin
      if (take)
        word_valid <= 1'b1;
      else if (issue_end)
        word_valid <= 1'b0;
      issue_count <= next_count;
    end
  end

  // The slot of the subcarrier to send is registered one-hot a cycle ahead,
  // because its select fans out to the whole 512-bit word mux.
  logic [2:0] next_data_index;
  logic [2:0] next_slot;
  logic [2:0] slot;
  logic [7:0] slot_select;

  assign next_data_index = next_count - 3'd1;

  always_comb begin
    if (next_count == 3'd0)
      next_slot = next_cnt;
    else if (next_data_index >= next_cnt)
      next_slot = next_count;
    else
      next_slot = next_data_index;
  end

  always_ff @(posedge clk_gated) begin
    slot <= next_slot;
    slot_select <= 8'd1 << next_slot;
  end

  // selected subcarrier
  logic [31:0] selected_y;
  logic [31:0] selected_g;

  always_comb begin
    selected_y = '0;
    selected_g = '0;
    for (int j = 0; j < 8; j++) begin
      selected_y = selected_y | (word_y[j] & {32{slot_select[j]}});
      selected_g = selected_g | (word_g[j] & {32{slot_select[j]}});
    end
  end

  // training pattern signs of the word
  logic [5:0] train_carrier;

  assign train_carrier = {word_index, word_cnt};

  // issue register
  logic                  issue_valid;
  logic                  issue_is_train;
  logic [31:0]           issue_y;
  logic [31:0]           issue_g;
  logic [16:0]           issue_y_sum;
  logic [16:0]           issue_g_difference;
  logic [16:0]           issue_g_sum;
  logic [7:0]            issue_g_i_one;
  logic [7:0]            issue_g_i_two;
  logic [7:0]            issue_y_q_one;
  logic [7:0]            issue_y_q_two;
  logic [7:0]            issue_y_i_one;
  logic [7:0]            issue_y_i_two;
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

  // Booth selects of the three multipliers of Z, a stage ahead
  logic [7:0] g_i_one;
  logic [7:0] g_i_two;
  logic [7:0] y_q_one;
  logic [7:0] y_q_two;
  logic [7:0] y_i_one;
  logic [7:0] y_i_two;

  demap_recode u_recode_g_i (.value(selected_g[31:16]), .one(g_i_one), .two(g_i_two));
  demap_recode u_recode_y_q (.value(selected_y[15:0]), .one(y_q_one), .two(y_q_two));
  demap_recode u_recode_y_i (.value(selected_y[31:16]), .one(y_i_one), .two(y_i_two));

  logic issue_clk;

  clock_gate u_cg_issue (
    .clk         (clk_gated),
    .enable      (issue_train | issue_data),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_y <= selected_y;
    issue_g <= selected_g;
    issue_y_sum <= 17'($signed(selected_y[31:16])) + 17'($signed(selected_y[15:0]));
    issue_g_difference <= 17'($signed(selected_g[31:16])) - 17'($signed(selected_g[15:0]));
    issue_g_sum <= 17'($signed(selected_g[31:16])) + 17'($signed(selected_g[15:0]));
    issue_g_i_one <= g_i_one;
    issue_g_i_two <= g_i_two;
    issue_y_q_one <= y_q_one;
    issue_y_q_two <= y_q_two;
    issue_y_i_one <= y_i_one;
    issue_y_i_two <= y_i_two;
    issue_variance <= pick_variance;
    issue_slot <= {word_index[0], word_cnt};
    issue_flip_i <= TRAIN_I[train_carrier];
    issue_flip_q <= TRAIN_Q[train_carrier];
    issue_var_valid <= word_var_valid;
    issue_var_shift <= word_var_shift;
    issue_last <= word_last & (issue_count == 3'd7);
    issue_tag <= word_tag;
  end

  // variance path and tables
  logic        noise_active;
  logic [15:0] noise;

  demap_noise u_noise (
    .clk             (clk_gated),
    .rst_dsp_n       (rst_dsp_n),
    .test_enable     (test_enable),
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
    .clk             (clk_gated),
    .rst_dsp_n       (rst_dsp_n),
    .test_enable     (test_enable),
    .advance         (advance),
    .active          (soft_active),
    .in_valid        (issue_valid),
    .in_y            (issue_y),
    .in_g            (issue_g),
    .in_y_sum        (issue_y_sum),
    .in_g_difference (issue_g_difference),
    .in_g_sum        (issue_g_sum),
    .in_g_i_one      (issue_g_i_one),
    .in_g_i_two      (issue_g_i_two),
    .in_y_q_one      (issue_y_q_one),
    .in_y_q_two      (issue_y_q_two),
    .in_y_i_one      (issue_y_i_one),
    .in_y_i_two      (issue_y_i_two),
    .in_variance     (issue_variance),
    .in_var_valid    (issue_var_valid),
    .in_last         (issue_last),
    .in_tag          (issue_tag),
    .noise           (noise),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_tag         (llr_tag),
    .llr_last        (llr_last)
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
