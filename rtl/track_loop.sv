// Loop filter and training-word sync for one tracking pass. One shifter
// serves the three gains in turn (a by KP, a by KI, b by KT), so the new
// phase, frequency and timing follow on consecutive cycles, and the passes
// after an acquisition use the same steps with other values in the shifter
// (the timing pass moves t by the mean slope alone, 32 samples later on a
// late side step, and the phase pass takes the whole of a into theta). A
// side step, and before sync a high spread, counts only in a pass that leaks
// into the empty bins, because an echo inside the prefix turns the phases
// without leaking. A spread of a quarter turn in the timing pass finds no
// timing with or without leakage, and so does an early side step there or a
// second high pass before sync. Two side steps in a row in tracking drop
// sync and bring back a timing pass. The updated loop-state word is held in
// flops until the next pass.
module track_loop
  import demod_pkg::*;
(
  input  logic               clk,
  input  logic               rst_dsp_n,

  input  logic               start,
  input  logic [63:0]        state,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  input  logic [3:0]         kt,
  input  logic [15:0]        phase,
  input  logic signed [10:0] slope,
  input  logic               bit_negative,
  input  logic signed [12:0] mean_slope,
  input  logic               incoherent,
  input  logic               scattered,
  input  logic               side_step,
  input  logic               side_late,
  input  logic               leak,

  output logic               done,
  output logic [63:0]        next_state,
  output logic               emit,
  output logic [2:0]         symbol,
  output logic               clamp,
  output logic               lost
);

  localparam logic signed [16:0] T_MIN = -17'sd1536;
  localparam logic signed [16:0] T_MAX = 17'sd1535;

  function automatic logic [7:0] train_window(input int c);
    for (int j = 0; j < 8; j++)
      train_window[j] = TRAIN[(c - j + 8) % 8];
  endfunction

  logic               step_ki;
  logic               step_kt;
  logic               step_t;
  logic               timing_pass;
  logic               phase_pass;
  logic               checking;
  logic               hold_step;
  logic               timing_step;
  logic               counted_step;
  logic               counted_late;
  logic signed [15:0] shift_in;
  logic [3:0]         shift_amount;
  logic signed [15:0] shifted;

  logic [15:0]        theta;
  logic signed [15:0] frequency;
  logic signed [11:0] timing;
  logic [7:0]         history;
  logic [15:0]        theta_next;
  logic signed [15:0] frequency_next;
  logic signed [11:0] timing_next;
  logic               tlim_next;
  logic [7:0]         history_next;
  logic               sync_next;
  logic [2:0]         count_next;
  logic               est_valid_next;
  logic               var_valid_next;
  logic [1:0]         acq_next;
  logic               strike_next;

  logic signed [16:0] frequency_sum;
  logic signed [16:0] timing_sum;
  logic signed [16:0] slope_sum;
  logic [7:0]         history_new;
  logic               matched;
  logic [2:0]         matched_symbol;

  assign theta = state[LS_THETA_HI:LS_THETA_LO];
  assign frequency = state[LS_F_HI:LS_F_LO];
  assign timing = state[LS_T_HI:LS_T_LO];
  assign history = state[LS_HIST_HI:LS_HIST_LO];

  assign timing_pass = state[LS_ACQ_HI:LS_ACQ_LO] == ACQ_TIMING;
  assign phase_pass = state[LS_ACQ_HI:LS_ACQ_LO] == ACQ_PHASE;
  assign checking = state[LS_ACQ_LO];

  // A window 15 to 26 samples before the body leaks too little, but its
  // slope alone clamps earlier, which no right cut with an echo does, so a
  // late step there counts without leakage.
  assign slope_sum = 17'(timing) - 17'(mean_slope);
  assign counted_step = side_step && leak;
  assign counted_late = side_late && (leak || slope_sum < T_MIN);

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      step_ki <= 1'b0;
      step_kt <= 1'b0;
      step_t <= 1'b0;
      done <= 1'b0;
    end else begin
      step_ki <= start;
      step_kt <= step_ki;
      step_t <= step_kt;
      done <= step_t;
    end
  end

  // shared gain shifter
  assign shift_in = step_kt ? 16'(slope) : signed'(phase);
  assign shift_amount = start ? (phase_pass ? 4'd0 : kp) : (step_ki ? ki : kt);

  // The timing pass steps neither theta nor f and moves t by bw, less 8192
  // (32 samples) on a late side step, and the phase pass leaves f.
  assign hold_step = (start && timing_pass) || (step_ki && (timing_pass || phase_pass));
  assign timing_step = step_kt && timing_pass;

  always_ff @(posedge clk) begin
    if (hold_step)
      shifted <= '0;
    else if (timing_step)
      shifted <= 16'(mean_slope) - {2'b00, counted_late, 13'd0};
    else
      shifted <= shift_in >>> shift_amount;
  end

  // 270 * f is 256 f + 16 f - 2 f
  always_ff @(posedge clk) begin
    if (step_ki)
      theta_next <= theta + (frequency <<< 8) + (frequency <<< 4) - (frequency <<< 1) + shifted;
  end

  assign frequency_sum = 17'(frequency) + 17'(shifted);

  always_ff @(posedge clk) begin
    if (step_kt) begin
      if (frequency_sum > 17'sd32767)
        frequency_next <= 16'sh7fff;
      else if (frequency_sum < -17'sd32768)
        frequency_next <= 16'sh8000;
      else
        frequency_next <= 16'(frequency_sum);
    end
  end

  // t is 12 bits and the step (b >>> KT, or bw down to -12288) 16, so the
  // difference needs 17 before the clamp
  assign timing_sum = 17'(timing) - 17'(shifted);

  always_ff @(posedge clk) begin
    if (step_t) begin
      if (timing_sum > T_MAX)
        timing_next <= 12'(T_MAX);
      else if (timing_sum < T_MIN)
        timing_next <= 12'(T_MIN);
      else
        timing_next <= 12'(timing_sum);
      clamp <= timing_sum > T_MAX || timing_sum < T_MIN;
    end
  end

  // training-word sync
  assign history_new = {history[6:0], bit_negative};

  always_comb begin
    matched = 1'b0;
    matched_symbol = '0;
    for (int c = 0; c < 8; c++) begin
      if (history_new == train_window(c) || history_new == ~train_window(c)) begin
        matched = 1'b1;
        matched_symbol = 3'(c);
      end
    end
  end

  // A timing pass keeps hist and emits nothing, but counts its symbol on a
  // synchronized stream. Without a clamp the phase pass follows, and a
  // clamped one is repeated after the host has moved the bursts. The phase
  // pass and the check passes after it keep a strike for a high spread or a
  // side step until sync, and a second one before sync finds no timing, even
  // on the pass that would have matched. In tracking the strike marks a side
  // step on the last pass, and a second in a row asks for a timing pass
  // while this pass still emits its symbol.
  always_ff @(posedge clk) begin
    if (step_t) begin
      logic synchronized;
      logic [2:0] current;
      logic       limited;
      logic       high;
      logic       struck;
      synchronized = state[LS_SYNC] || matched;
      current = state[LS_SYNC] ? state[LS_CNT_HI:LS_CNT_LO] : matched_symbol;
      limited = timing_sum > T_MAX || timing_sum < T_MIN;
      high = leak && (scattered || side_step);
      struck = checking && high && state[LS_STRIKE] && !state[LS_SYNC];
      tlim_next <= state[LS_TLIM] || limited;
      if (timing_pass) begin
        history_next <= history;
        sync_next <= state[LS_SYNC];
        count_next <= state[LS_CNT_HI:LS_CNT_LO] + 3'(state[LS_SYNC]);
        est_valid_next <= state[LS_EST_VALID];
        var_valid_next <= state[LS_VAR_VALID];
        acq_next <= limited ? ACQ_TIMING : ACQ_PHASE;
        strike_next <= 1'b0;
        emit <= 1'b0;
        symbol <= 3'd0;
      end else begin
        history_next <= history_new;
        sync_next <= synchronized;
        count_next <= synchronized ? current + 3'd1 : state[LS_CNT_HI:LS_CNT_LO];
        est_valid_next <= state[LS_EST_VALID] || synchronized;
        var_valid_next <= state[LS_VAR_VALID] || (synchronized && state[LS_EST_VALID]);
        if (checking) begin
          acq_next <= synchronized ? ACQ_NONE : ACQ_CHECK;
          strike_next <= !synchronized && (state[LS_STRIKE] || high);
        end else begin
          acq_next <= counted_step && state[LS_STRIKE] ? ACQ_TIMING : ACQ_NONE;
          strike_next <= counted_step && !state[LS_STRIKE];
        end

        // The second side step in a row drops sync and the estimates, so
        // the stream synchronizes afresh after its timing pass and nothing
        // measured on an alias is reused.
        if (!checking && counted_step && state[LS_STRIKE]) begin
          history_next <= '0;
          sync_next <= 1'b0;
          count_next <= '0;
          est_valid_next <= 1'b0;
          var_valid_next <= 1'b0;
        end
        emit <= synchronized && !struck;
        symbol <= synchronized && !struck ? current : 3'd0;
      end

      // An early side step finds no timing unless the slope alone already
      // clamps earlier, since that clamp moves the window the same way.
      lost <= (timing_pass && (incoherent || (counted_step && !counted_late && timing_sum >= T_MIN))) || struck;
    end
  end

  // A pass that finds no timing sends the stream back to acquisition with
  // tlim set for the host.
  assign next_state = lost ? LS_NO_TIMING_WORD
                           : {state[LS_MODE_HI:LS_MODE_LO], est_valid_next, var_valid_next, sync_next, count_next,
                              history_next, tlim_next, acq_next, strike_next, timing_next, frequency_next, theta_next};

endmodule
