module chan_est
  import demod_pkg::*;
(
  input  logic             clk_gated,
  input  logic             open,
  input  logic             rst_dsp_n,
  output logic             busy,

  // FFT output bins
  output logic             pass_ready,
  input  logic             bin_valid,
  input  logic [3:0][7:0]  bin_index,
  input  logic [3:0][31:0] bin_data,
  input  logic             bin_first,
  input  logic             bin_last,
  input  sym_info_t        bin_info,

  // symbol decision from TRACK
  input  logic             go_valid,
  output logic             go_ready,
  input  logic             go_emit,
  input  logic [2:0]       go_cnt,
  input  logic             go_est_valid,
  input  logic             go_var_valid,
  input  logic [TAG_W-1:0] go_tag,
  input  logic [3:0]       go_est_shift,
  input  logic [3:0]       go_var_shift,

  // words of eight subcarriers to DEMAP
  output logic             cw_valid,
  input  logic             cw_ready,
  output logic [255:0]     cw_y,
  output logic [255:0]     cw_g,
  output logic [2:0]       cw_word,
  output logic [2:0]       cw_cnt,
  output logic             cw_var_valid,
  output logic [TAG_W-1:0] cw_tag,
  output logic [3:0]       cw_var_shift,
  output logic             cw_last
);

endmodule
