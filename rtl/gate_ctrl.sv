// Register file, loop-state access engine and regional clock enables, on the
// free-running clk_dsp. Ring accesses arrive through the crossing one at a
// time and are done in a cycle, except an LS_CMD write, which claims the
// stream from FRONT, runs the access in TRACK and releases the stream before
// it is answered. Settings and counters sit behind local clock gates opened
// by their write or increment, so only the engine, the handshake and the
// five enable flops run free.
module gate_ctrl
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             rst_dsp_n,
  input  logic             test_enable,

  // ring crossing
  input  logic             cross_req,
  input  logic             cross_write,
  input  logic [11:0]      cross_addr,
  input  logic [31:0]      cross_wdata,
  output logic             cross_ack,
  output logic [31:0]      cross_rdata,
  input  logic             ring_clear_req,
  input  logic             ring_clear_ack,
  output logic             dsp_clear_req,
  output logic             dsp_clear_ack,

  // settings
  output logic             run,
  output settings_t        settings,

  // regions, FRONT FFT TRACK CHEST DEMAP from bit 0
  input  logic [4:0]       demand,
  output logic [4:0]       open,

  // loop-state access
  output logic             ring_claim_req,
  output logic [TAG_W-1:0] ring_claim_tag,
  input  logic             ring_claim_grant,
  output logic             ring_claim_release,
  output logic             ring_ls_req,
  output logic             ring_ls_write,
  output logic [TAG_W-1:0] ring_ls_tag,
  output logic [63:0]      ring_ls_wdata,
  input  logic             ring_ls_ack,
  input  logic [63:0]      ring_ls_rdata,

  // status and counter events
  input  logic             ls_clear_done,
  input  logic             burst_accepted,
  input  logic             burst_dropped,
  input  logic             symbol_sent,
  input  logic             found,
  input  logic             timing_limit
);

  typedef enum logic [2:0] {
    ENG_IDLE,
    ENG_EXEC,
    ENG_CLAIM,
    ENG_ACCESS,
    ENG_RELEASE
  } engine_state_t;

  // crossing
  logic        access_start;
  logic        access_done;
  logic [31:0] access_rdata;

  ring_dsp_port u_ring_port (
    .clk             (clk),
    .rst_n           (rst_dsp_n),
    .test_enable     (test_enable),
    .cross_req       (cross_req),
    .ring_clear_req  (ring_clear_req),
    .ring_clear_ack  (ring_clear_ack),
    .cross_ack       (cross_ack),
    .cross_rdata     (cross_rdata),
    .dsp_clear_req   (dsp_clear_req),
    .dsp_clear_ack   (dsp_clear_ack),
    .access_start    (access_start),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // access engine
  engine_state_t state;
  logic          exec_write;
  logic          ls_command;
  logic          ls_read_done;

  assign exec_write = state == ENG_EXEC && cross_write;
  assign ls_command = exec_write && cross_addr == REG_LS_CMD;
  assign access_done = (state == ENG_EXEC && !ls_command) || state == ENG_RELEASE;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      state <= ENG_IDLE;
      ring_claim_req <= 1'b0;
      ring_ls_req <= 1'b0;
      ring_claim_release <= 1'b0;
    end else begin
      ring_claim_release <= 1'b0;
      case (state)
        ENG_IDLE: begin
          if (access_start)
            state <= ENG_EXEC;
        end
        ENG_EXEC: begin
          if (ls_command) begin
            ring_claim_req <= 1'b1;
            state <= ENG_CLAIM;
          end else begin
            state <= ENG_IDLE;
          end
        end
        ENG_CLAIM: begin
          if (ring_claim_grant) begin
            ring_claim_req <= 1'b0;
            ring_ls_req <= 1'b1;
            state <= ENG_ACCESS;
          end
        end
        ENG_ACCESS: begin
          if (ring_ls_ack) begin
            ring_ls_req <= 1'b0;
            ring_claim_release <= 1'b1;
            state <= ENG_RELEASE;
          end
        end
        default: begin
          state <= ENG_IDLE;
        end
      endcase
    end
  end

  // settings
  logic [11:0] loop_gain;
  logic [7:0]  smooth;
  logic [19:0] acq_thresh;
  logic [5:0]  gate_cfg;
  logic [7:0]  ls_cmd;
  logic [31:0] ls_data_lo;
  logic [31:0] ls_data_hi;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      run <= 1'b1;
    else if (exec_write && cross_addr == REG_CTRL)
      run <= cross_wdata[0];
  end

  gate_ctrl_reg #(
    .WIDTH       (12),
    .RESET_VALUE ({KT_RESET, KI_RESET, KP_RESET})
  ) u_loop_gain (
    .clk         (clk),
    .rst_n       (rst_dsp_n),
    .test_enable (test_enable),
    .load        (exec_write && cross_addr == REG_LOOP_GAIN),
    .d           (cross_wdata[11:0]),
    .q           (loop_gain)
  );

  gate_ctrl_reg #(
    .WIDTH       (8),
    .RESET_VALUE ({VAR_SHIFT_RESET, EST_SHIFT_RESET})
  ) u_smooth (
    .clk         (clk),
    .rst_n       (rst_dsp_n),
    .test_enable (test_enable),
    .load        (exec_write && cross_addr == REG_SMOOTH),
    .d           (cross_wdata[7:0]),
    .q           (smooth)
  );

  gate_ctrl_reg #(
    .WIDTH       (20),
    .RESET_VALUE (ACQ_THRESH_RESET)
  ) u_acq_thresh (
    .clk         (clk),
    .rst_n       (rst_dsp_n),
    .test_enable (test_enable),
    .load        (exec_write && cross_addr == REG_ACQ_THRESH),
    .d           (cross_wdata[19:0]),
    .q           (acq_thresh)
  );

  // automatic gating on, nothing forced
  gate_ctrl_reg #(
    .WIDTH       (6),
    .RESET_VALUE (6'b10_0000)
  ) u_gate_cfg (
    .clk         (clk),
    .rst_n       (rst_dsp_n),
    .test_enable (test_enable),
    .load        (exec_write && cross_addr == REG_GATE_CFG),
    .d           ({cross_wdata[8], cross_wdata[4:0]}),
    .q           (gate_cfg)
  );

  gate_ctrl_reg #(
    .WIDTH       (8)
  ) u_ls_cmd (
    .clk         (clk),
    .rst_n       (rst_dsp_n),
    .test_enable (test_enable),
    .load        (ls_command),
    .d           ({cross_wdata[8], cross_wdata[6:0]}),
    .q           (ls_cmd)
  );

  assign ls_read_done = state == ENG_ACCESS && ring_ls_ack && !ls_cmd[7];

  gate_ctrl_reg #(
    .WIDTH       (32)
  ) u_ls_data_lo (
    .clk         (clk),
    .rst_n       (rst_dsp_n),
    .test_enable (test_enable),
    .load        (ls_read_done || (exec_write && cross_addr == REG_LS_DATA_LO)),
    .d           (state == ENG_ACCESS ? ring_ls_rdata[31:0] : cross_wdata),
    .q           (ls_data_lo)
  );

  gate_ctrl_reg #(
    .WIDTH       (32)
  ) u_ls_data_hi (
    .clk         (clk),
    .rst_n       (rst_dsp_n),
    .test_enable (test_enable),
    .load        (ls_read_done || (exec_write && cross_addr == REG_LS_DATA_HI)),
    .d           (state == ENG_ACCESS ? ring_ls_rdata[63:32] : cross_wdata),
    .q           (ls_data_hi)
  );

  assign settings.kp = loop_gain[3:0];
  assign settings.ki = loop_gain[7:4];
  assign settings.kt = loop_gain[11:8];
  assign settings.est_shift = smooth[3:0];
  assign settings.var_shift = smooth[7:4];
  assign settings.acq_thresh = acq_thresh;

  assign ring_claim_tag = ls_cmd[6:0];
  assign ring_ls_tag = ls_cmd[6:0];
  assign ring_ls_write = ls_cmd[7];
  assign ring_ls_wdata = {ls_data_hi, ls_data_lo};

  // event counters
  logic [4:0]       events;
  logic [4:0][31:0] counts;

  assign events = {timing_limit, found, symbol_sent, burst_dropped, burst_accepted};

  for (genvar i = 0; i < 5; i++) begin : g_count
    gate_ctrl_reg #(
      .WIDTH       (32)
    ) u_count (
      .clk         (clk),
      .rst_n       (rst_dsp_n),
      .test_enable (test_enable),
      .load        (events[i]),
      .d           (counts[i] + 32'd1),
      .q           (counts[i])
    );
  end

  // register read
  always_comb begin
    access_rdata = '0;
    if (!cross_write) begin
      case (cross_addr)
        REG_ID:           access_rdata = ID_VALUE;
        REG_CTRL:         access_rdata = {31'd0, run};
        REG_LOOP_GAIN:    access_rdata = {20'd0, loop_gain};
        REG_SMOOTH:       access_rdata = {24'd0, smooth};
        REG_ACQ_THRESH:   access_rdata = {12'd0, acq_thresh};
        REG_GATE_CFG:     access_rdata = {23'd0, gate_cfg[5], 3'd0, gate_cfg[4:0]};
        REG_LS_CMD:       access_rdata = {23'd0, ls_cmd[7], 1'b0, ls_cmd[6:0]};
        REG_LS_DATA_LO:   access_rdata = ls_data_lo;
        REG_LS_DATA_HI:   access_rdata = ls_data_hi;
        REG_CNT_ACCEPTED: access_rdata = counts[0];
        REG_CNT_DROPPED:  access_rdata = counts[1];
        REG_CNT_SYMBOLS:  access_rdata = counts[2];
        REG_CNT_FOUND:    access_rdata = counts[3];
        REG_CNT_TLIM:     access_rdata = counts[4];
        REG_STATUS:       access_rdata = {26'd0, open, ls_clear_done};
        default:          access_rdata = '0;
      endcase
    end
  end

  // Every region stays open through reset and for two cycles after it, so
  // that each region is clocked while its synchronous reset is applied. The
  // units' reset copies in the top switch on the same edge as ours, so the
  // hold needs no extra cycle for them.
  logic [1:0] reset_hold_count;
  logic       reset_hold;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      reset_hold_count <= 2'b00;
    else
      reset_hold_count <= {reset_hold_count[0], 1'b1};
  end

  assign reset_hold = !reset_hold_count[1];

  // One flop a region, placed beside its gate. The gate captures the enable
  // early in the cycle, so it is computed a cycle ahead from the demand.
  for (genvar i = 0; i < 5; i++) begin : g_enable
    always_ff @(posedge clk) begin
      if (!rst_dsp_n)
        open[i] <= 1'b1;
      else
        open[i] <= gate_cfg[i] || !gate_cfg[5] || reset_hold || demand[i];
    end
  end

endmodule
