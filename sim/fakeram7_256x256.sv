// Simulation model of the kit macro: one port, one-cycle read, read data
// held while the port idles or writes.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire        we_in,
  input  wire [255:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
