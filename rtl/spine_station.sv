// -----------------------------------------------------------------------------
// spine_station.sv : one pipeline stage of the spine
// -----------------------------------------------------------------------------
module spine_station
  import digest_pkg::*;
#(
  parameter int SELECT_BIT  = 0,
  parameter int DOWN_BITS   = 2,
  parameter int SOUTH_LANES = 0,
  parameter bit HAS_LANES   = 1'b1,
  parameter int GRANT_PAD   = 0,
  parameter int BEAT_BITS   = LANE_BITS + SLOT_BITS + BYTE_COUNT_BITS + 3 + 8 * BEAT_BYTES
) (
  input  logic                                   clk,
  input  logic                                   rst_in_n,
  output logic                                   rst_out_n,
  input  logic                                   ring_clk,
  input  logic                                   ring_rst_in_n,
  output logic                                   ring_rst_out_n,
  input  logic                                   scan_en,

  input  logic                                   beat_in_valid,
  input  logic [BEAT_BITS-1:0]                   beat_in,
  output logic [1:0]                             beat_out_valid,
  output logic [BEAT_BITS-1:0]                   beat_out,

  input  logic [DOWN_BITS-1:0]                   down_in,
  output logic [DOWN_BITS-1:0]                   down_out,

  input  logic [1:0]                             lane_rec_req,
  input  logic [1:0]                             lane_rec_valid,
  input  logic [1:0][RECORD_BEAT_BITS-1:0]       lane_rec_data,
  output logic [1:0]                             lane_rec_grant,

  input  logic [LANES-1:0]                       rec_req_in,
  input  logic                                   rec_valid_in,
  input  logic [RECORD_BEAT_BITS-1:0]            rec_data_in,
  output logic [LANES-1:0]                       rec_req_out,
  output logic                                   rec_valid_out,
  output logic [RECORD_BEAT_BITS-1:0]            rec_data_out,
  input  logic [LANES-1:0]                       grant_in,
  output logic [LANES-1:0]                       grant_out
);

  localparam int LANE_LSB = BEAT_BITS - LANE_BITS;

  // ===========================================================================
  // Reset pipelines
  // ===========================================================================

  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_out_n <= ring_rst_in_n;
  end

  // ===========================================================================
  // Ingress forward
  // ===========================================================================

  logic select;
  logic beat_clk;

  assign select = beat_in[LANE_LSB + SELECT_BIT];

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      beat_out_valid <= 2'b00;
    end else begin
      beat_out_valid <= {beat_in_valid & select, beat_in_valid & ~select};
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_in_valid),
    .reset       (~rst_out_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_out <= beat_in;
  end

  // ===========================================================================
  // Credit return
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      down_out <= '0;
    end else begin
      down_out <= down_in;
    end
  end

  // ===========================================================================
  // Record requests and grants
  // ===========================================================================

  // Grants of the nearer rows are delayed by the difference in round trip, so
  // every lane answers a grant at the same cycle seen from the egress.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    if (k < SOUTH_LANES) begin : g_through
      always_ff @(posedge clk) begin
        if (!rst_out_n) begin
          rec_req_out[k] <= 1'b0;
          grant_out[k]   <= 1'b0;
        end else begin
          rec_req_out[k] <= rec_req_in[k];
          grant_out[k]   <= grant_in[k];
        end
      end
    end else if (HAS_LANES && (k < SOUTH_LANES + 2)) begin : g_own
      logic [GRANT_PAD:0] grant_delay;

      always_ff @(posedge clk) begin
        if (!rst_out_n) begin
          rec_req_out[k] <= 1'b0;
          grant_delay    <= '0;
        end else begin
          rec_req_out[k] <= lane_rec_req[k - SOUTH_LANES];
          grant_delay    <= (GRANT_PAD + 1)'({grant_in[k], grant_delay} >> 1);
        end
      end

      assign lane_rec_grant[k - SOUTH_LANES] = grant_delay[0];
      assign grant_out[k]                    = 1'b0;
    end else begin : g_absent
      assign rec_req_out[k] = 1'b0;
      assign grant_out[k]   = 1'b0;
    end
  end

  if (!HAS_LANES) begin : g_no_lanes
    assign lane_rec_grant = 2'b00;
  end

  // ===========================================================================
  // Record beats
  // ===========================================================================

  logic                        merged_valid;
  logic [RECORD_BEAT_BITS-1:0] merged_data;
  logic                        rec_clk;

  // Records never overlap on the bus, so the sources are ORed.
  if (HAS_LANES) begin : g_merge
    assign merged_valid = rec_valid_in | lane_rec_valid[0] | lane_rec_valid[1];
    assign merged_data  = ({RECORD_BEAT_BITS{rec_valid_in}}      & rec_data_in)
                        | ({RECORD_BEAT_BITS{lane_rec_valid[0]}} & lane_rec_data[0])
                        | ({RECORD_BEAT_BITS{lane_rec_valid[1]}} & lane_rec_data[1]);
  end else begin : g_pass
    assign merged_valid = rec_valid_in;
    assign merged_data  = rec_data_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      rec_valid_out <= 1'b0;
    end else begin
      rec_valid_out <= merged_valid;
    end
  end

  clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (merged_valid),
    .reset       (~rst_out_n),
    .test_enable (scan_en),
    .gated_clk   (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_data_out <= merged_data;
  end

endmodule
