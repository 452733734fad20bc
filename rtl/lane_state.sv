// -----------------------------------------------------------------------------
// lane_state.sv : length, checksum and window tail of the file
// -----------------------------------------------------------------------------
module lane_state
  import digest_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  input  logic                            token_valid,
  input  logic [2:0]                      token_count,
  input  logic [BYTES_PER_CYCLE-1:0][7:0] token_bytes,
  input  logic [SLOT_BITS-1:0]            token_slot,
  input  logic                            token_close,
  input  logic                            token_cut_same,

  input  logic                            load,
  input  logic [31:0]                     load_length,
  input  logic [7:0]                      load_sum_a,
  input  logic [7:0]                      load_sum_b,
  input  logic [23:0]                     load_tail,
  input  logic                            load_error,

  output logic [31:0]                     length,
  output logic [7:0]                      sum_a,
  output logic [7:0]                      sum_b,
  output logic [23:0]                     tail,
  output logic                            error,
  output logic [1:0]                      position,

  output logic [SLOT_BITS-1:0]            header_slot,
  output logic [31:0]                     header_length,
  output logic [7:0]                      header_sum_a,
  output logic [7:0]                      header_sum_b,
  output logic                            header_error
);

  assign position = (length > 32'd2) ? 2'd3 : length[1:0];

  // ===========================================================================
  // Length and tail
  // ===========================================================================

  logic [BYTES_PER_CYCLE+2:0][7:0] window;
  logic [31:0]                     length_next;
  logic [23:0]                     tail_next;
  logic                            error_next;

  assign window      = {token_bytes, tail};
  assign length_next = length + 32'(token_count);
  assign tail_next   = {window[token_count+2], window[token_count+1], window[token_count]};
  assign error_next  = error | token_cut_same;

  always_ff @(posedge clk) begin
    if (reset) begin
      length <= '0;
      tail   <= '0;
      error  <= 1'b0;
    end else if (load) begin
      length <= load_length;
      tail   <= load_tail;
      error  <= load_error;
    end else if (token_valid && token_close) begin
      length <= '0;
      tail   <= '0;
      error  <= 1'b0;
    end else if (token_valid) begin
      length <= length_next;
      tail   <= tail_next;
      error  <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid && token_close) begin
      header_slot   <= token_slot;
      header_length <= length_next;
      header_error  <= error_next;
    end
  end

  // ===========================================================================
  // Checksum
  // ===========================================================================

  // Over n bytes, a gains their sum and b gains n * a plus the sum of
  // (n - k) * x[k]. Both sums are formed here and added a cycle later.
  logic [BYTES_PER_CYCLE-1:0][7:0] masked;
  logic [7:0]                      byte_sum;
  logic [7:0]                      weighted_sum;

  always_comb begin
    byte_sum     = '0;
    weighted_sum = '0;
    for (int k = 0; k < BYTES_PER_CYCLE; k++) begin
      masked[k]    = (3'(k) < token_count) ? token_bytes[k] : 8'd0;
      byte_sum     = byte_sum + masked[k];
      weighted_sum = weighted_sum + masked[k] * 8'(token_count - 3'(k));
    end
  end

  logic       sum_valid;
  logic       sum_close;
  logic [2:0] sum_count;
  logic [7:0] sum_bytes;
  logic [7:0] sum_weighted;
  logic [7:0] sum_a_next;
  logic [7:0] sum_b_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_close <= 1'b0;
    end else begin
      sum_valid <= token_valid;
      sum_close <= token_valid && token_close;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      sum_count    <= token_count;
      sum_bytes    <= byte_sum;
      sum_weighted <= weighted_sum;
    end
  end

  assign sum_a_next = sum_a + sum_bytes;
  assign sum_b_next = sum_b + sum_a * 8'(sum_count) + sum_weighted;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_a <= '0;
      sum_b <= '0;
    end else if (load) begin
      sum_a <= load_sum_a;
      sum_b <= load_sum_b;
    end else if (sum_valid && sum_close) begin
      sum_a <= '0;
      sum_b <= '0;
    end else if (sum_valid) begin
      sum_a <= sum_a_next;
      sum_b <= sum_b_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_close) begin
      header_sum_a <= sum_a_next;
      header_sum_b <= sum_b_next;
    end
  end

endmodule
