package demod_pkg;

  // stream and burst
  localparam int TAG_W = 7;
  localparam int N_STREAMS = 128;
  localparam int BURST_LEN = 270;
  localparam int NFFT = 256;
  localparam int N_DATA = 64;
  localparam int N_REF = 8;
  localparam int LLRS_PER_SYMBOL = 336;
  localparam int WORDS_PER_SYMBOL = 21;

  // carrier map
  localparam logic [7:0] REF_SIGN = 8'h5A;
  localparam logic [7:0] TRAIN = 8'h17;
  localparam logic [63:0] TRAIN_I = 64'hA5C3_96F0_3C5A_0FE1;
  localparam logic [63:0] TRAIN_Q = 64'h3E7D_A419_C28B_5F06;

  // signed frequency of reference carrier r
  function automatic logic signed [7:0] ref_freq(input int r);
    case (r)
      0: ref_freq = -8'sd57;
      1: ref_freq = -8'sd49;
      2: ref_freq = -8'sd41;
      3: ref_freq = -8'sd33;
      4: ref_freq = 8'sd33;
      5: ref_freq = 8'sd41;
      6: ref_freq = 8'sd49;
      default: ref_freq = 8'sd57;
    endcase
  endfunction

  // FFT bin of data subcarrier d
  function automatic logic [7:0] data_bin(input int d);
    if (d < 32)
      data_bin = 8'(224 + d);
    else
      data_bin = 8'(d - 31);
  endfunction

  // loop-state word fields
  localparam int LS_MODE_HI = 63;
  localparam int LS_MODE_LO = 62;
  localparam int LS_EST_VALID = 61;
  localparam int LS_VAR_VALID = 60;
  localparam int LS_SYNC = 59;
  localparam int LS_CNT_HI = 58;
  localparam int LS_CNT_LO = 56;
  localparam int LS_HIST_HI = 55;
  localparam int LS_HIST_LO = 48;
  localparam int LS_TLIM = 47;
  localparam int LS_ACQ_HI = 46;
  localparam int LS_ACQ_LO = 45;
  localparam int LS_STRIKE = 44;
  localparam int LS_T_HI = 43;
  localparam int LS_T_LO = 32;
  localparam int LS_F_HI = 31;
  localparam int LS_F_LO = 16;
  localparam int LS_THETA_HI = 15;
  localparam int LS_THETA_LO = 0;

  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_ACQUIRE = 2'd1;
  localparam logic [1:0] MODE_TRACK = 2'd2;

  // kind of tracking pass, from the acq field
  localparam logic [1:0] ACQ_NONE = 2'd0;
  localparam logic [1:0] ACQ_PHASE = 2'd1;
  localparam logic [1:0] ACQ_TIMING = 2'd2;
  localparam logic [1:0] ACQ_CHECK = 2'd3;

  localparam logic [63:0] LS_CLEAR_WORD = {MODE_ACQUIRE, 62'd0};
  localparam logic [63:0] LS_NO_TIMING_WORD = {MODE_ACQUIRE, 14'd0, 1'b1, 47'd0};

  // settings carried with each stream-symbol
  typedef struct packed {
    logic [3:0]  kp;
    logic [3:0]  ki;
    logic [3:0]  kt;
    logic [3:0]  est_shift;
    logic [3:0]  var_shift;
    logic [19:0] acq_thresh;
  } settings_t;

  localparam logic [3:0] KP_RESET = 4'd0;
  localparam logic [3:0] KI_RESET = 4'd8;
  localparam logic [3:0] KT_RESET = 4'd2;
  localparam logic [3:0] EST_SHIFT_RESET = 4'd1;
  localparam logic [3:0] VAR_SHIFT_RESET = 4'd3;
  localparam logic [19:0] ACQ_THRESH_RESET = 20'h02000;

  // what travels with a symbol from FRONT to TRACK
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [63:0]      ls;
    settings_t        settings;
  } sym_info_t;

  // ring header
  localparam logic [3:0] NODE_ID = 4'd1;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_READ_RESP = 4'd9;
  localparam logic [3:0] OP_WRITE_RESP = 4'd10;
  localparam logic [3:0] ST_DONE = 4'd0;
  localparam logic [3:0] ST_BUSY = 4'd1;
  localparam logic [3:0] ST_RESET = 4'd2;
  localparam logic [3:0] ST_ABORT = 4'd3;
  localparam logic [3:0] ST_BADADDR = 4'd4;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_LOOP_GAIN = 12'h002;
  localparam logic [11:0] REG_SMOOTH = 12'h003;
  localparam logic [11:0] REG_ACQ_THRESH = 12'h004;
  localparam logic [11:0] REG_GATE_CFG = 12'h005;
  localparam logic [11:0] REG_LS_CMD = 12'h008;
  localparam logic [11:0] REG_LS_DATA_LO = 12'h009;
  localparam logic [11:0] REG_LS_DATA_HI = 12'h00A;
  localparam logic [11:0] REG_CNT_ACCEPTED = 12'h010;
  localparam logic [11:0] REG_CNT_DROPPED = 12'h011;
  localparam logic [11:0] REG_CNT_SYMBOLS = 12'h012;
  localparam logic [11:0] REG_CNT_FOUND = 12'h013;
  localparam logic [11:0] REG_CNT_TLIM = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h015;
  localparam logic [31:0] ID_VALUE = 32'hA15E_0100;

  // CORDIC angle table, round(atan(2**-i) * 2**16 / (2*pi))
  function automatic logic [15:0] cordic_angle(input int i);
    case (i)
      0: cordic_angle = 16'd8192;
      1: cordic_angle = 16'd4836;
      2: cordic_angle = 16'd2555;
      3: cordic_angle = 16'd1297;
      4: cordic_angle = 16'd651;
      5: cordic_angle = 16'd326;
      6: cordic_angle = 16'd163;
      7: cordic_angle = 16'd81;
      8: cordic_angle = 16'd41;
      9: cordic_angle = 16'd20;
      10: cordic_angle = 16'd10;
      default: cordic_angle = 16'd5;
    endcase
  endfunction

endpackage
