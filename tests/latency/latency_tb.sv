// -----------------------------------------------------------------------------
// latency_tb.sv : ingress and credit latency of every lane
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module latency_tb;
  import digest_pkg::*;

  // ===========================================================================
  // Clocks and limits
  // ===========================================================================

  localparam int  INGRESS_LIMIT = 6;
  localparam int  RELEASE_LIMIT = 6;
  localparam int  WAIT_LIMIT    = 4000;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #0.4444 clk = ~clk;
  initial forever #5.0 ring_clk = ~ring_clk;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                           rst_n      = 1'b0;
  logic                           ring_rst_n = 1'b0;
  logic                           in_valid   = 1'b0;
  logic [CTX_BITS-1:0]            in_ctx     = '0;
  logic [BYTE_COUNT_BITS-1:0]     in_bytes   = '0;
  logic                           in_start   = 1'b0;
  logic                           in_end     = 1'b0;
  logic                           in_close   = 1'b0;
  logic [8*BEAT_BYTES-1:0]        in_data    = '0;
  logic [LANES-1:0]               in_credit;
  logic                           out_valid;
  logic                           out_last;
  logic [RECORD_BEAT_BITS-1:0]    out_data;
  logic                           ring_out_valid;
  logic [RING_FRAME_BITS-1:0]     ring_out_data;
  logic                           ring_ready;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  digest_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ctx         (in_ctx),
    .in_bytes       (in_bytes),
    .in_start       (in_start),
    .in_end         (in_end),
    .in_close       (in_close),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_ready     (ring_ready),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Probes
  // ===========================================================================

  // Set by the lane_probe bound into every lane, indexed by its lane_id
  logic [LANES-1:0] buffer_write = '0;
  logic [LANES-1:0] entry_free   = '0;

  // ===========================================================================
  // Cycle count
  // ===========================================================================

  // Cycle n runs from the n-th rising edge to the next one. Signals are read
  // at the falling edge, so a value read in cycle n is the one that the next
  // edge samples.
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int credits [LANES];

  always @(negedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (in_credit[k] === 1'b1) begin
        credits[k] <= credits[k] + 1;
      end
    end
  end

  // ===========================================================================
  // Measurement
  // ===========================================================================

  int ingress [LANES];
  int credit_return [LANES];
  int failures = 0;

  typedef enum int {WRITE, FREE, CREDIT} event_t;

  function automatic logic seen(event_t what, int lane);
    case (what)
      WRITE:   return buffer_write[lane] === 1'b1;
      FREE:    return entry_free[lane] === 1'b1;
      default: return in_credit[lane] === 1'b1;
    endcase
  endfunction

  task automatic wait_for(input event_t what, input int lane, output int at);
    int start;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        $display("CHECK latency FAIL: lane %0d showed no %s within %0d cycles", lane, what.name(), WAIT_LIMIT);
        $finish;
      end
    end while (!seen(what, lane));
    at = cycle;
  endtask

  initial begin
    int sent;
    int written;
    int freed;
    int returned;

    for (int k = 0; k < LANES; k++) credits[k] = 0;

    repeat (20) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // Initial credits
    while (credits.sum() != LANES * BUFFER_ENTRIES) begin
      @(negedge clk);
      if (cycle > WAIT_LIMIT) begin
        $display("CHECK latency FAIL: %0d of %0d initial credits after %0d cycles", credits.sum(), LANES * BUFFER_ENTRIES, cycle);
        $finish;
      end
    end
    repeat (40) @(negedge clk);

    // One 16-byte segment per lane, alone in the cluster
    for (int k = 0; k < LANES; k++) begin
      in_valid = 1'b1;
      in_ctx   = CTX_BITS'(k + 8 * (k + 1));
      in_bytes = BYTE_COUNT_BITS'(BEAT_BYTES);
      in_start = 1'b1;
      in_end   = 1'b1;
      in_close = 1'b0;
      in_data  = {BEAT_BYTES{8'(8'h30 + k)}};
      sent     = cycle;
      @(negedge clk);
      in_valid = 1'b0;
      in_start = 1'b0;
      in_end   = 1'b0;

      wait_for(WRITE, k, written);
      wait_for(FREE, k, freed);
      wait_for(CREDIT, k, returned);

      // The beat is in the buffer from the cycle after its write, and the
      // entry is free from the cycle after its release.
      ingress[k]  = written + 1 - sent;
      credit_return[k] = returned - (freed + 1);
      repeat (40) @(negedge clk);
    end

    // Table
    $display("lane  ingress to buffer  release to in_credit  (cycles)");
    for (int k = 0; k < LANES; k++) begin
      $display("%4d  %17d  %20d", k, ingress[k], credit_return[k]);
      if (ingress[k] > INGRESS_LIMIT) failures++;
      if (credit_return[k] > RELEASE_LIMIT) failures++;
    end
    $display("rule: both at most %0d cycles for every lane; lanes 6 and 7 are the farthest", INGRESS_LIMIT);
    if (failures != 0) begin
      $display("CHECK latency FAIL: %0d figures over the limit", failures);
    end else begin
      $display("CHECK latency PASS");
    end
    $finish;
  end

endmodule

// -----------------------------------------------------------------------------
// Buffer events of every lane instance
// -----------------------------------------------------------------------------
// Bound by module name, so the probes do not depend on instance names.
module lane_probe (
  input logic [2:0] lane_id,
  input logic       write,
  input logic [1:0] free
);

  // Followed as they change, so that they are settled at the falling edge
  // where the testbench reads them
  always @(write or lane_id) latency_tb.buffer_write[lane_id] = write;
  always @(free or lane_id) latency_tb.entry_free[lane_id] = free != 2'd0;

endmodule

bind digest_lane lane_probe u_lane_probe (
  .lane_id (lane_id),
  .write   (u_buffer.write),
  .free    (u_buffer.free)
);
