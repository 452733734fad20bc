// -----------------------------------------------------------------------------
// lane_hash.sv : byte triplets and multiply-xor bucket indices
// -----------------------------------------------------------------------------
module lane_hash
  import digest_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                token_valid,
  input  logic                                token_close,
  input  logic [2:0]                          token_count,
  input  logic [BYTES_PER_CYCLE-1:0][7:0]     token_bytes,
  input  logic [23:0]                         tail,
  input  logic [1:0]                          position,

  output logic                                product_close,
  output logic                                index_valid,
  output logic                                index_close,
  output logic [BYTES_PER_CYCLE-1:0]          index_used,
  output logic [BYTES_PER_CYCLE-1:0][5:0]     index_a,
  output logic [BYTES_PER_CYCLE-1:0][5:0]     index_b
);

  localparam int HALF = 12;

  // ===========================================================================
  // Triplets
  // ===========================================================================

  // Oldest byte lowest: three bytes of tail, then the bytes of the cycle
  logic [BYTES_PER_CYCLE+2:0][7:0] window;
  logic [BYTES_PER_CYCLE-1:0]      used;

  assign window = {token_bytes, tail};

  for (genvar k = 0; k < BYTES_PER_CYCLE; k++) begin : g_used
    assign used[k] = token_valid && (3'(k) < token_count) && (4'(position) + 4'(k) >= 4'd3);
  end

  // ===========================================================================
  // Products
  // ===========================================================================

  // The product mod 2^24 is split at bit 12. Only its upper half is kept,
  // which is the upper half of (low * M) plus (high * M) mod 2^12, with no
  // carry from below.
  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (token_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  logic                                      product_valid;
  logic [BYTES_PER_CYCLE-1:0]                product_used;
  logic [BYTES_PER_CYCLE-1:0][1:0][HALF-1:0] low_part;
  logic [BYTES_PER_CYCLE-1:0][1:0][HALF-1:0] high_part;

  for (genvar k = 0; k < BYTES_PER_CYCLE; k++) begin : g_product
    logic [23:0]          triplet_a;
    logic [23:0]          triplet_b;
    logic [1:0][23:0]     keyed;
    logic [1:0][23:0]     low_product;
    logic [1:0][HALF-1:0] high_product;

    assign triplet_a = {window[k+1], window[k+2], window[k+3]};
    assign triplet_b = {window[k],   window[k+1], window[k+3]};
    assign keyed[0]  = triplet_a ^ HASH_KEY_A;
    assign keyed[1]  = triplet_b ^ HASH_KEY_B;

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign low_product[h]  = 24'(keyed[h][HALF-1:0]) * HASH_MULTIPLIER;
      assign high_product[h] = keyed[h][23:HALF] * HASH_MULTIPLIER[HALF-1:0];

      always_ff @(posedge product_clk) begin
        if (token_valid) begin
          low_part[k][h]  <= low_product[h][23:HALF];
          high_part[k][h] <= high_product[h];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_close <= 1'b0;
      product_used  <= '0;
    end else begin
      product_valid <= token_valid;
      product_close <= token_valid && token_close;
      product_used  <= used;
    end
  end

  // ===========================================================================
  // Indices
  // ===========================================================================

  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (product_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  for (genvar k = 0; k < BYTES_PER_CYCLE; k++) begin : g_index
    logic [5:0] top_a;
    logic [5:0] top_b;

    assign top_a = 6'((low_part[k][0] + high_part[k][0]) >> (HALF - 6));
    assign top_b = 6'((low_part[k][1] + high_part[k][1]) >> (HALF - 6));

    always_ff @(posedge index_clk) begin
      if (product_valid) begin
        index_a[k] <= top_a;
        index_b[k] <= top_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b0;
      index_close <= 1'b0;
      index_used  <= '0;
    end else begin
      index_valid <= product_valid;
      index_close <= product_close;
      index_used  <= product_used;
    end
  end

endmodule
