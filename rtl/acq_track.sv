module acq_track
  import demod_pkg::*;
(
  input  logic             clk_gated,
  input  logic             open,
  input  logic             rst_dsp_n,
  output logic             busy,
  output logic             ls_clear_done,

  // loop-state memory, FRONT read port
  input  logic             ls_rd_req,
  input  logic [TAG_W-1:0] ls_rd_tag,
  output logic             ls_rd_ack,
  output logic [63:0]      ls_rd_data,

  // loop-state memory, ring access port
  input  logic             ring_ls_req,
  input  logic             ring_ls_write,
  input  logic [TAG_W-1:0] ring_ls_tag,
  input  logic [63:0]      ring_ls_wdata,
  output logic             ring_ls_ack,
  output logic [63:0]      ring_ls_rdata,

  // FFT output bins
  output logic             pass_ready,
  input  logic             bin_valid,
  input  logic [3:0][7:0]  bin_index,
  input  logic [3:0][31:0] bin_data,
  input  logic             bin_first,
  input  logic             bin_last,
  input  logic [1:0]       bin_trial,
  input  sym_info_t        bin_info,

  // symbol decision to CHEST
  output logic             go_valid,
  input  logic             go_ready,
  output logic             go_emit,
  output logic [2:0]       go_cnt,
  output logic             go_est_valid,
  output logic             go_var_valid,
  output logic [TAG_W-1:0] go_tag,
  output logic [3:0]       go_est_shift,
  output logic [3:0]       go_var_shift,

  // loop state written back
  output logic             wb_valid,
  output logic [TAG_W-1:0] wb_tag,

  // counter events
  output logic             found,
  output logic             timing_limit
);

endmodule
