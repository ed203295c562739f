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

endmodule
