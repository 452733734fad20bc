// -----------------------------------------------------------------------------
// lane_quartile.sv : quartile search and 2-bit coding at close
// -----------------------------------------------------------------------------
module lane_quartile
  import digest_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  input  logic                                   load,
  input  logic [BUCKETS-1:0][COUNT_BITS-1:0]     load_counts,
  input  logic [RECORD_BEAT_BITS-1:0]            load_header,

  output logic                                   full,
  output logic                                   done,
  output logic [RECORD_BEATS*RECORD_BEAT_BITS-1:0] record,
  input  logic                                   taken
);

  localparam int QUARTILES  = 3;
  localparam int RANK_BITS  = 7;

  localparam logic [QUARTILES-1:0][RANK_BITS-1:0] RANK = {7'd48, 7'd32, 7'd16};

  // ===========================================================================
  // Control
  // ===========================================================================

  // One step decides one bit of all three quartiles, most significant first
  logic       busy;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else if (load) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 3'd1;
      if (step == 3'(COUNT_BITS - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else if (taken) begin
      done <= 1'b0;
    end
  end

  assign full = busy | done;

  // ===========================================================================
  // Search
  // ===========================================================================

  logic quartile_clk;

  clock_gate u_quartile_gate (
    .clk         (clk),
    .enable      (load | busy),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (quartile_clk)
  );

  logic [BUCKETS-1:0][COUNT_BITS-1:0]  values;
  logic [RECORD_BEAT_BITS-1:0]         header;
  logic [QUARTILES-1:0][BUCKETS-1:0]   match;
  logic [QUARTILES-1:0][BUCKETS-1:0]   greater;
  logic [QUARTILES-1:0][RANK_BITS-1:0] remaining;

  logic [BUCKETS-1:0]                  top_bit;
  logic [QUARTILES-1:0][RANK_BITS-1:0] zeros;
  logic [QUARTILES-1:0]                quartile_bit;

  always_comb begin
    for (int j = 0; j < BUCKETS; j++) begin
      top_bit[j] = values[j][COUNT_BITS-1];
    end
  end

  // The rank still sought among the candidates is kept rather than the count
  // below them. A step then needs only a compare after the count of zeros.
  logic [QUARTILES-1:0][BUCKETS-1:0] candidate;
  logic [QUARTILES-1:0][31:0][1:0]   sum_2;
  logic [QUARTILES-1:0][15:0][2:0]   sum_4;
  logic [QUARTILES-1:0][7:0][3:0]    sum_8;
  logic [QUARTILES-1:0][3:0][4:0]    sum_16;
  logic [QUARTILES-1:0][1:0][5:0]    sum_32;

  // Candidates with a 0 in the current bit, counted by a tree of adders
  always_comb begin
    for (int q = 0; q < QUARTILES; q++) begin
      candidate[q] = match[q] & ~top_bit;
      for (int i = 0; i < 32; i++) begin
        sum_2[q][i] = 2'(candidate[q][2*i]) + 2'(candidate[q][2*i+1]);
      end
      for (int i = 0; i < 16; i++) begin
        sum_4[q][i] = 3'(sum_2[q][2*i]) + 3'(sum_2[q][2*i+1]);
      end
      for (int i = 0; i < 8; i++) begin
        sum_8[q][i] = 4'(sum_4[q][2*i]) + 4'(sum_4[q][2*i+1]);
      end
      for (int i = 0; i < 4; i++) begin
        sum_16[q][i] = 5'(sum_8[q][2*i]) + 5'(sum_8[q][2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        sum_32[q][i] = 6'(sum_16[q][2*i]) + 6'(sum_16[q][2*i+1]);
      end
      zeros[q]        = RANK_BITS'(sum_32[q][0]) + RANK_BITS'(sum_32[q][1]);
      quartile_bit[q] = zeros[q] < remaining[q];
    end
  end

  always_ff @(posedge quartile_clk) begin
    if (reset) begin
      match     <= '0;
      greater   <= '0;
      remaining <= '0;
    end else if (load) begin
      values    <= load_counts;
      header    <= load_header;
      match     <= '1;
      greater   <= '0;
      remaining <= RANK;
    end else if (busy) begin
      for (int j = 0; j < BUCKETS; j++) begin
        values[j] <= {values[j][COUNT_BITS-2:0], 1'b0};
      end
      for (int q = 0; q < QUARTILES; q++) begin
        if (quartile_bit[q]) begin
          remaining[q] <= remaining[q] - zeros[q];
        end
        for (int j = 0; j < BUCKETS; j++) begin
          match[q][j]   <= match[q][j] & (top_bit[j] == quartile_bit[q]);
          greater[q][j] <= greater[q][j] | (match[q][j] & top_bit[j] & ~quartile_bit[q]);
        end
      end
    end
  end

  // ===========================================================================
  // Coding
  // ===========================================================================

  // Code as the number of quartiles below the count (q1 <= q2 <= q3)
  logic [BUCKETS-1:0][1:0] code;

  always_comb begin
    for (int j = 0; j < BUCKETS; j++) begin
      code[j] = 2'(greater[0][j]) + 2'(greater[1][j]) + 2'(greater[2][j]);
    end
  end

  assign record = {code, header};

endmodule
