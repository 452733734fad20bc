// -----------------------------------------------------------------------------
// clock_gate.sv : wrapper of the integrated clock-gating cell
// -----------------------------------------------------------------------------
// The gate also opens while the domain's reset is asserted, so that the flops
// behind it take their synchronous reset.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (open),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
