// Sample FIFO from clk_fe to clk_dsp, 64 words of {last, tag, data}, with Gray
// pointers through sync_2ff and each storage word on its own clock gate. A reset
// on either side raises that side's flush request, which the other side
// acknowledges once it has stopped reading the pointer. Pointers are cleared only
// while the far side is not reading them, and the crossing reopens when both
// request and acknowledge pairs are idle again.
module front_fifo
  import demod_pkg::*;
(
  // clk_fe side
  input  logic             clk_fe,
  input  logic             rst_fe_sync_n,
  input  logic             test_enable,
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [31:0]      smp_data,
  input  logic [TAG_W-1:0] smp_tag,
  input  logic             smp_last,

  // clk_dsp side, free-running
  input  logic             clk_free,
  input  logic             rst_dsp_n,
  input  logic             ls_clear_done,
  input  logic             take,
  output logic             head_valid,
  output logic [31:0]      head_data,
  output logic [TAG_W-1:0] head_tag,
  output logic             head_last,
  output logic             cut,
  input  logic             cut_taken,
  output logic             fifo_offer
);

  localparam int DEPTH = 64;
  localparam int WORD_W = 32 + TAG_W + 1;

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    for (int i = 0; i < 7; i++)
      from_gray[i] = ^(gray >> i);
  endfunction

  // crossing signals
  logic       write_flush;
  logic       write_ack;
  logic       read_flush;
  logic       read_ack;
  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic       read_flush_seen;
  logic       read_ack_seen;
  logic [6:0] read_gray_seen;
  logic       write_flush_seen;
  logic       write_ack_seen;
  logic [6:0] write_gray_seen;

  // clk_fe side

  // The logic reset is one flop behind the synchronizer output, and smp_ready
  // and write_flush take the earlier stage, so no word is taken once the reset
  // has begun.
  logic rst_write_n;

  always_ff @(posedge clk_fe)
    rst_write_n <= rst_fe_sync_n;

  sync_2ff #(.WIDTH(2)) u_sync_read_handshake (
    .clk      (clk_fe),
    .async_in ({read_flush, read_ack}),
    .sync_out ({read_flush_seen, read_ack_seen})
  );

  sync_2ff #(.WIDTH(7)) u_sync_read_gray (
    .clk      (clk_fe),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  // port registers
  logic              in_valid;
  logic              in_ready;
  logic [WORD_W-1:0] in_word;

  always_ff @(posedge clk_fe) begin
    in_valid <= smp_valid;
    in_ready <= smp_ready;
    in_word <= {smp_last, smp_tag, smp_data};
  end

  // write side open and flush
  logic       write_open;
  logic       write_open_next;
  logic       write_zeroed;
  logic       write_settled;
  logic       write_clear;
  logic       write;
  logic [6:0] write_ptr;

  assign write_open_next = rst_fe_sync_n & rst_write_n & !write_flush & !write_ack & !read_flush_seen & !read_ack_seen;
  assign write_clear = !write_zeroed & (write_flush | read_flush_seen) & (read_ack_seen | read_flush_seen) & !write_open & !smp_ready;
  assign write = in_valid & in_ready & write_open;

  always_ff @(posedge clk_fe) begin
    write_open <= write_open_next;
    write_ack <= read_flush_seen & write_settled;
  end

  // The request drops two cycles after the pointer was cleared, so the read side
  // sees the settled zero before it reopens.
  always_ff @(posedge clk_fe) begin
    if (!rst_fe_sync_n)
      write_flush <= 1'b1;
    else if (rst_write_n && read_ack_seen && write_settled)
      write_flush <= 1'b0;
  end

  always_ff @(posedge clk_fe) begin
    if (!rst_write_n) begin
      write_zeroed <= 1'b0;
      write_settled <= 1'b0;
    end else begin
      write_settled <= write_zeroed;
      if (write_clear)
        write_zeroed <= 1'b1;
      else if (write_open)
        write_zeroed <= 1'b0;
    end
  end

  // The pointer has no reset of its own. It is cleared only by the flush,
  // while the read side is closed, so it never jumps under a reader.
  always_ff @(posedge clk_fe) begin
    if (write_clear)
      write_ptr <= '0;
    else if (write)
      write_ptr <= write_ptr + 7'd1;
  end

  // A word is shown to the read side one cycle after it is written, and only
  // while rst_fe_sync_n is still high then. That tells whether the edge that
  // took the word saw rst_fe_n low, so a word taken on the first edges of a
  // reset stays hidden until the flush clears it, and the burst it ends is
  // cut like any other.
  always_ff @(posedge clk_fe) begin
    if (write_clear)
      write_gray <= '0;
    else if (rst_fe_sync_n && !write_flush)
      write_gray <= to_gray(write_ptr);
  end

  // ready, with room for the word in the port register and one more
  logic [6:0] used;
  logic [7:0] claimed;

  assign used = write_ptr - from_gray(read_gray_seen);
  assign claimed = {1'b0, used} + 8'(in_valid & in_ready) + 8'(smp_ready);

  always_ff @(posedge clk_fe)
    smp_ready <= write_open_next & (claimed < 8'd64);

  // storage
  logic [WORD_W-1:0] word [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    logic              word_clk;
    logic [WORD_W-1:0] value;

    clock_gate u_cg (
      .clk         (clk_fe),
      .enable      (write && write_ptr[5:0] == 6'(k)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      value <= in_word;

    assign word[k] = value;
  end

  // clk_free side

  sync_2ff #(.WIDTH(2)) u_sync_write_handshake (
    .clk      (clk_free),
    .async_in ({write_flush, write_ack}),
    .sync_out ({write_flush_seen, write_ack_seen})
  );

  sync_2ff #(.WIDTH(7)) u_sync_write_gray (
    .clk      (clk_free),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  // read side open and flush
  logic       read_open;
  logic       read_zeroed;
  logic       read_settled;
  logic       read_clear;
  logic       fetch;
  logic [6:0] read_ptr;

  assign read_clear = !read_zeroed & (read_flush | write_flush_seen) & (write_flush_seen | write_ack_seen) & !read_open;
  assign fetch = read_open & (read_gray != write_gray_seen) & (!head_valid | take);

  always_ff @(posedge clk_free) begin
    read_open <= rst_dsp_n & !read_flush & !read_ack & !write_flush_seen & !write_ack_seen;
    read_ack <= write_flush_seen & read_settled;
  end

  // A clk_dsp reset keeps clk_fe closed until the loop-state clear is over.
  always_ff @(posedge clk_free) begin
    if (!rst_dsp_n)
      read_flush <= 1'b1;
    else if (write_ack_seen && read_settled && ls_clear_done)
      read_flush <= 1'b0;
  end

  always_ff @(posedge clk_free) begin
    if (!rst_dsp_n) begin
      read_zeroed <= 1'b0;
      read_settled <= 1'b0;
    end else begin
      read_settled <= read_zeroed;
      if (read_clear)
        read_zeroed <= 1'b1;
      else if (read_open)
        read_zeroed <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (read_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_ptr <= read_ptr + 7'd1;
      read_gray <= to_gray(read_ptr + 7'd1);
    end
  end

  // read select
  logic [WORD_W-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int k = 0; k < DEPTH; k++)
      read_word = read_word | (word[k] & {WORD_W{read_ptr[5:0] == 6'(k)}});
  end

  // head register
  logic              head_clk;
  logic [WORD_W-1:0] head_word;
  logic              head_valid_next;
  logic              cut_next;

  clock_gate u_cg_head (
    .clk         (clk_free),
    .enable      (fetch),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head_word <= read_word;

  assign head_valid_next = rst_dsp_n & !read_clear & (fetch | (head_valid & !take));
  assign cut_next = rst_dsp_n & (read_clear | (cut & !cut_taken));

  always_ff @(posedge clk_free) begin
    head_valid <= head_valid_next;
    cut <= cut_next;
    fifo_offer <= head_valid_next | cut_next;
  end

  assign head_data = head_word[31:0];
  assign head_tag = head_word[32 +: TAG_W];
  assign head_last = head_word[WORD_W-1];

endmodule
