// -----------------------------------------------------------------------------
// digest_lane.sv : one hardened lane, 256 contexts and their digests
// -----------------------------------------------------------------------------
module digest_lane
  import digest_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [LANE_BITS-1:0]        lane_id,

  input  logic                        in_valid,
  input  logic [SLOT_BITS-1:0]        in_slot,
  input  logic [BYTE_COUNT_BITS-1:0]  in_bytes,
  input  logic                        in_start,
  input  logic                        in_end,
  input  logic                        in_close,
  input  logic [8*BEAT_BYTES-1:0]     in_data,
  output logic                        in_credit,

  output logic                        rec_req,
  input  logic                        rec_grant,
  output logic                        rec_valid,
  output logic [RECORD_BEAT_BITS-1:0] rec_data,

  input  logic                        ring_in_valid,
  input  logic [RING_FRAME_BITS-1:0]  ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_FRAME_BITS-1:0]  ring_out_data,

  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // Body to be written

endmodule
