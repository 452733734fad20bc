// -----------------------------------------------------------------------------
// scan_tb.sv : shift a pattern through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_tb;

`ifdef CLUSTER
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam int SETTLE = 64;

  // ===========================================================================
  // Shift clocks
  // ===========================================================================

  // The core chains shift on clk with ring_clk stopped, then the ring chains
  // on ring_clk with clk stopped, so that a flop on the wrong clock breaks its
  // chain. The phase changes while the shift clock is low.
  logic shift_clk  = 1'b0;
  logic ring_phase = 1'b0;
  logic clk;
  logic ring_clk;

  initial forever #5.0 shift_clk = ~shift_clk;

  assign clk      = shift_clk & !ring_phase;
  assign ring_clk = shift_clk & ring_phase;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef CLUSTER
  digest_cluster dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_ctx         (11'd0),
    .in_bytes       (5'd0),
    .in_start       (1'b0),
    .in_end         (1'b0),
    .in_close       (1'b0),
    .in_data        (128'd0),
    .in_credit      (),
    .out_valid      (),
    .out_last       (),
    .out_data       (),
    .out_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (44'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_ready     (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  digest_lane dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .lane_id        (3'd0),
    .in_valid       (1'b0),
    .in_slot        (8'd0),
    .in_bytes       (5'd0),
    .in_start       (1'b0),
    .in_end         (1'b0),
    .in_close       (1'b0),
    .in_data        (128'd0),
    .in_credit      (),
    .rec_req        (),
    .rec_grant      (1'b0),
    .rec_valid      (),
    .rec_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (44'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ===========================================================================
  // Chains
  // ===========================================================================

  int length    [CHAINS];
  int invert    [CHAINS];
  int compared  [CHAINS];
  int wrong     [CHAINS];
  int first_bad [CHAINS];
  int    longest = 0;
  int    chains;
  string check   = "scan";

  initial begin
    void'($value$plusargs("check=%s", check));
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("CHECK %s FAIL: %0d chains given, the design has %0d", check, chains, CHAINS);
      $finish;
    end
    for (int j = 0; j < CHAINS; j++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", j), length[j]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", j), invert[j])) begin
        $display("CHECK %s FAIL: no length or inversion given for chain %0d", check, j);
        $finish;
      end
      if (length[j] > longest) longest = length[j];
    end
  end

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  // Bit t of a chain's pattern enters at the edge that ends cycle t and must
  // be at scan_out in cycle t + length. Patterns come from one LFSR per chain,
  // so a chain one flop longer or shorter than its count fails.
  localparam int HISTORY = 8192;

  logic [31:0] lfsr    [CHAINS];
  logic        pattern [CHAINS][HISTORY];
  int          cycle   = 0;
  bit          shifted = 0;

  // Chain 3 of every lane group and port 35 are in the ring domain
  function automatic bit ring_chain(int j);
    return j % 4 == 3;
  endfunction

  initial begin
    #1;
    for (int j = 0; j < CHAINS; j++) lfsr[j] = 32'hACE1_0000 ^ (j * 32'h9E37);
    wait (longest > 0);
    for (int phase = 0; phase < 2; phase++) begin
      ring_phase = phase[0];
      cycle      = 0;
      while (cycle < longest + SETTLE) begin
        @(negedge shift_clk);
        for (int j = 0; j < CHAINS; j++) begin
          if (ring_chain(j) != phase[0]) continue;
          if (cycle >= length[j]) begin
            compared[j]++;
            if (scan_out[j] !== (pattern[j][(cycle - length[j]) % HISTORY] ^ invert[j][0])) begin
              if (wrong[j] == 0) first_bad[j] = cycle;
              wrong[j]++;
            end
          end
          pattern[j][cycle % HISTORY] = lfsr[j][0];
          scan_in[j] <= lfsr[j][0];
          lfsr[j] = {lfsr[j][30:0], lfsr[j][31] ^ lfsr[j][21] ^ lfsr[j][1] ^ lfsr[j][0]};
        end
        cycle++;
      end
    end
    shifted = 1;
  end

  initial begin
    int failures;
    #2;
    if (longest + SETTLE >= HISTORY) begin
      $display("CHECK %s FAIL: chain of %0d flops is longer than the pattern history", check, longest);
      $finish;
    end
    wait (shifted);

    failures = 0;
    $display("chain  clock     length  inverted  compared  wrong  first wrong cycle");
    for (int j = 0; j < CHAINS; j++) begin
      $display("%5d  %-8s  %6d  %8d  %8d  %5d  %17s", j, ring_chain(j) ? "ring_clk" : "clk", length[j], invert[j],
               compared[j], wrong[j], wrong[j] != 0 ? $sformatf("%0d", first_bad[j]) : "none");
      if (wrong[j] != 0 || compared[j] < SETTLE) failures++;
    end
    $display("rule: scan_en 1, core chains shifted on clk alone, then ring chains on ring_clk alone, each %0d cycles past the longest chain, output equal to the input of length cycles before, inverted as the chain's parity", SETTLE);
    if (failures != 0) begin
      $display("CHECK %s FAIL: %0d chains do not shift", check, failures);
    end else begin
      $display("CHECK %s PASS", check);
    end
    $finish;
  end

endmodule
