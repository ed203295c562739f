module fft256
  import demod_pkg::*;
#(
  parameter int BUTTERFLIES = 2
) (
  input  logic             clk_gated,
  input  logic             open,
  input  logic             rst_dsp_n,
  output logic             busy,

  // symbol slot
  input  logic             slot_valid,
  input  logic             slot_index,
  input  sym_info_t        slot_info,
  output logic             slot_release,
  output logic             symbuf_rd_en,
  output logic [7:0]       symbuf_rd_addr,
  input  logic [31:0]      symbuf_rd_data0,
  input  logic [31:0]      symbuf_rd_data1,

  // output bins, four a cycle during the last stage
  output logic             out_request,
  output logic             out_tracking,
  input  logic             down_ready,
  output logic             bin_valid,
  output logic [3:0][7:0]  bin_index,
  output logic [3:0][31:0] bin_data,
  output logic             bin_first,
  output logic             bin_last,
  output logic [1:0]       bin_trial,
  output sym_info_t        bin_info
);

endmodule
