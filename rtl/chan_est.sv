// Channel estimation. The 64 data bins of a tracking pass are staged, and
// once TRACK has decided to emit the symbol, the stream's eight estimate
// words run through a fixed 15-cycle chain: word w is read in chain cycle
// w + 1 and written in cycle w + 6, one bank of the pair reading while the
// other writes. The averaged estimates are buffered and handed to DEMAP with
// the staged bins, one word per handshake, and the staging is then freed.
module chan_est
  import demod_pkg::*;
(
  input  logic             clk_gated,
  input  logic             open,
  input  logic             rst_dsp_n,
  input  logic             test_enable,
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

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    STAGED,
    CHAIN,
    HANDOVER
  } state_t;

  localparam logic [3:0] CHAIN_LAST = 4'd14;

  state_t            state;
  state_t            state_next;
  logic              bins_open;
  logic              free;
  logic              staged;
  logic              take;
  logic              go_accept;
  logic              handover;
  logic [3:0]        step;
  logic              est_valid;
  logic [3:0]        est_shift;
  logic              rotate_chain;
  logic              shift_chain;
  logic              first_word;
  logic              last_word;
  logic [31:0]       update_select;
  logic [3:0]        pass_bank;
  logic              read_request;
  logic              write_request;
  logic [2:0]        write_word;
  logic [1:0]        read_bank;
  logic [1:0]        write_bank;
  logic [7:0]        read_address;
  logic [7:0]        write_address;
  logic [3:0]        bank_read;
  logic [3:0]        bank_write;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write_enable;
  logic [3:0][7:0]   bank_address;
  logic [3:0][255:0] bank_rdata;
  logic [255:0]      wdata;
  logic [255:0]      staged_row0;
  logic [255:0]      average_row0;

  // handshakes
  assign pass_ready = open && free;
  assign go_ready = open && staged;
  assign go_accept = go_valid && go_ready;
  assign handover = cw_valid && cw_ready;
  assign take = bin_valid && (bins_open || (free && bin_first && bin_info.ls[LS_MODE_HI:LS_MODE_LO] == MODE_TRACK));

  // state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take)
          state_next = CAPTURE;
      end
      CAPTURE: begin
        if (!bins_open)
          state_next = STAGED;
      end
      STAGED: begin
        if (go_accept && go_emit)
          state_next = CHAIN;
        else if (go_accept)
          state_next = IDLE;
      end
      CHAIN: begin
        if (step == CHAIN_LAST)
          state_next = HANDOVER;
      end
      HANDOVER: begin
        if (handover && cw_last)
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  // The flags below are registered copies of the next state, so that the
  // readys and busy shown to other regions come straight from flops. Free
  // stays low through reset to keep the bin port closed.
  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      state <= IDLE;
      busy <= 1'b0;
      free <= 1'b0;
      staged <= 1'b0;
      bins_open <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
      free <= state_next == IDLE;
      staged <= state_next == STAGED;
      if (take)
        bins_open <= !bin_last;
    end
  end

  // symbol settings
  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      cw_cnt <= '0;
      cw_var_valid <= 1'b0;
      cw_tag <= '0;
      cw_var_shift <= '0;
      est_valid <= 1'b0;
      est_shift <= '0;
    end else if (go_accept) begin
      cw_cnt <= go_cnt;
      cw_var_valid <= go_var_valid;
      cw_tag <= go_tag;
      cw_var_shift <= go_var_shift;
      est_valid <= go_est_valid;
      est_shift <= go_est_valid ? go_est_shift : 4'd0;
    end
  end

  // chain schedule
  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n)
      step <= '0;
    else if (state == CHAIN)
      step <= step + 4'd1;
    else
      step <= '0;
  end

  // Chain cycle k reads word k - 1, measures word k - 2, updates words
  // k - 3 and k - 4, fills the write register with word k - 5, writes word
  // k - 6 and averages word k - 7. Each control below is registered one
  // cycle ahead.
  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      rotate_chain <= 1'b0;
      shift_chain <= 1'b0;
    end else begin
      rotate_chain <= state == CHAIN && step <= 4'd7;
      shift_chain <= state == CHAIN && step >= 4'd6 && step <= 4'd13;
    end
    first_word <= step == 4'd6;
    last_word <= step == 4'd13;
    update_select <= '0;
    if (est_valid)
      update_select[{cw_tag[0], step[0], cw_cnt}] <= 1'b1;
    pass_bank <= 4'b0001 << {cw_tag[0], !step[0]};
  end

  // bank requests
  assign read_request = state == CHAIN && step <= 4'd7;
  assign write_request = state == CHAIN && step >= 4'd5 && step <= 4'd12;
  assign write_word = 3'(step - 4'd5);
  assign read_bank = {cw_tag[0], step[0]};
  assign write_bank = {cw_tag[0], write_word[0]};
  assign read_address = {cw_tag[6:1], step[2:1]};
  assign write_address = {cw_tag[6:1], write_word[2:1]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = read_request && (read_bank == 2'(bank));
      bank_write[bank] = write_request && (write_bank == 2'(bank));
    end
  end

  // bank port registers
  always_ff @(posedge clk_gated) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_dsp_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write_enable[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= bank_read[bank] || bank_write[bank];
        bank_write_enable[bank] <= bank_write[bank];
      end
      if (bank_write[bank])
        bank_address[bank] <= write_address;
      else
        bank_address[bank] <= read_address;
    end
  end

  // estimate banks
  sram_256x256 u_est_bank0 (
    .clk   (clk_gated),
    .ce    (bank_enable[0]),
    .we    (bank_write_enable[0]),
    .addr  (bank_address[0]),
    .wdata (wdata),
    .rdata (bank_rdata[0])
  );

  sram_256x256 u_est_bank1 (
    .clk   (clk_gated),
    .ce    (bank_enable[1]),
    .we    (bank_write_enable[1]),
    .addr  (bank_address[1]),
    .wdata (wdata),
    .rdata (bank_rdata[1])
  );

  sram_256x256 u_est_bank2 (
    .clk   (clk_gated),
    .ce    (bank_enable[2]),
    .we    (bank_write_enable[2]),
    .addr  (bank_address[2]),
    .wdata (wdata),
    .rdata (bank_rdata[2])
  );

  sram_256x256 u_est_bank3 (
    .clk   (clk_gated),
    .ce    (bank_enable[3]),
    .we    (bank_write_enable[3]),
    .addr  (bank_address[3]),
    .wdata (wdata),
    .rdata (bank_rdata[3])
  );

  // staging
  chest_staging u_staging (
    .clk         (clk_gated),
    .rst_dsp_n   (rst_dsp_n),
    .test_enable (test_enable),
    .take        (take),
    .bin_index   (bin_index),
    .bin_data    (bin_data),
    .rotate      (rotate_chain || handover),
    .row0        (staged_row0)
  );

  // update
  chest_update u_update (
    .clk           (clk_gated),
    .bank_rdata    (bank_rdata),
    .row0          (staged_row0),
    .column        (cw_cnt),
    .est_valid     (est_valid),
    .est_shift     (est_shift),
    .train_word    (step[2:0]),
    .update_select (update_select),
    .pass_bank     (pass_bank),
    .wdata         (wdata)
  );

  // frequency average
  chest_smooth u_smooth (
    .clk         (clk_gated),
    .test_enable (test_enable),
    .estimate    (wdata),
    .first_word  (first_word),
    .last_word   (last_word),
    .shift       (shift_chain || handover),
    .row0        (average_row0)
  );

  assign cw_y = staged_row0;
  assign cw_g = average_row0;

  // handover
  always_ff @(posedge clk_gated) begin
    if (!rst_dsp_n) begin
      cw_valid <= 1'b0;
      cw_word <= '0;
      cw_last <= 1'b0;
    end else if (state == CHAIN && step == CHAIN_LAST) begin
      cw_valid <= 1'b1;
      cw_word <= '0;
      cw_last <= 1'b0;
    end else if (handover) begin
      cw_valid <= !cw_last;
      cw_word <= cw_word + 3'd1;
      cw_last <= cw_word == 3'd6;
    end
  end

`ifndef SYNTHESIS
  // One access per bank and cycle, so a bank of the pair never reads and
  // writes together.
  always @(posedge clk_gated) begin
    if (rst_dsp_n) begin
      for (int bank = 0; bank < 4; bank++)
        assert (!(bank_read[bank] && bank_write[bank]))
          else $error("estimate bank %0d asked for a read and a write in one cycle", bank);
    end
  end

  // Every read in the chain is written back five cycles later. A second
  // read of the word before that write would see the old estimate.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_pending
    logic [255:0] write_pending;

    always @(posedge clk_gated) begin
      if (!rst_dsp_n) begin
        write_pending <= '0;
      end else if (bank_enable[bank] && !bank_write_enable[bank]) begin
        assert (!write_pending[bank_address[bank]])
          else $error("estimate bank %0d address %0d read before its pending write", bank, bank_address[bank]);
        write_pending[bank_address[bank]] <= 1'b1;
      end else if (bank_enable[bank]) begin
        write_pending[bank_address[bank]] <= 1'b0;
      end
    end
  end
`endif

endmodule
