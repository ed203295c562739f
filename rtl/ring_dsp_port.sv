// clk_dsp half of the ring access crossing.
// A new access is a change of the request toggle, and it is answered by
// toggling the acknowledge once the register file reports it done. A clk_dsp
// reset raises the clear request, which is held until clk_ring acknowledges
// that it has cleared its half. A clk_ring clear request is acknowledged once
// no access is running here. Accesses start only while both handshakes rest.
module ring_dsp_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // from clk_ring
  input  logic        cross_req,
  input  logic        ring_clear_req,
  input  logic        ring_clear_ack,

  // to clk_ring
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        dsp_clear_req,
  output logic        dsp_clear_ack,

  // register file side
  output logic        access_start,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // synchronizers from clk_ring
  logic req_sync;
  logic req_seen;
  logic ring_clear_seen;
  logic ring_ack_seen;

  sync_2ff u_sync_req (
    .clk      (clk),
    .async_in (cross_req),
    .sync_out (req_sync)
  );

  sync_2ff u_sync_clear_req (
    .clk      (clk),
    .async_in (ring_clear_req),
    .sync_out (ring_clear_seen)
  );

  sync_2ff u_sync_clear_ack (
    .clk      (clk),
    .async_in (ring_clear_ack),
    .sync_out (ring_ack_seen)
  );

  // The request gets one stage more than the clear request, so a toggle
  // cleared by a clk_ring reset is never taken for a new access.
  always_ff @(posedge clk)
    req_seen <= req_sync;

  // handshakes and access tracking
  logic running;
  logic cross_open;

  assign cross_open = !dsp_clear_req && !dsp_clear_ack && !ring_clear_seen && !ring_ack_seen;
  assign access_start = cross_open && !running && req_seen != cross_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_clear_req <= 1'b1;
      dsp_clear_ack <= 1'b0;
      cross_ack <= 1'b0;
      running <= 1'b0;
    end else begin
      if (ring_ack_seen)
        dsp_clear_req <= 1'b0;

      if (!ring_clear_seen)
        dsp_clear_ack <= 1'b0;
      else if (!running)
        dsp_clear_ack <= 1'b1;

      if (access_start)
        running <= 1'b1;
      else if (access_done)
        running <= 1'b0;

      if (ring_clear_seen)
        cross_ack <= 1'b0;
      else if (access_done)
        cross_ack <= !cross_ack;
    end
  end

  // Read data has no reset on purpose. It changes only when an access
  // completes, so clk_ring never samples it while it moves.
  gate_ctrl_reg #(
    .WIDTH      (32),
    .HAS_RESET  (1'b0)
  ) u_rdata (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (access_done),
    .d           (access_rdata),
    .q           (cross_rdata)
  );

endmodule
