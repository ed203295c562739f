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

endmodule
