// Unit testbench for fft256: slots from a symbol-buffer model, bins checked bit-exactly.
`timescale 1ps / 1ps

module fft256_tb;
  import demod_pkg::*;

  localparam int MAX_SYMBOLS = 64;
  localparam int MAX_PASSES = 4 * MAX_SYMBOLS;

  logic clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic open;
  logic clk_gated;
  logic busy;

  logic             slot_valid;
  logic             slot_index;
  sym_info_t        slot_info;
  logic             slot_release;
  logic             symbuf_rd_en;
  logic [7:0]       symbuf_rd_addr;
  logic [31:0]      symbuf_rd_data0;
  logic [31:0]      symbuf_rd_data1;
  logic             out_request;
  logic             out_tracking;
  logic             down_ready;
  logic             bin_valid;
  logic [3:0][7:0]  bin_index;
  logic [3:0][31:0] bin_data;
  logic             bin_first;
  logic             bin_last;
  logic [1:0]       bin_trial;
  sym_info_t        bin_info;

  // stimulus
  logic [31:0] stimulus [0:MAX_SYMBOLS*257];
  logic [31:0] expected [0:MAX_PASSES*256-1];
  int symbols;
  int random_ready;
  int random_gate;
  int reset_at;

  always #455 clk = !clk;

  // regional gate, as gate_ctrl drives it
  logic gate_enable;
  logic force_open;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n)
      gate_enable <= 1'b1;
    else
      gate_enable <= busy || slot_valid || force_open;
  end

  assign open = gate_enable;

  clock_gate u_cg_fft (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_gated)
  );

  fft256 dut (.*);

  // symbol buffers and slots, as front_end shows them
  logic [31:0] buffer0 [0:255];
  logic [31:0] buffer1 [0:255];
  logic [1:0]  slot_full;
  logic [1:0]  slot_mode [0:1];
  int          slot_symbol [0:1];
  logic        oldest;
  int          next_fill;
  logic        fill_slot;

  always_ff @(posedge clk) begin
    if (symbuf_rd_en) begin
      symbuf_rd_data0 <= buffer0[symbuf_rd_addr];
      symbuf_rd_data1 <= buffer1[symbuf_rd_addr];
    end
  end

  assign slot_valid = slot_full[oldest];
  assign slot_index = oldest;

  always_comb begin
    slot_info = '0;
    slot_info.tag = 7'(slot_symbol[oldest]);
    slot_info.ls[LS_MODE_HI:LS_MODE_LO] = slot_mode[oldest];
  end

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      slot_full <= '0;
      oldest <= 1'b0;
      next_fill <= 0;
      fill_slot <= 1'b0;
    end else begin
      if (slot_release) begin
        slot_full[oldest] <= 1'b0;
        oldest <= !oldest;
      end
      if (!slot_full[fill_slot] && next_fill < symbols && ($urandom_range(0, 3) != 0 || !random_gate)) begin
        for (int i = 0; i < 256; i++) begin
          if (i < 128)
            buffer0[{fill_slot, 7'(i)}] <= stimulus[1 + next_fill * 257 + 1 + i];
          else
            buffer1[{fill_slot, 7'(i - 128)}] <= stimulus[1 + next_fill * 257 + 1 + i];
        end
        slot_mode[fill_slot] <= stimulus[1 + next_fill * 257][1:0];
        slot_symbol[fill_slot] <= next_fill;
        slot_full[fill_slot] <= 1'b1;
        fill_slot <= !fill_slot;
        next_fill <= next_fill + 1;
      end
    end
  end

  // downstream readiness
  always_ff @(posedge clk) begin
    down_ready <= random_ready ? ($urandom_range(0, 7) == 0) : 1'b1;
    force_open <= random_gate ? ($urandom_range(0, 3) == 0) : 1'b0;
  end

  // checks
  int errors = 0;
  int pass_count = 0;
  int bins_seen;
  int stream_cycle;
  int pass_symbol;
  int pass_trial;
  int expected_passes;
  logic [255:0] seen;
  longint cycle = 0;
  longint load_start [0:MAX_PASSES];
  int load_starts = 0;
  logic streaming = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_dsp_n && symbuf_rd_en && symbuf_rd_addr[6:0] == 7'd0) begin
      load_start[load_starts] <= cycle;
      load_starts <= load_starts + 1;
    end
  end

  // model of the pass order: symbol by symbol, four trials in acquisition
  function automatic int pass_base(input int pass);
    int p = 0;
    int n;
    for (int s = 0; s < symbols; s++) begin
      n = (stimulus[1 + s * 257][1:0] == 2'd1) ? 4 : 1;
      if (pass < p + n) begin
        return s;
      end
      p += n;
    end
    return -1;
  endfunction

  function automatic int pass_first(input int symbol);
    int p = 0;
    for (int s = 0; s < symbol; s++) begin
      p += (stimulus[1 + s * 257][1:0] == 2'd1) ? 4 : 1;
    end
    return p;
  endfunction

  always @(posedge clk) begin
    if (rst_dsp_n && bin_valid) begin
      if (bin_first) begin
        if (streaming) begin
          $display("ERROR: bin_first inside a stream");
          errors++;
        end
        streaming = 1'b1;
        seen = '0;
        stream_cycle = 0;
        pass_symbol = pass_base(pass_count);
        pass_trial = pass_count - pass_first(pass_symbol);
        if (bin_info.tag != 7'(pass_symbol) || bin_trial != 2'(pass_trial)) begin
          $display("ERROR: pass %0d tagged symbol %0d trial %0d, expected %0d %0d", pass_count,
                   bin_info.tag, bin_trial, pass_symbol, pass_trial);
          errors++;
        end
        if (out_tracking != (stimulus[1 + pass_symbol * 257][1:0] == 2'd2)) begin
          $display("ERROR: out_tracking %0d in pass %0d", out_tracking, pass_count);
          errors++;
        end
      end
      if (!streaming) begin
        $display("ERROR: bins outside a stream");
        errors++;
      end
      if (!out_request) begin
        $display("ERROR: bins without out_request");
        errors++;
      end
      // fixed lanes: bin k on lane 2*k[7] + k[0], lanes 2 and 3 at 128 above 0 and 1
      for (int lane = 0; lane < 4; lane++) begin
        if ({bin_index[lane][7], bin_index[lane][0]} != 2'(lane)) begin
          $display("ERROR: bin %0d on lane %0d in pass %0d", bin_index[lane], lane, pass_count);
          errors++;
        end
      end
      if (bin_index[1] != bin_index[0] + 8'd1 || bin_index[2] != bin_index[0] + 8'd128 ||
          bin_index[3] != bin_index[0] + 8'd129) begin
        $display("ERROR: bins %0d %0d %0d %0d do not form a lane group in pass %0d", bin_index[0],
                 bin_index[1], bin_index[2], bin_index[3], pass_count);
        errors++;
      end

      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] want;
        want = expected[pass_count * 256 + bin_index[lane]];
        if (seen[bin_index[lane]]) begin
          $display("ERROR: bin %0d twice in pass %0d", bin_index[lane], pass_count);
          errors++;
        end
        seen[bin_index[lane]] = 1'b1;
        if (bin_data[lane] !== want) begin
          if (errors < 20)
            $display("ERROR: pass %0d bin %0d got %08h expected %08h", pass_count, bin_index[lane],
                     bin_data[lane], want);
          errors++;
        end
      end
      stream_cycle++;
      if (bin_last) begin
        if (stream_cycle != 64 || !(&seen)) begin
          $display("ERROR: pass %0d streamed %0d cycles, missing bins", pass_count, stream_cycle);
          errors++;
        end
        streaming = 1'b0;
        pass_count++;
      end
    end else if (rst_dsp_n && streaming) begin
      $display("ERROR: gap in the stream of pass %0d", pass_count);
      errors++;
    end
  end

  // run
  initial begin
    if (!$value$plusargs("random_ready=%d", random_ready))
      random_ready = 0;
    if (!$value$plusargs("random_gate=%d", random_gate))
      random_gate = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    symbols = int'(stimulus[0]);
    expected_passes = pass_first(symbols);

    repeat (4) @(posedge clk);
    rst_dsp_n <= 1'b1;

    // reset in mid-traffic, then start the whole stimulus again
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      rst_dsp_n <= 1'b0;
      repeat (3) @(posedge clk);
      $display("reset at cycle %0d after %0d passes", reset_at, pass_count);
      pass_count = 0;
      streaming = 1'b0;
      load_starts = 0;
      rst_dsp_n <= 1'b1;
    end

    fork
      wait (pass_count == expected_passes);
      repeat (1000 * expected_passes + 2000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    if (pass_count != expected_passes) begin
      $display("ERROR: %0d of %0d passes seen", pass_count, expected_passes);
      errors++;
    end
    if (busy || out_request) begin
      $display("ERROR: unit still busy at the end");
      errors++;
    end

    // pass lengths, from one load start to the next
    for (int i = 1; i < load_starts; i++) begin
      $display("pass %0d: %0d cycles", i - 1, load_start[i] - load_start[i-1]);
    end
    begin
      int p = 0;
      int n;
      for (int s = 0; s < symbols; s++) begin
        n = (stimulus[1 + s * 257][1:0] == 2'd1) ? 4 : 1;
        if (n == 4 && p + 4 < load_starts)
          $display("acquisition burst of symbol %0d: %0d cycles", s, load_start[p + 4] - load_start[p]);
        p += n;
      end
    end

    if (errors == 0)
      $display("PASS: %0d passes, %0d bins", pass_count, pass_count * 256);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
