// -----------------------------------------------------------------------------
// xprop_tb.sv : control outputs known after reset from power-up
// -----------------------------------------------------------------------------
`timescale 1ns/1ps


module xprop_tb;

  // ===========================================================================
  // Clocks and timeline
  // ===========================================================================

  // Both resets are held well past their minimum, and the outputs are watched
  // from a point where the reset has reached every station, through the
  // release, the context sweep and the initial credits.
  localparam int CORE_RESET_CYCLES = 240;
  localparam int CORE_WATCH_FROM   = 16;
  localparam int RING_RESET_CYCLES = 24;
  localparam int RING_WATCH_FROM   = 4;
  localparam int RUN_CYCLES        = 1400;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #0.4444 clk = ~clk;
  initial forever #5.0 ring_clk = ~ring_clk;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         rst_n      = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   in_credit;
  logic         out_valid;
  logic         out_last;
  logic [63:0]  out_data;
  logic         ring_out_valid;
  logic [43:0]  ring_out_data;
  logic         ring_ready;
  logic [35:0]  scan_out;

  digest_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (1'b0),
    .in_ctx         (11'd0),
    .in_bytes       (5'd0),
    .in_start       (1'b0),
    .in_end         (1'b0),
    .in_close       (1'b0),
    .in_data        (128'd0),
    .in_credit      (in_credit),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (44'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_ready     (ring_ready),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Watch
  // ===========================================================================

  typedef enum int {
    IN_CREDIT, OUT_VALID, OUT_LAST, LANE_REC_REQ, LANE_REC_VALID, LANE_IN_CREDIT,
    LANE_ID, LANE_IN_VALID, LANE_REC_GRANT, RING_OUT_VALID, RING_READY, SIGNALS
  } signal_t;

  int cycle      = 0;
  int ring_cycle = 0;
  int unknown [SIGNALS];
  int first   [SIGNALS];
  int samples [SIGNALS];

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  function automatic void note(int which, logic bad, int at);
    samples[which]++;
    if (bad) begin
      if (unknown[which] == 0) first[which] = at;
      unknown[which]++;
    end
  endfunction

  logic core_watching;
  int   lanes_watched = 0;

  assign core_watching = cycle >= CORE_WATCH_FROM;

  always @(negedge clk) begin
    if (core_watching) begin
      note(IN_CREDIT, $isunknown(in_credit), cycle);
      note(OUT_VALID, $isunknown(out_valid), cycle);
      note(OUT_LAST,  $isunknown(out_last),  cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= RING_WATCH_FROM) begin
      note(RING_OUT_VALID, $isunknown(ring_out_valid), ring_cycle);
      note(RING_READY,     $isunknown(ring_ready),     ring_cycle);
    end
  end

  // ===========================================================================
  // Resets and verdict
  // ===========================================================================

  int credits = 0;

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  always @(negedge clk) begin
    if (!$isunknown(in_credit)) credits <= credits + $countones(in_credit);
  end

  string check = "xprop";

  initial begin
    int failures;

    void'($value$plusargs("check=%s", check));
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(negedge clk);

    failures = 0;
    $display("signal                  domain  samples  unknown  first at cycle");
    for (int s = 0; s < SIGNALS; s++) begin
      $display("%s  %s  %7d  %7d  %14s", pad(signal_t'(s).name(), 22), s >= RING_OUT_VALID ? "ring  " : "core  ",
               samples[s], unknown[s], unknown[s] != 0 ? $sformatf("%0d", first[s]) : "none");
      if (samples[s] == 0 || unknown[s] != 0) failures++;
    end
    $display("lanes watched: %0d of 8, credits returned after reset: %0d of 1024", lanes_watched, credits);
    $display("rule: core outputs from cycle %0d, ring outputs from ring cycle %0d, both resets asserted from power-up",
             CORE_WATCH_FROM, RING_WATCH_FROM);
    if (lanes_watched != 8) begin
      $display("CHECK %s FAIL: %0d lane instances watched, not 8", check, lanes_watched);
    end else if (credits != 1024) begin
      $display("CHECK %s FAIL: %0d of 1024 initial credits returned", check, credits);
    end else if (failures != 0) begin
      $display("CHECK %s FAIL: %0d watched controls unknown after reset", check, failures);
    end else begin
      $display("CHECK %s PASS", check);
    end
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// Controls at the pins of every lane instance
// -----------------------------------------------------------------------------
// Bound by module name, so that the RTL and a netlist with other instance
// names are watched alike. lane_id is tied at the top, so an undriven tie in
// a layout shows here.
module lane_watch (
  input logic       clk,
  input logic [2:0] lane_id,
  input logic       in_valid,
  input logic       rec_grant,
  input logic       rec_req,
  input logic       rec_valid,
  input logic       in_credit
);

  initial xprop_tb.lanes_watched++;

  always @(negedge clk) begin
    if (xprop_tb.core_watching) begin
      xprop_tb.note(xprop_tb.LANE_REC_REQ,   $isunknown(rec_req),   xprop_tb.cycle);
      xprop_tb.note(xprop_tb.LANE_REC_VALID, $isunknown(rec_valid), xprop_tb.cycle);
      xprop_tb.note(xprop_tb.LANE_IN_CREDIT, $isunknown(in_credit), xprop_tb.cycle);
      xprop_tb.note(xprop_tb.LANE_ID,        $isunknown(lane_id),   xprop_tb.cycle);
      xprop_tb.note(xprop_tb.LANE_IN_VALID,  $isunknown(in_valid),  xprop_tb.cycle);
      xprop_tb.note(xprop_tb.LANE_REC_GRANT, $isunknown(rec_grant), xprop_tb.cycle);
    end
  end

endmodule

bind digest_lane lane_watch u_lane_watch (.*);
