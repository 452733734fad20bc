// -----------------------------------------------------------------------------
// digest_cluster.sv : spine, foot and egress around eight digest lanes
// -----------------------------------------------------------------------------
module digest_cluster
  import digest_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  input  logic [CTX_BITS-1:0]            in_ctx,
  input  logic [BYTE_COUNT_BITS-1:0]     in_bytes,
  input  logic                           in_start,
  input  logic                           in_end,
  input  logic                           in_close,
  input  logic [8*BEAT_BYTES-1:0]        in_data,
  output logic [LANES-1:0]               in_credit,

  output logic                           out_valid,
  output logic                           out_last,
  output logic [RECORD_BEAT_BITS-1:0]    out_data,
  input  logic                           out_ready,

  input  logic                           ring_clk,
  input  logic                           ring_rst_n,
  input  logic                           ring_in_valid,
  input  logic [RING_FRAME_BITS-1:0]     ring_in_data,
  output logic                           ring_out_valid,
  output logic [RING_FRAME_BITS-1:0]     ring_out_data,
  output logic                           ring_ready,

  input  logic                           scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  // Body to be written

endmodule
