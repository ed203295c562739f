// Register behind its own clock gate, clocked only on load and in reset.
module gate_ctrl_reg #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               HAS_RESET   = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic enable;
  logic gated_clk;

  assign enable = HAS_RESET ? load || !rst_n : load;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (HAS_RESET && !rst_n)
      q <= RESET_VALUE;
    else
      q <= d;
  end

endmodule
