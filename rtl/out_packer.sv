module out_packer
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_dsp_n,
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

endmodule
