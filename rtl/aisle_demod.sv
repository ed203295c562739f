// Aisle-DEMOD top: reset synchronizers, regional clock gates and the units.
module aisle_demod
  import demod_pkg::*;
#(
  parameter int FFT_BUTTERFLIES = 2
) (
  input  logic             clk_dsp,
  input  logic             clk_fe,
  input  logic             clk_ring,
  input  logic             rst_dsp_n,
  input  logic             rst_fe_n,
  input  logic             rst_ring_n,

  // sample input
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [31:0]      smp_data,
  input  logic [TAG_W-1:0] smp_tag,
  input  logic             smp_last,

  // soft-bit output
  output logic             sb_valid,
  input  logic             sb_ready,
  output logic [127:0]     sb_data,
  output logic [TAG_W-1:0] sb_tag,
  output logic             sb_last,

  // register ring
  input  logic             ring_in_valid,
  input  logic [31:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [31:0]      ring_out_data,

  // test
  input  logic             scan_en,
  input  logic             test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]      scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset synchronizers
  logic rst_dsp_sync_n;
  logic rst_fe_sync_n;
  logic rst_ring_sync_n;

  reset_sync u_rst_dsp (
    .clk         (clk_dsp),
    .rst_async_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (rst_dsp_sync_n)
  );

  // Each unit gets its own flop copy of the clk_dsp reset, so that its reset
  // net stays local instead of one tree spanning the die. All units leave
  // reset in the same cycle, one cycle after the synchronizer, and gate_ctrl
  // times its reset hold from its own copy. Only sb_valid takes the
  // synchronizer's output, so the soft-bit port closes a cycle before the
  // packer behind it resets.
  logic rst_front_n;
  logic rst_fft_n;
  logic rst_track_n;
  logic rst_chest_n;
  logic rst_demap_n;
  logic rst_packer_n;
  logic rst_gate_n;

  reset_stage u_rst_front (
    .clk         (clk_dsp),
    .rst_sync_n  (rst_dsp_sync_n),
    .rst_async_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (rst_front_n)
  );

  reset_stage u_rst_fft (
    .clk         (clk_dsp),
    .rst_sync_n  (rst_dsp_sync_n),
    .rst_async_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (rst_fft_n)
  );

  reset_stage u_rst_track (
    .clk         (clk_dsp),
    .rst_sync_n  (rst_dsp_sync_n),
    .rst_async_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (rst_track_n)
  );

  reset_stage u_rst_chest (
    .clk         (clk_dsp),
    .rst_sync_n  (rst_dsp_sync_n),
    .rst_async_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (rst_chest_n)
  );

  reset_stage u_rst_demap (
    .clk         (clk_dsp),
    .rst_sync_n  (rst_dsp_sync_n),
    .rst_async_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (rst_demap_n)
  );

  reset_stage u_rst_packer (
    .clk         (clk_dsp),
    .rst_sync_n  (rst_dsp_sync_n),
    .rst_async_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (rst_packer_n)
  );

  reset_stage u_rst_gate (
    .clk         (clk_dsp),
    .rst_sync_n  (rst_dsp_sync_n),
    .rst_async_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (rst_gate_n)
  );

  reset_sync u_rst_fe (
    .clk         (clk_fe),
    .rst_async_n (rst_fe_n),
    .test_mode   (test_mode),
    .rst_n       (rst_fe_sync_n)
  );

  reset_sync u_rst_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_n       (rst_ring_sync_n)
  );

  // regional clock gates
  logic [4:0] open;
  logic       clk_front;
  logic       clk_fft;
  logic       clk_track;
  logic       clk_chest;
  logic       clk_demap;

  clock_gate u_cg_front (
    .clk         (clk_dsp),
    .enable      (open[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_front)
  );

  clock_gate u_cg_fft (
    .clk         (clk_dsp),
    .enable      (open[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_fft)
  );

  clock_gate u_cg_track (
    .clk         (clk_dsp),
    .enable      (open[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_track)
  );

  clock_gate u_cg_chest (
    .clk         (clk_dsp),
    .enable      (open[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_chest)
  );

  clock_gate u_cg_demap (
    .clk         (clk_dsp),
    .enable      (open[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_demap)
  );

  // settings and status
  logic      run;
  settings_t settings;
  logic      ls_clear_done;

  // unit busy flags
  logic busy_front;
  logic busy_fft;
  logic busy_track;
  logic busy_chest;
  logic busy_demap;

  // loop-state read, FRONT to TRACK
  logic             ls_rd_req;
  logic [TAG_W-1:0] ls_rd_tag;
  logic             ls_rd_ack;
  logic [63:0]      ls_rd_data;

  // ring access to loop state
  logic             ring_claim_req;
  logic [TAG_W-1:0] ring_claim_tag;
  logic             ring_claim_grant;
  logic             ring_claim_release;
  logic             ring_ls_req;
  logic             ring_ls_write;
  logic [TAG_W-1:0] ring_ls_tag;
  logic [63:0]      ring_ls_wdata;
  logic             ring_ls_ack;
  logic [63:0]      ring_ls_rdata;

  // write-back notice
  logic             wb_valid;
  logic [TAG_W-1:0] wb_tag;

  // symbol slot
  logic        fifo_offer;
  logic        slot_valid;
  logic        slot_index;
  sym_info_t   slot_info;
  logic        slot_release;
  logic        symbuf_rd_en;
  logic [7:0]  symbuf_rd_addr;
  logic [31:0] symbuf_rd_data0;
  logic [31:0] symbuf_rd_data1;

  // FFT output bins
  logic             out_request;
  logic             out_tracking;
  logic             down_ready;
  logic             track_pass_ready;
  logic             chest_pass_ready;
  logic             bin_valid;
  logic [3:0][7:0]  bin_index;
  logic [3:0][31:0] bin_data;
  logic             bin_first;
  logic             bin_last;
  logic [1:0]       bin_trial;
  sym_info_t        bin_info;

  // symbol decision
  logic             go_valid;
  logic             go_ready;
  logic             go_emit;
  logic [2:0]       go_cnt;
  logic             go_est_valid;
  logic             go_var_valid;
  logic [TAG_W-1:0] go_tag;
  logic [3:0]       go_est_shift;
  logic [3:0]       go_var_shift;

  // estimate words
  logic             cw_valid;
  logic             cw_ready;
  logic [255:0]     cw_y;
  logic [255:0]     cw_g;
  logic [2:0]       cw_word;
  logic [2:0]       cw_cnt;
  logic             cw_var_valid;
  logic [TAG_W-1:0] cw_tag;
  logic [3:0]       cw_var_shift;
  logic             cw_last;

  // LLRs
  logic             llr_valid;
  logic             llr_ready;
  logic [47:0]      llr_data;
  logic [TAG_W-1:0] llr_tag;
  logic             llr_last;

  // counter events
  logic burst_accepted;
  logic burst_dropped;
  logic symbol_sent;
  logic found;
  logic timing_limit;

  // ring crossing
  logic        cross_req;
  logic        cross_write;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        ring_clear_req;
  logic        ring_clear_ack;
  logic        dsp_clear_req;
  logic        dsp_clear_ack;

  // region demand
  logic [4:0] demand;

  assign demand[0] = busy_front || fifo_offer || slot_valid || ring_claim_req;
  assign demand[1] = busy_fft || slot_valid;
  assign demand[2] = busy_track || out_request || ls_rd_req || ring_ls_req || !ls_clear_done;
  assign demand[3] = busy_chest || (out_request && out_tracking);
  assign demand[4] = busy_demap || cw_valid;

  assign down_ready = track_pass_ready && (chest_pass_ready || !out_tracking);

  // units
  front_end u_front (
    .clk_fe             (clk_fe),
    .rst_fe_sync_n      (rst_fe_sync_n),
    .test_enable        (scan_en),
    .smp_valid          (smp_valid),
    .smp_ready          (smp_ready),
    .smp_data           (smp_data),
    .smp_tag            (smp_tag),
    .smp_last           (smp_last),
    .clk_free           (clk_dsp),
    .clk_gated          (clk_front),
    .open               (open[0]),
    .rst_dsp_n          (rst_front_n),
    .ls_clear_done      (ls_clear_done),
    .run                (run),
    .settings           (settings),
    .fifo_offer         (fifo_offer),
    .busy               (busy_front),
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
    .symbuf_rd_en       (symbuf_rd_en),
    .symbuf_rd_addr     (symbuf_rd_addr),
    .symbuf_rd_data0    (symbuf_rd_data0),
    .symbuf_rd_data1    (symbuf_rd_data1),
    .burst_accepted     (burst_accepted),
    .burst_dropped      (burst_dropped)
  );

  fft256 #(
    .BUTTERFLIES (FFT_BUTTERFLIES)
  ) u_fft (
    .clk_gated       (clk_fft),
    .open            (open[1]),
    .rst_dsp_n       (rst_fft_n),
    .busy            (busy_fft),
    .slot_valid      (slot_valid),
    .slot_index      (slot_index),
    .slot_info       (slot_info),
    .slot_release    (slot_release),
    .symbuf_rd_en    (symbuf_rd_en),
    .symbuf_rd_addr  (symbuf_rd_addr),
    .symbuf_rd_data0 (symbuf_rd_data0),
    .symbuf_rd_data1 (symbuf_rd_data1),
    .out_request     (out_request),
    .out_tracking    (out_tracking),
    .down_ready      (down_ready),
    .bin_valid       (bin_valid),
    .bin_index       (bin_index),
    .bin_data        (bin_data),
    .bin_first       (bin_first),
    .bin_last        (bin_last),
    .bin_trial       (bin_trial),
    .bin_info        (bin_info)
  );

  acq_track u_track (
    .clk_gated     (clk_track),
    .open          (open[2]),
    .rst_dsp_n     (rst_track_n),
    .busy          (busy_track),
    .ls_clear_done (ls_clear_done),
    .ls_rd_req     (ls_rd_req),
    .ls_rd_tag     (ls_rd_tag),
    .ls_rd_ack     (ls_rd_ack),
    .ls_rd_data    (ls_rd_data),
    .ring_ls_req   (ring_ls_req),
    .ring_ls_write (ring_ls_write),
    .ring_ls_tag   (ring_ls_tag),
    .ring_ls_wdata (ring_ls_wdata),
    .ring_ls_ack   (ring_ls_ack),
    .ring_ls_rdata (ring_ls_rdata),
    .pass_ready    (track_pass_ready),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_data      (bin_data),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .bin_trial     (bin_trial),
    .bin_info      (bin_info),
    .go_valid      (go_valid),
    .go_ready      (go_ready),
    .go_emit       (go_emit),
    .go_cnt        (go_cnt),
    .go_est_valid  (go_est_valid),
    .go_var_valid  (go_var_valid),
    .go_tag        (go_tag),
    .go_est_shift  (go_est_shift),
    .go_var_shift  (go_var_shift),
    .wb_valid      (wb_valid),
    .wb_tag        (wb_tag),
    .found         (found),
    .timing_limit  (timing_limit)
  );

  chan_est u_chest (
    .clk_gated    (clk_chest),
    .test_enable  (scan_en),
    .open         (open[3]),
    .rst_dsp_n    (rst_chest_n),
    .busy         (busy_chest),
    .pass_ready   (chest_pass_ready),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_data     (bin_data),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .bin_info     (bin_info),
    .go_valid     (go_valid),
    .go_ready     (go_ready),
    .go_emit      (go_emit),
    .go_cnt       (go_cnt),
    .go_est_valid (go_est_valid),
    .go_var_valid (go_var_valid),
    .go_tag       (go_tag),
    .go_est_shift (go_est_shift),
    .go_var_shift (go_var_shift),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_y         (cw_y),
    .cw_g         (cw_g),
    .cw_word      (cw_word),
    .cw_cnt       (cw_cnt),
    .cw_var_valid (cw_var_valid),
    .cw_tag       (cw_tag),
    .cw_var_shift (cw_var_shift),
    .cw_last      (cw_last)
  );

  demapper u_demap (
    .clk_gated    (clk_demap),
    .open         (open[4]),
    .rst_dsp_n    (rst_demap_n),
    .test_enable  (scan_en),
    .busy         (busy_demap),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_y         (cw_y),
    .cw_g         (cw_g),
    .cw_word      (cw_word),
    .cw_cnt       (cw_cnt),
    .cw_var_valid (cw_var_valid),
    .cw_tag       (cw_tag),
    .cw_var_shift (cw_var_shift),
    .cw_last      (cw_last),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_tag      (llr_tag),
    .llr_last     (llr_last)
  );

  out_packer u_packer (
    .clk         (clk_dsp),
    .rst_dsp_n   (rst_packer_n),
    .rst_port_n  (rst_dsp_sync_n),
    .test_enable (scan_en),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_tag     (llr_tag),
    .llr_last    (llr_last),
    .sb_valid    (sb_valid),
    .sb_ready    (sb_ready),
    .sb_data     (sb_data),
    .sb_tag      (sb_tag),
    .sb_last     (sb_last),
    .symbol_sent (symbol_sent)
  );

  gate_ctrl u_gate_ctrl (
    .clk                (clk_dsp),
    .rst_dsp_n          (rst_gate_n),
    .test_enable        (scan_en),
    .cross_req          (cross_req),
    .cross_write        (cross_write),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_ack          (cross_ack),
    .cross_rdata        (cross_rdata),
    .ring_clear_req     (ring_clear_req),
    .ring_clear_ack     (ring_clear_ack),
    .dsp_clear_req      (dsp_clear_req),
    .dsp_clear_ack      (dsp_clear_ack),
    .run                (run),
    .settings           (settings),
    .demand             (demand),
    .open               (open),
    .ring_claim_req     (ring_claim_req),
    .ring_claim_tag     (ring_claim_tag),
    .ring_claim_grant   (ring_claim_grant),
    .ring_claim_release (ring_claim_release),
    .ring_ls_req        (ring_ls_req),
    .ring_ls_write      (ring_ls_write),
    .ring_ls_tag        (ring_ls_tag),
    .ring_ls_wdata      (ring_ls_wdata),
    .ring_ls_ack        (ring_ls_ack),
    .ring_ls_rdata      (ring_ls_rdata),
    .ls_clear_done      (ls_clear_done),
    .burst_accepted     (burst_accepted),
    .burst_dropped      (burst_dropped),
    .symbol_sent        (symbol_sent),
    .found              (found),
    .timing_limit       (timing_limit)
  );

  ring_node u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata),
    .ring_clear_req (ring_clear_req),
    .ring_clear_ack (ring_clear_ack),
    .dsp_clear_req  (dsp_clear_req),
    .dsp_clear_ack  (dsp_clear_ack)
  );

endmodule
