// FRONT: sample FIFO, burst framing, NCO rotator and Farrow interpolator. Words
// cross from clk_fe in the FIFO, and each burst of a stream in acquire or track
// mode is rotated and interpolated into a free symbol slot of u_sym_buf0/1. The
// rotator, interpolator and slot write share a local gate that stops them while
// an FFT read holds the symbol buffers against a pending write.
module front_end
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

  // clk_dsp side
  input  logic             clk_free,
  input  logic             clk_gated,
  input  logic             open,
  input  logic             rst_dsp_n,
  input  logic             ls_clear_done,
  input  logic             run,
  input  settings_t        settings,
  output logic             fifo_offer,
  output logic             busy,

  // loop-state read
  output logic             ls_rd_req,
  output logic [TAG_W-1:0] ls_rd_tag,
  input  logic             ls_rd_ack,
  input  logic [63:0]      ls_rd_data,

  // stream ownership
  input  logic             wb_valid,
  input  logic [TAG_W-1:0] wb_tag,
  input  logic             ring_claim_req,
  input  logic [TAG_W-1:0] ring_claim_tag,
  output logic             ring_claim_grant,
  input  logic             ring_claim_release,

  // symbol slots
  output logic             slot_valid,
  output logic             slot_index,
  output sym_info_t        slot_info,
  input  logic             slot_release,
  input  logic             symbuf_rd_en,
  input  logic [7:0]       symbuf_rd_addr,
  output logic [31:0]      symbuf_rd_data0,
  output logic [31:0]      symbuf_rd_data1,

  // counter events
  output logic             burst_accepted,
  output logic             burst_dropped
);

  // sample FIFO
  logic             take;
  logic             head_valid;
  logic [31:0]      head_data;
  logic [TAG_W-1:0] head_tag;
  logic             head_last;
  logic             cut;
  logic             cut_taken;

  front_fifo u_fifo (
    .clk_fe        (clk_fe),
    .rst_fe_sync_n (rst_fe_sync_n),
    .test_enable   (test_enable),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_tag       (smp_tag),
    .smp_last      (smp_last),
    .clk_free      (clk_free),
    .rst_dsp_n     (rst_dsp_n),
    .ls_clear_done (ls_clear_done),
    .take          (take),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_tag      (head_tag),
    .head_last     (head_last),
    .cut           (cut),
    .cut_taken     (cut_taken),
    .fifo_offer    (fifo_offer)
  );

  // burst control
  logic        half;
  logic        advance;
  logic        pipe_empty;
  logic        feed;
  logic        pop_produce;
  logic        start_stream;
  logic        flush;
  logic        fill_slot;
  logic [63:0] stream_ls;

  front_control u_control (
    .clk                (clk_gated),
    .open               (open),
    .rst_dsp_n          (rst_dsp_n),
    .run                (run),
    .settings           (settings),
    .test_enable        (test_enable),
    .busy               (busy),
    .head_valid         (head_valid),
    .head_tag           (head_tag),
    .head_last          (head_last),
    .cut                (cut),
    .take               (take),
    .cut_taken          (cut_taken),
    .ls_rd_req          (ls_rd_req),
    .ls_rd_tag          (ls_rd_tag),
    .ls_rd_ack          (ls_rd_ack),
    .ls_rd_data         (ls_rd_data),
    .wb_valid           (wb_valid),
    .wb_tag             (wb_tag),
    .ring_claim_req     (ring_claim_req),
    .ring_claim_tag     (ring_claim_tag),
    .ring_claim_grant   (ring_claim_grant),
    .ring_claim_release (ring_claim_release),
    .slot_valid         (slot_valid),
    .slot_index         (slot_index),
    .slot_info          (slot_info),
    .slot_release       (slot_release),
    .half               (half),
    .advance            (advance),
    .pipe_empty         (pipe_empty),
    .feed               (feed),
    .pop_produce        (pop_produce),
    .start_stream       (start_stream),
    .flush              (flush),
    .fill_slot          (fill_slot),
    .stream_ls          (stream_ls),
    .burst_accepted     (burst_accepted),
    .burst_dropped      (burst_dropped)
  );

  // datapath clock, held while an FFT read blocks the pending write
  logic write_valid;
  logic pipe_enable;
  logic pipe_clk;

  assign advance = !(write_valid & symbuf_rd_en);
  assign pipe_enable = advance | flush | !rst_dsp_n;

  clock_gate u_cg_pipe (
    .clk         (clk_gated),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // rotator
  logic               rotated_valid;
  logic               rotated_comp;
  logic               rotated_produce;
  logic signed [15:0] rotated_value;
  logic               rotator_active;

  front_rotator u_rotator (
    .clk          (pipe_clk),
    .clk_gated    (clk_gated),
    .pipe_enable  (pipe_enable),
    .rst_dsp_n    (rst_dsp_n),
    .test_enable  (test_enable),
    .flush        (flush),
    .start_stream (start_stream),
    .theta        (stream_ls[LS_THETA_HI:LS_THETA_LO]),
    .frequency    (stream_ls[LS_F_HI:LS_F_LO]),
    .pop          (feed),
    .pop_produce  (pop_produce),
    .pop_data     (head_data),
    .half         (half),
    .active       (rotator_active),
    .out_valid    (rotated_valid),
    .out_comp     (rotated_comp),
    .out_produce  (rotated_produce),
    .out_value    (rotated_value)
  );

  // interpolator
  logic               sample_valid;
  logic               sample_comp;
  logic signed [15:0] sample_value;
  logic               interp_active;

  front_interp u_interp (
    .clk        (pipe_clk),
    .rst_dsp_n  (rst_dsp_n),
    .flush      (flush),
    .mu         (stream_ls[LS_T_LO+7:LS_T_LO]),
    .in_valid   (rotated_valid),
    .in_comp    (rotated_comp),
    .in_produce (rotated_produce),
    .in_value   (rotated_value),
    .active     (interp_active),
    .out_valid  (sample_valid),
    .out_comp   (sample_comp),
    .out_value  (sample_value)
  );

  // slot write, sample i at slot * 128 + i mod 128 of buffer i / 128
  logic [15:0] sample_i;
  logic [31:0] write_data;
  logic [7:0]  write_index;
  logic [7:0]  sample_count;

  always_ff @(posedge pipe_clk) begin
    if (!rst_dsp_n || flush)
      write_valid <= 1'b0;
    else
      write_valid <= sample_valid & sample_comp;
  end

  always_ff @(posedge pipe_clk) begin
    if (start_stream)
      sample_count <= '0;
    else if (sample_valid && sample_comp)
      sample_count <= sample_count + 8'd1;
    if (sample_valid && !sample_comp)
      sample_i <= sample_value;
    if (sample_valid && sample_comp) begin
      write_data <= {sample_i, sample_value};
      write_index <= sample_count;
    end
  end

  assign pipe_empty = !rotator_active & !interp_active & !write_valid;

  // symbol buffers, the FFT read first
  logic [7:0] buffer_addr;
  logic       write_low;
  logic       write_high;

  assign buffer_addr = symbuf_rd_en ? symbuf_rd_addr : {fill_slot, write_index[6:0]};
  assign write_low = write_valid & !symbuf_rd_en & !write_index[7];
  assign write_high = write_valid & !symbuf_rd_en & write_index[7];

  sram_256x32 u_sym_buf0 (
    .clk   (clk_gated),
    .ce    (symbuf_rd_en | write_low),
    .we    (write_low),
    .addr  (buffer_addr),
    .wdata (write_data),
    .rdata (symbuf_rd_data0)
  );

  sram_256x32 u_sym_buf1 (
    .clk   (clk_gated),
    .ce    (symbuf_rd_en | write_high),
    .we    (write_high),
    .addr  (buffer_addr),
    .wdata (write_data),
    .rdata (symbuf_rd_data1)
  );

endmodule
