// Owns the loop-state memory and gives its single port to one access a
// cycle, in the fixed order clear, TRACK write-back, ring access, FRONT read.
// After reset every word is written with the clear value before anything
// else is granted. A grant drives the macro pins from flops in the next
// cycle, the read word is captured the cycle after, and the acknowledge
// pulse follows with the captured word.
module track_ls_arbiter
  import demod_pkg::*;
(
  input  logic             clk,
  input  logic             open,
  input  logic             rst_dsp_n,
  output logic             active_next,
  output logic             clear_done,

  input  logic             front_req,
  input  logic [TAG_W-1:0] front_tag,
  output logic             front_ack,

  input  logic             ring_req,
  input  logic             ring_write,
  input  logic [TAG_W-1:0] ring_tag,
  input  logic [63:0]      ring_wdata,
  output logic             ring_ack,

  output logic [63:0]      read_data,

  input  logic             track_req,
  input  logic [TAG_W-1:0] track_tag,
  input  logic [63:0]      track_wdata,
  output logic             track_done
);

  logic             clearing;
  logic [6:0]       clear_addr;
  logic             front_pending;
  logic             ring_pending;
  logic             track_pending;

  logic             grant_track;
  logic             grant_ring;
  logic             grant_front;

  logic             mem_ce;
  logic             mem_we;
  logic [6:0]       mem_addr;
  logic [63:0]      mem_wdata;
  logic [63:0]      mem_rdata;

  logic             issue_clear;
  logic             issue_last_clear;
  logic             issue_track;
  logic             issue_ring;
  logic             issue_front;
  logic             issue_read;
  logic             access_track;
  logic             access_ring;
  logic             access_front;
  logic             access_read;
  logic             front_ack_q;
  logic             ring_ack_q;

  logic             front_pending_next;
  logic             ring_pending_next;
  logic             track_pending_next;
  logic             clear_done_next;

  // grant, highest first
  assign grant_track = !clearing && track_req && !track_pending;
  assign grant_ring = !clearing && !grant_track && ring_req && !ring_pending;
  assign grant_front = !clearing && !grant_track && !grant_ring && front_req && !front_pending;

  // a request stays pending from its grant to the end of its acknowledge
  assign front_pending_next = grant_front || (front_pending && !front_ack_q);
  assign ring_pending_next = grant_ring || (ring_pending && !ring_ack_q);
  assign track_pending_next = grant_track || (track_pending && !access_track);
  assign clear_done_next = clear_done || issue_last_clear;

  assign active_next = clearing || !clear_done_next || front_pending_next || ring_pending_next || track_pending_next;

  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      clear_done <= 1'b0;
      front_pending <= 1'b0;
      ring_pending <= 1'b0;
      track_pending <= 1'b0;
    end else begin
      if (clearing) begin
        clear_addr <= clear_addr + 7'd1;
        clearing <= clear_addr != 7'd127;
      end
      clear_done <= clear_done_next;
      front_pending <= front_pending_next;
      ring_pending <= ring_pending_next;
      track_pending <= track_pending_next;
    end
  end

  // macro pins
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      issue_clear <= 1'b0;
      issue_last_clear <= 1'b0;
      issue_track <= 1'b0;
      issue_ring <= 1'b0;
      issue_front <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      mem_ce <= clearing || grant_track || grant_ring || grant_front;
      mem_we <= clearing || grant_track || (grant_ring && ring_write);
      issue_clear <= clearing;
      issue_last_clear <= clearing && clear_addr == 7'd127;
      issue_track <= grant_track;
      issue_ring <= grant_ring;
      issue_front <= grant_front;
      issue_read <= grant_front || (grant_ring && !ring_write);
    end
  end

  always_ff @(posedge clk) begin
    if (clearing)
      mem_addr <= clear_addr;
    else if (grant_track)
      mem_addr <= track_tag;
    else if (grant_ring)
      mem_addr <= ring_tag;
    else if (grant_front)
      mem_addr <= front_tag;
  end

  // Write data is selected after the grant instead of registered with it.
  // Both sources hold their word until the access is acknowledged.
  always_comb begin
    mem_wdata = '0;
    if (issue_clear)
      mem_wdata = LS_CLEAR_WORD;
    else if (issue_track)
      mem_wdata = track_wdata;
    else if (issue_ring)
      mem_wdata = ring_wdata;
  end

  sram_128x64 u_loop_state (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // read capture and acknowledges
  always_ff @(posedge clk) begin
    if (!rst_dsp_n) begin
      access_track <= 1'b0;
      access_ring <= 1'b0;
      access_front <= 1'b0;
      access_read <= 1'b0;
      front_ack_q <= 1'b0;
      ring_ack_q <= 1'b0;
    end else begin
      access_track <= issue_track;
      access_ring <= issue_ring;
      access_front <= issue_front;
      access_read <= issue_read;
      front_ack_q <= access_front;
      ring_ack_q <= access_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (access_read)
      read_data <= mem_rdata;
  end

  assign front_ack = front_ack_q && open;
  assign ring_ack = ring_ack_q && open;
  assign track_done = access_track;

endmodule
