// -----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with release stretch
// -----------------------------------------------------------------------------
module reset_sync #(
  parameter int STRETCH = 16
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic synchronized_n,
  output logic reset_n
);

  localparam int COUNT_BITS = $clog2(STRETCH + 1);

  // Plain flops throughout, because no ASAP7 scan flop has an asynchronous
  // reset. The input is held low for two cycles at least, so the two stages
  // always see it.
  cdc_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synchronized_n)
  );

  // Release stretch
  logic [COUNT_BITS-1:0] remaining;

  always_ff @(posedge clk) begin
    if (!synchronized_n) begin
      remaining <= COUNT_BITS'(STRETCH);
      reset_n   <= 1'b0;
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
      reset_n   <= 1'b0;
    end else begin
      reset_n   <= 1'b1;
    end
  end

endmodule
