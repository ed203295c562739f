// Local copy of a synchronized reset, placed at the unit that it resets.
module reset_stage (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic staged_n;

  always_ff @(posedge clk)
    staged_n <= rst_sync_n;

  // test mode takes the pin, as the synchronizer does
  assign rst_n = test_mode ? rst_async_n : staged_n;

endmodule
