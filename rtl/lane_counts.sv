// -----------------------------------------------------------------------------
// lane_counts.sv : bucket count working copy, halving and update
// -----------------------------------------------------------------------------
module lane_counts
  import digest_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic                                   index_valid,
  input  logic                                   index_close,
  input  logic [BYTES_PER_CYCLE-1:0]             index_used,
  input  logic [BYTES_PER_CYCLE-1:0][5:0]        index_a,
  input  logic [BYTES_PER_CYCLE-1:0][5:0]        index_b,

  input  logic                                   load,
  input  logic [BUCKETS-1:0][COUNT_BITS-1:0]     load_counts,
  input  logic [3:0]                             load_halvings,
  output logic [BUCKETS-1:0][COUNT_BITS-1:0]     counts,
  output logic [3:0]                             halvings,

  output logic                                   update_close,
  output logic                                   halving,
  output logic                                   close_ready,
  output logic [BUCKETS-1:0][COUNT_BITS-1:0]     close_counts,
  output logic [3:0]                             close_halvings
);

  localparam int PREFIX_BITS  = 4;
  localparam int ADDEND_BITS  = 5;
  localparam int SUM_BITS     = COUNT_BITS + 1;
  localparam int LOW_BITS     = 5;
  localparam int LOW_SUM_BITS = LOW_BITS + 1;
  localparam int GROUP        = 8;
  localparam int GROUPS       = BUCKETS / GROUP;
  localparam int PAIRS        = (BYTES_PER_CYCLE + 1) / 2;

  // ===========================================================================
  // Match counting
  // ===========================================================================

  logic [BYTES_PER_CYCLE-1:0][BUCKETS-1:0][1:0]             increment;
  logic [BYTES_PER_CYCLE-1:0][BUCKETS-1:0][PREFIX_BITS-1:0] prefix;
  logic [BUCKETS-1:0][PREFIX_BITS-1:0]                      running;

  for (genvar k = 0; k < BYTES_PER_CYCLE; k++) begin : g_byte
    for (genvar j = 0; j < BUCKETS; j++) begin : g_bucket
      logic hit_a;
      logic hit_b;

      assign hit_a           = index_used[k] && (index_a[k] == 6'(j));
      assign hit_b           = index_used[k] && (index_b[k] == 6'(j));
      assign increment[k][j] = {hit_a & hit_b, hit_a ^ hit_b};
    end
  end

  // Running sum over the bytes of the cycle
  always_comb begin
    for (int j = 0; j < BUCKETS; j++) begin
      running[j] = '0;
      for (int k = 0; k < BYTES_PER_CYCLE; k++) begin
        running[j]   = running[j] + PREFIX_BITS'(increment[k][j]);
        prefix[k][j] = running[j];
      end
    end
  end

  // ===========================================================================
  // Halving decision, one cycle ahead
  // ===========================================================================

  logic                                         update_valid;
  logic                                         update_close_flag;
  logic [GROUPS-1:0]                            update_halve;
  logic [GROUPS-1:0][BYTES_PER_CYCLE-1:0]       update_double;
  logic [BYTES_PER_CYCLE-1:0][BUCKETS-1:0][1:0] update_increment;
  logic [BUCKETS-1:0][PREFIX_BITS-1:0]          update_total;

  logic [BUCKETS-1:0][PREFIX_BITS-1:0] pending_total;
  logic [BYTES_PER_CYCLE-1:0]          crossing;
  logic                                lookahead;
  logic                                halve_next;
  logic [BYTES_PER_CYCLE-1:0]          double_next;

  // Increments still being added this cycle
  always_comb begin
    for (int j = 0; j < BUCKETS; j++) begin
      pending_total[j] = update_valid ? update_total[j] : '0;
    end
  end

  // Two cycles add at most 24, and only a count of 224 or more can pass 255.
  // The margin it has left is formed from registers alone and compared with
  // the prefix. Whenever the decision is used, the count plus this cycle's
  // increments is at most 255 and the margin is positive. Because the prefix
  // only grows, crossing[k] also holds for every later byte.
  logic [BUCKETS-1:0]                   near_top;
  logic [BUCKETS-1:0][LOW_SUM_BITS-1:0] margin;

  always_comb begin
    for (int j = 0; j < BUCKETS; j++) begin
      near_top[j] = &counts[j][COUNT_BITS-1:LOW_BITS];
      margin[j]   = LOW_SUM_BITS'(32) - LOW_SUM_BITS'(counts[j][LOW_BITS-1:0]) - LOW_SUM_BITS'(pending_total[j]);
    end
  end

  always_comb begin
    crossing = '0;
    for (int k = 0; k < BYTES_PER_CYCLE; k++) begin
      for (int j = 0; j < BUCKETS; j++) begin
        if (near_top[j] && (LOW_SUM_BITS'(prefix[k][j]) >= margin[j])) begin
          crossing[k] = 1'b1;
        end
      end
    end
  end

  // After a halving no count exceeds 139 for two cycles, and a close leaves zeros
  assign lookahead   = index_valid && !update_halve[0] && !(update_valid && update_close_flag);
  assign halve_next  = lookahead && crossing[BYTES_PER_CYCLE-1];
  assign double_next = lookahead ? crossing : '0;

  // ===========================================================================
  // Update stage registers
  // ===========================================================================

  // The decision is held in one copy for each eight buckets, so that no copy
  // drives more than a few dozen selects.

  logic increment_clk;

  clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (index_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid      <= 1'b0;
      update_close_flag <= 1'b0;
      update_halve      <= '0;
      update_double     <= '0;
    end else begin
      update_valid      <= index_valid;
      update_close_flag <= index_close;
      update_halve      <= {GROUPS{halve_next}};
      update_double     <= {GROUPS{double_next}};
    end
  end

  // The total of each bucket is kept beside the increments, so that the
  // decision for the next cycle starts from registers.
  always_ff @(posedge increment_clk) begin
    if (index_valid) begin
      update_increment <= increment;
      update_total     <= prefix[BYTES_PER_CYCLE-1];
    end
  end

  // ===========================================================================
  // Count update
  // ===========================================================================

  // Bytes at or after the halving add twice, then the sum is halved:
  // floor((c + s) / 2) + r equals floor((c + s + 2r) / 2).
  logic [BUCKETS-1:0][ADDEND_BITS-1:0] addend;
  logic [BUCKETS-1:0][SUM_BITS-1:0]    sum;
  logic [BUCKETS-1:0][COUNT_BITS-1:0]  updated;
  logic [3:0]                          halvings_updated;

  logic [BUCKETS-1:0][BYTES_PER_CYCLE-1:0][2:0] weighted;
  logic [BUCKETS-1:0][PAIRS-1:0][3:0]           pair_sum;

  // Weighted increments added in pairs, then the pairs
  always_comb begin
    for (int j = 0; j < BUCKETS; j++) begin
      for (int k = 0; k < BYTES_PER_CYCLE; k++) begin
        if (update_double[j/GROUP][k]) begin
          weighted[j][k] = {update_increment[k][j], 1'b0};
        end else begin
          weighted[j][k] = {1'b0, update_increment[k][j]};
        end
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (2*p+1 < BYTES_PER_CYCLE) begin
          pair_sum[j][p] = 4'(weighted[j][2*p]) + 4'(weighted[j][2*p+1]);
        end else begin
          pair_sum[j][p] = 4'(weighted[j][2*p]);
        end
      end
      addend[j] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        addend[j] = addend[j] + ADDEND_BITS'(pair_sum[j][p]);
      end
      sum[j]     = SUM_BITS'(counts[j]) + SUM_BITS'(addend[j]);
      updated[j] = update_halve[j/GROUP] ? sum[j][SUM_BITS-1:1] : sum[j][COUNT_BITS-1:0];
    end
  end

  assign halvings_updated = (update_halve[0] && halvings != 4'hF) ? halvings + 4'd1 : halvings;

  // ===========================================================================
  // Working copy
  // ===========================================================================

  // A closed file stays in the working copy for one more cycle, from which
  // the quartile unit takes it, and reads as zeros from then on.
  logic                               count_clk;
  logic [BUCKETS-1:0][COUNT_BITS-1:0] working;
  logic [3:0]                         working_halvings;
  logic                               cleared;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (load | update_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      working          <= '0;
      working_halvings <= '0;
      cleared          <= 1'b0;
    end else if (load) begin
      working          <= load_counts;
      working_halvings <= load_halvings;
      cleared          <= 1'b0;
    end else if (update_valid) begin
      working          <= updated;
      working_halvings <= halvings_updated;
      cleared          <= update_close_flag;
    end
  end

  assign counts   = cleared ? '0 : working;
  assign halvings = cleared ? '0 : working_halvings;

  // ===========================================================================
  // Close
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      close_ready <= 1'b0;
    end else begin
      close_ready <= update_valid && update_close_flag;
    end
  end

  assign update_close   = update_valid && update_close_flag;
  assign halving        = update_halve[0];
  assign close_counts   = working;
  assign close_halvings = working_halvings;

endmodule
