// Flops here have no reset of their own: assertion is seen two edges after
// the pin falls, so a reset must last at least two cycles of this clock.
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  sync_2ff u_sync (
    .clk      (clk),
    .async_in (rst_async_n),
    .sync_out (synced_n)
  );

  assign rst_n = test_mode ? rst_async_n : synced_n;

endmodule
