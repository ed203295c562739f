// Register ring node 1 and the clk_ring half of the access crossing.
// Words not meant for us pass from the input flops to the output flops
// unchanged. A request to node 1 is taken off and either refused at once in
// its own slots or sent across to clk_dsp, and its response is inserted
// later. A request whose data word never comes gets no response. Inserting a
// response pushes the passing words four slots back through a delay line,
// which is dropped again once it holds only idle slots.
module ring_node
  import demod_pkg::*;
(
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // access crossing
  output logic        cross_req,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,

  // reset handshakes
  output logic        ring_clear_req,
  output logic        ring_clear_ack,
  input  logic        dsp_clear_req,
  input  logic        dsp_clear_ack
);

  typedef enum logic [2:0] {
    ACC_IDLE,
    ACC_HEADER,
    ACC_SEND,
    ACC_WAIT,
    ACC_RESPOND
  } access_state_t;

  // The input flops, the word history, the framing and the pass-through all
  // keep working in reset. The synchronized reset ends a cycle after the word
  // sent in the first cycle after rst_ring_n rises has reached the input
  // flops, so that word is framed and answered like any later one.
  logic        in_valid;
  logic [31:0] in_data;
  logic        prev_valid;
  logic        prev_header;

  always_ff @(posedge clk_ring) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    prev_valid <= in_valid;
    prev_header <= in_valid && !prev_valid;
  end

  // synchronizers from clk_dsp
  logic ack_sync;
  logic ack_seen;
  logic dsp_clear_seen;
  logic dsp_ack_seen;

  sync_2ff u_sync_ack (
    .clk      (clk_ring),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  sync_2ff u_sync_clear_req (
    .clk      (clk_ring),
    .async_in (dsp_clear_req),
    .sync_out (dsp_clear_seen)
  );

  sync_2ff u_sync_clear_ack (
    .clk      (clk_ring),
    .async_in (dsp_clear_ack),
    .sync_out (dsp_ack_seen)
  );

  // The acknowledge gets one stage more than the clear request. Both change
  // on the same clk_dsp edge when clk_dsp resets, so the clear is always
  // seen first and a cleared acknowledge is never taken for a completion.
  always_ff @(posedge clk_ring)
    ack_seen <= ack_sync;

  // reset handshakes
  logic cross_open;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_clear_req <= 1'b1;
      ring_clear_ack <= 1'b0;
    end else begin
      if (dsp_ack_seen)
        ring_clear_req <= 1'b0;
      ring_clear_ack <= dsp_clear_seen;
    end
  end

  assign cross_open = !ring_clear_req && !ring_clear_ack && !dsp_clear_seen && !dsp_ack_seen;

  // packet framing
  logic       packet_taken;
  logic       packet_refused;
  logic       is_header;
  logic       is_data;
  logic       is_request;
  logic       addr_known;
  logic       access_busy;
  logic [3:0] refuse_status;
  logic       refuse;
  logic       accept;

  assign is_header = in_valid && !prev_valid;
  assign is_data = in_valid && prev_header;
  assign is_request = is_header && in_data[31:28] == NODE_ID && (in_data[27:24] == OP_READ || in_data[27:24] == OP_WRITE);

  always_comb begin
    case (in_data[11:0])
      REG_ID, REG_CTRL, REG_LOOP_GAIN, REG_SMOOTH, REG_ACQ_THRESH, REG_GATE_CFG,
      REG_LS_CMD, REG_LS_DATA_LO, REG_LS_DATA_HI,
      REG_CNT_ACCEPTED, REG_CNT_DROPPED, REG_CNT_SYMBOLS, REG_CNT_FOUND, REG_CNT_TLIM,
      REG_STATUS:
        addr_known = 1'b1;
      default:
        addr_known = 1'b0;
    endcase
  end

  // refusal order when several apply: busy, in reset, no such register
  always_comb begin
    if (access_busy)
      refuse_status = ST_BUSY;
    else if (!cross_open)
      refuse_status = ST_RESET;
    else if (!addr_known)
      refuse_status = ST_BADADDR;
    else
      refuse_status = ST_DONE;
  end

  assign refuse = is_request && refuse_status != ST_DONE;
  assign accept = is_request && refuse_status == ST_DONE;

  // The reset acts on the output once, at its first edge, where the packet at
  // the input is taken off so that its data word is never passed on as a
  // header.
  logic reset_held;
  logic reset_edge;

  always_ff @(posedge clk_ring)
    reset_held <= !rst_ring_n;

  assign reset_edge = !rst_ring_n && !reset_held;

  always_ff @(posedge clk_ring) begin
    if (reset_edge) begin
      packet_taken <= 1'b1;
      packet_refused <= 1'b0;
    end else if (is_header) begin
      packet_taken <= is_request;
      packet_refused <= refuse;
    end else if (!rst_ring_n) begin
      packet_taken <= 1'b1;
      packet_refused <= 1'b0;
    end
  end

  // A refusal header leaves before its data word has reached the input flop,
  // so the data word's valid is taken from the port itself, and a request
  // without one gets no response. This is the only logic ahead of a ring
  // input flop, and it has about 5 ns of the 10 ns cycle after the port budget.
  logic data_follows;

  assign data_follows = ring_in_valid;

  // word stream toward the output, refusals in the request's own slots
  logic        pass_valid;
  logic [31:0] pass_data;

  always_comb begin
    pass_valid = 1'b0;
    pass_data = in_data;
    if (is_header) begin
      if (!is_request) begin
        pass_valid = 1'b1;
      end else if (refuse && data_follows) begin
        pass_valid = 1'b1;
        pass_data = {in_data[31:28], in_data[27:24] | 4'h8, in_data[23:16], refuse_status, in_data[11:0]};
      end
    end else if (in_valid) begin
      if (!packet_taken) begin
        pass_valid = 1'b1;
      end else if (packet_refused && is_data) begin
        pass_valid = 1'b1;
        pass_data = '0;
      end
    end
  end

  // access in progress
  access_state_t state;
  logic [7:0]    access_seq;
  logic [3:0]    response_status;
  logic [31:0]   response_data;
  logic          insert;

  assign access_busy = state != ACC_IDLE;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      state <= ACC_IDLE;
      cross_req <= 1'b0;
    end else begin
      case (state)
        ACC_IDLE: begin
          if (accept)
            state <= ACC_HEADER;
        end
        ACC_HEADER: begin
          if (!is_data)
            state <= ACC_IDLE;
          else if (dsp_clear_seen)
            state <= ACC_RESPOND;
          else
            state <= ACC_SEND;
        end
        // The request crosses a cycle after its data word, when the reset
        // seen here is that of the edge that took the word. A data word taken
        // on an edge that saw rst_ring_n low therefore never starts an access.
        ACC_SEND: begin
          if (dsp_clear_seen)
            state <= ACC_RESPOND;
          else begin
            cross_req <= !cross_req;
            state <= ACC_WAIT;
          end
        end
        ACC_WAIT: begin
          if (dsp_clear_seen)
            state <= ACC_RESPOND;
          else if (ack_seen == cross_req)
            state <= ACC_RESPOND;
        end
        default: begin
          if (insert)
            state <= ACC_IDLE;
        end
      endcase
      if (dsp_clear_seen)
        cross_req <= 1'b0;
    end
  end

  // access fields, held unchanged through a clk_ring reset for the clk_dsp side
  always_ff @(posedge clk_ring) begin
    if (state == ACC_IDLE && accept) begin
      access_seq <= in_data[23:16];
      cross_write <= in_data[27:24] == OP_WRITE;
      cross_addr <= in_data[11:0];
    end
    if (state == ACC_HEADER && is_data)
      cross_wdata <= in_data;
  end

  always_ff @(posedge clk_ring) begin
    if (state == ACC_HEADER) begin
      response_status <= ST_ABORT;
      response_data <= '0;
    end
    if (state == ACC_WAIT) begin
      if (dsp_clear_seen) begin
        response_status <= ST_ABORT;
        response_data <= '0;
      end else if (ack_seen == cross_req) begin
        response_status <= ST_DONE;
        response_data <= cross_write ? '0 : cross_rdata;
      end
    end
  end

  // output schedule
  logic [3:0]       line_valid;
  logic [3:0][31:0] line_data;
  logic             delayed;
  logic [1:0]       insert_step;
  logic             out_was_valid;
  logic             resume;
  logic [31:0]      response_header;

  assign response_header = {NODE_ID, cross_write ? OP_WRITE_RESP : OP_READ_RESP, access_seq, response_status, cross_addr};
  assign insert = state == ACC_RESPOND && !delayed && !ring_out_valid && !out_was_valid;
  assign resume = delayed && insert_step == 2'd0 && line_valid == 4'b0000 && !ring_out_valid && !out_was_valid;

  // In reset the delay line is dropped and the words pass straight through,
  // except on the reset's first edge, which sends an idle slot.
  always_ff @(posedge clk_ring) begin
    out_was_valid <= ring_out_valid;
    if (!rst_ring_n) begin
      line_valid <= '0;
      delayed <= 1'b0;
      insert_step <= 2'd0;
      ring_out_valid <= pass_valid && !reset_edge;
    end else begin
      line_valid <= {line_valid[2:0], pass_valid};

      if (insert) begin
        delayed <= 1'b1;
        insert_step <= 2'd1;
      end else if (insert_step != 2'd0) begin
        insert_step <= insert_step + 2'd1;
      end else if (resume) begin
        delayed <= 1'b0;
      end

      if (insert)
        ring_out_valid <= 1'b1;
      else if (insert_step == 2'd1)
        ring_out_valid <= 1'b1;
      else if (insert_step != 2'd0)
        ring_out_valid <= 1'b0;
      else if (delayed && !resume)
        ring_out_valid <= line_valid[3];
      else
        ring_out_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    line_data <= {line_data[2:0], pass_data};
  end

  // Idle words carry zero data so that the port never shows unknown bits.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n)
      ring_out_data <= (pass_valid && !reset_edge) ? pass_data : '0;
    else if (insert)
      ring_out_data <= response_header;
    else if (insert_step == 2'd1)
      ring_out_data <= response_data;
    else if (insert_step != 2'd0)
      ring_out_data <= '0;
    else if (delayed && !resume)
      ring_out_data <= line_valid[3] ? line_data[3] : '0;
    else
      ring_out_data <= pass_valid ? pass_data : '0;
  end

endmodule
