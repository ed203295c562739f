// Packs the six LLRs of each data subcarrier into 128-bit words of sixteen
// and offers them on the soft-bit port. A completed word goes into a two-word
// skid buffer, and the output registers load from its head whenever sb_ready
// is 1 or they are empty, so sb_ready reaches only that register group. The
// skid read pointer and the symbol_sent flop belong to the group because they
// must see, in the same cycle, whether the word on the port was taken.
module out_packer
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_dsp_n,
  input  logic             rst_port_n,
  input  logic             test_enable,

  input  logic             llr_valid,
  output logic             llr_ready,
  input  logic [47:0]      llr_data,
  input  logic [TAG_W-1:0] llr_tag,
  input  logic             llr_last,

  output logic             sb_valid,
  input  logic             sb_ready,
  output logic [127:0]     sb_data,
  output logic [TAG_W-1:0] sb_tag,
  output logic             sb_last,

  output logic             symbol_sent
);

  // skid pointers, one bit beyond the index for full and empty
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] skid_count;
  logic       skid_full;
  logic       skid_empty;

  assign skid_count = write_pointer - read_pointer;
  assign skid_full = skid_count[1];
  assign skid_empty = skid_count == 2'd0;

  // input handshake
  logic accept;

  assign llr_ready = rst_dsp_n & ~skid_full;
  assign accept = llr_valid & llr_ready;

  // fill position in LLR pairs, so the next group starts at LLR 2*fill
  logic [2:0] fill;
  logic [3:0] start;
  logic       complete;

  assign start = {fill, 1'b0};
  assign complete = accept & (fill >= 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      fill <= 3'd0;
    else if (accept && llr_last)
      fill <= 3'd0;
    else if (accept)
      fill <= fill + 3'd3;
  end

  // slot k of the word takes LLR (k - start) mod 16 of the group when that is
  // below six; slots below start that wrap are the next word's first LLRs
  logic [15:0][7:0] partial;
  logic [15:0][7:0] partial_next;
  logic [15:0][7:0] word;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [3:0] lane;
      lane = 4'(k) - start;
      if (lane < 4'd6)
        partial_next[k] = llr_data[8*lane +: 8];
      else
        partial_next[k] = partial[k];
      if (4'(k) >= start)
        word[k] = partial_next[k];
      else
        word[k] = partial[k];
    end
  end

  logic partial_clk;

  clock_gate u_cg_partial (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk)
    partial <= partial_next;

  // skid buffer, each entry clocked only when it is written
  logic [1:0][127:0]     skid_data;
  logic [1:0][TAG_W-1:0] skid_tag;
  logic [1:0]            skid_last;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic             entry_clk;
    logic             entry_write;
    logic [127:0]     entry_data;
    logic [TAG_W-1:0] entry_tag;
    logic             entry_last;

    assign entry_write = complete & (write_pointer[0] == 1'(entry));

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= word;
      entry_tag <= llr_tag;
      entry_last <= llr_last;
    end

    assign skid_data[entry] = entry_data;
    assign skid_tag[entry] = entry_tag;
    assign skid_last[entry] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      write_pointer <= 2'd0;
    else if (complete)
      write_pointer <= write_pointer + 2'd1;
  end

  // output register group
  logic load;
  logic take;

  assign load = sb_ready | ~sb_valid;
  assign take = load & ~skid_empty;

  // sb_valid is cleared by the synchronizer's output, one cycle ahead of our
  // own reset copy, so the port takes no word on the edge where that copy
  // resets the packer.
  always_ff @(posedge clk) begin
    if (!rst_port_n)
      sb_valid <= 1'b0;
    else if (load)
      sb_valid <= ~skid_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      read_pointer <= 2'd0;
      symbol_sent <= 1'b0;
    end else begin
      if (take)
        read_pointer <= read_pointer + 2'd1;
      symbol_sent <= sb_valid & sb_ready & sb_last;
    end
  end

  // The data flops are clocked only while the skid holds a word, and the
  // gate enable never sees sb_ready, because that input arrives late.
  logic output_clk;

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (~skid_empty | ~rst_dsp_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_dsp_n) begin
      sb_tag <= '0;
      sb_last <= 1'b0;
    end else if (take) begin
      sb_data <= skid_data[read_pointer[0]];
      sb_tag <= skid_tag[read_pointer[0]];
      sb_last <= skid_last[read_pointer[0]];
    end
  end

endmodule
