// Acquisition and tracking. Every FFT pass is taken as it streams by: an
// acquisition pass feeds the energy search, a tracking pass the phase fit,
// loop filter and training-word sync. A found stream first gets a timing
// pass, a phase pass and then check passes until sync, as the word's acq
// field says. When a pass ends its stream's loop-state word is written back
// and FRONT is told, and a tracking pass also hands CHEST its decision. The
// unit owns the loop-state memory.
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

  logic             bin_acquire;
  logic             bin_track;

  logic [TAG_W-1:0] pass_tag;
  logic [63:0]      pass_state;
  settings_t        pass_settings;
  logic [1:0]       pass_trial;
  logic             pass_acquire;
  logic             pass_track;

  logic             computing;
  logic             write_req;
  logic             found_flag;
  logic             clamp_flag;
  logic             computing_next;
  logic             write_req_next;
  logic             go_valid_next;
  logic             write_start;

  logic             acquire_done;
  logic             acquire_found;
  logic [4:0]       acquire_offset;
  logic [63:0]      found_state;
  logic             leak;

  logic             phase_done;
  logic [15:0]      phase;
  logic [10:0]      slope;
  logic             bit_negative;
  logic [12:0]      mean_slope;
  logic             incoherent;
  logic             scattered;
  logic             side_step;
  logic             side_late;

  logic             loop_done;
  logic [63:0]      loop_state;
  logic             loop_emit;
  logic [2:0]       loop_symbol;
  logic             loop_clamp;
  logic             loop_lost;

  logic             port_active_next;
  logic [63:0]      port_read_data;
  logic [63:0]      write_data;
  logic             write_done;
  logic             wb_pulse;
  logic             found_pulse;
  logic             limit_pulse;
  logic             ready_q;

  assign bin_acquire = bin_info.ls[LS_MODE_HI:LS_MODE_LO] == MODE_ACQUIRE;
  assign bin_track = bin_info.ls[LS_MODE_HI:LS_MODE_LO] == MODE_TRACK;

  // pass context, held until the next pass
  always_ff @(posedge clk_gated) begin
    if (bin_valid && bin_first) begin
      pass_tag <= bin_info.tag;
      pass_state <= bin_info.ls;
      pass_settings <= bin_info.settings;
      pass_trial <= bin_trial;
      pass_acquire <= bin_acquire;
      pass_track <= bin_track;
    end
  end

  track_acquire u_acquire (
    .clk       (clk_gated),
    .rst_dsp_n (rst_dsp_n),
    .enable    (bin_acquire),
    .tracking  (bin_track),
    .bin_valid (bin_valid),
    .bin_first (bin_first),
    .bin_last  (bin_last),
    .bin_index (bin_index),
    .bin_data  (bin_data),
    .trial     (pass_trial),
    .threshold (pass_settings.acq_thresh),
    .done      (acquire_done),
    .found     (acquire_found),
    .offset    (acquire_offset),
    .leak      (leak)
  );

  track_phase u_phase (
    .clk          (clk_gated),
    .rst_dsp_n    (rst_dsp_n),
    .enable       (bin_track),
    .bin_valid    (bin_valid),
    .bin_last     (bin_last),
    .bin_index    (bin_index),
    .bin_data     (bin_data),
    .done         (phase_done),
    .phase        (phase),
    .slope        (slope),
    .bit_negative (bit_negative),
    .mean_slope   (mean_slope),
    .incoherent   (incoherent),
    .scattered    (scattered),
    .side_step    (side_step),
    .side_late    (side_late)
  );

  track_loop u_loop (
    .clk          (clk_gated),
    .rst_dsp_n    (rst_dsp_n),
    .start        (phase_done),
    .state        (pass_state),
    .kp           (pass_settings.kp),
    .ki           (pass_settings.ki),
    .kt           (pass_settings.kt),
    .phase        (phase),
    .slope        (slope),
    .bit_negative (bit_negative),
    .mean_slope   (mean_slope),
    .incoherent   (incoherent),
    .scattered    (scattered),
    .side_step    (side_step),
    .side_late    (side_late),
    .leak         (leak),
    .done         (loop_done),
    .next_state   (loop_state),
    .emit         (loop_emit),
    .symbol       (loop_symbol),
    .clamp        (loop_clamp),
    .lost         (loop_lost)
  );

  // A pass of a stream that is neither acquiring nor tracking is returned
  // unchanged, so that FRONT still frees the stream.
  assign write_start = loop_done || (acquire_done && pass_trial == 2'd3)
                    || (bin_valid && bin_last && !bin_acquire && !bin_track);

  always_comb begin
    computing_next = computing;
    if (bin_valid && bin_first)
      computing_next = 1'b1;
    if (write_start || acquire_done)
      computing_next = 1'b0;
    write_req_next = (write_req && !write_done) || write_start;
    go_valid_next = (go_valid && !go_ready) || loop_done;
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      computing <= 1'b0;
      write_req <= 1'b0;
      go_valid <= 1'b0;
      wb_pulse <= 1'b0;
      found_pulse <= 1'b0;
      limit_pulse <= 1'b0;
      ready_q <= 1'b0;
      busy <= 1'b0;
    end else begin
      computing <= computing_next;
      write_req <= write_req_next;
      go_valid <= go_valid_next;
      wb_pulse <= write_done;
      found_pulse <= write_done && found_flag;
      limit_pulse <= write_done && clamp_flag;
      ready_q <= !(computing_next || write_req_next || go_valid_next);
      busy <= port_active_next || computing_next || write_req_next || go_valid_next;
    end
  end

  // An acquiring word with tlim set is a stream left without timing, and it
  // is not found again until the host has moved its bursts and cleared it.
  always_ff @(posedge clk_gated) begin
    if (write_start) begin
      found_flag <= pass_acquire && acquire_done && acquire_found && !pass_state[LS_TLIM];
      clamp_flag <= loop_done && (loop_clamp || loop_lost);
    end
  end

  // decision to CHEST
  always_ff @(posedge clk_gated) begin
    if (loop_done) begin
      go_emit <= loop_emit;
      go_cnt <= loop_symbol;
    end
  end

  assign go_est_valid = pass_state[LS_EST_VALID];
  assign go_var_valid = pass_state[LS_VAR_VALID];
  assign go_tag = pass_tag;
  assign go_est_shift = pass_settings.est_shift;
  assign go_var_shift = pass_settings.var_shift;

  // word written back
  assign found_state = {MODE_TRACK, 15'd0, ACQ_TIMING, 13'd0, {5{acquire_offset[4]}}, acquire_offset, 6'd0, 16'd0};

  always_comb begin
    if (pass_track)
      write_data = loop_state;
    else if (found_flag)
      write_data = found_state;
    else
      write_data = pass_state;
  end

  track_ls_arbiter u_port (
    .clk         (clk_gated),
    .open        (open),
    .rst_dsp_n   (rst_dsp_n),
    .active_next (port_active_next),
    .clear_done  (ls_clear_done),
    .front_req   (ls_rd_req),
    .front_tag   (ls_rd_tag),
    .front_ack   (ls_rd_ack),
    .ring_req    (ring_ls_req),
    .ring_write  (ring_ls_write),
    .ring_tag    (ring_ls_tag),
    .ring_wdata  (ring_ls_wdata),
    .ring_ack    (ring_ls_ack),
    .read_data   (port_read_data),
    .track_req   (write_req),
    .track_tag   (pass_tag),
    .track_wdata (write_data),
    .track_done  (write_done)
  );

  assign ls_rd_data = port_read_data;
  assign ring_ls_rdata = port_read_data;

  // Pulses and readies seen by other regions are qualified by open, so a
  // stopped gate never stretches or offers them.
  assign wb_valid = wb_pulse && open;
  assign wb_tag = pass_tag;
  assign found = found_pulse && open;
  assign timing_limit = limit_pulse && open;
  assign pass_ready = ready_q && open;

endmodule
