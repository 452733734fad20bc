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

  localparam int BEAT_BITS = LANE_BITS + SLOT_BITS + BYTE_COUNT_BITS + 3 + 8 * BEAT_BYTES;
  localparam int DATA_MSB  = 8 * BEAT_BYTES - 1;
  localparam int CLOSE_BIT = 8 * BEAT_BYTES;
  localparam int END_BIT   = CLOSE_BIT + 1;
  localparam int START_BIT = CLOSE_BIT + 2;
  localparam int BYTES_LSB = CLOSE_BIT + 3;
  localparam int SLOT_LSB  = BYTES_LSB + BYTE_COUNT_BITS;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_reset_n;
  logic ring_synchronized_n;
  logic ring_reset_n;

  reset_sync #(.STRETCH(CORE_RESET_STRETCH)) u_core_reset (
    .clk            (clk),
    .reset_in_n     (rst_n),
    .synchronized_n (),
    .reset_n        (core_reset_n)
  );

  reset_sync #(.STRETCH(RING_RESET_STRETCH)) u_ring_reset (
    .clk            (ring_clk),
    .reset_in_n     (ring_rst_n),
    .synchronized_n (ring_synchronized_n),
    .reset_n        (ring_reset_n)
  );

  // The farthest lanes leave ring reset three ring cycles after the foot. The
  // synchronized input also clears the delay, so a short ring_rst_n pulse
  // cannot raise ring_ready before every station is out of reset.
  logic [2:0] ring_release;

  always_ff @(posedge ring_clk) begin
    if (!ring_synchronized_n) begin
      ring_release <= '0;
    end else begin
      ring_release <= {ring_release[1:0], ring_reset_n};
    end
  end

  assign ring_ready = ring_synchronized_n & ring_release[2];

  // ===========================================================================
  // Foot
  // ===========================================================================

  logic [2:0]              foot_beat_valid;
  logic [BEAT_BITS-1:0]    foot_beat;
  logic [LANES-1:0]        lane_credit;
  logic                    record_sent;
  logic [5:0]              top_status_addr;
  logic [31:0]             top_status_data;

  cluster_ingress #(.BEAT_BITS(BEAT_BITS)) u_ingress (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .in_valid    (in_valid),
    .in_ctx      (in_ctx),
    .in_bytes    (in_bytes),
    .in_start    (in_start),
    .in_end      (in_end),
    .in_close    (in_close),
    .in_data     (in_data),
    .in_credit   (in_credit),
    .beat_valid  (foot_beat_valid),
    .beat        (foot_beat),
    .lane_credit (lane_credit),
    .record_sent (record_sent),
    .status_addr (top_status_addr),
    .status_data (top_status_data)
  );

  // ===========================================================================
  // Ring foot and station 0
  // ===========================================================================

  logic                       ring_foot_valid;
  logic [RING_FRAME_BITS-1:0] ring_foot_data;
  logic                       ring_top_valid;
  logic [RING_FRAME_BITS-1:0] ring_top_data;
  logic [LANES-1:0]                      lane_ring_valid;
  logic [LANES-1:0][RING_FRAME_BITS-1:0] lane_ring_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_foot_valid <= 1'b0;
      ring_out_valid  <= 1'b0;
    end else begin
      ring_foot_valid <= ring_in_valid;
      ring_out_valid  <= lane_ring_valid[LANES-1];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_foot_data <= ring_in_data;
    ring_out_data  <= lane_ring_data[LANES-1];
  end

  ring_station u_ring_top (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .clk             (clk),
    .rst_n           (core_reset_n),
    .station         (4'd0),
    .ident           (IDENT_TOP),
    .frame_in_valid  (ring_foot_valid),
    .frame_in        (ring_foot_data),
    .frame_out_valid (ring_top_valid),
    .frame_out       (ring_top_data),
    .status_addr     (top_status_addr),
    .status_data     (top_status_data)
  );

  // ===========================================================================
  // Spine
  // ===========================================================================

  // Lane signals by lane number
  logic [LANES-1:0]                         lane_rst_n;
  logic [LANES-1:0]                         lane_ring_rst_n;
  logic [LANES-1:0]                         lane_beat_valid;
  logic [BEAT_BITS-1:0]                     row_beat [4];
  logic [LANES-1:0]                         lane_credit_out;
  logic [LANES-1:0]                         lane_rec_req;
  logic [LANES-1:0]                         lane_rec_grant;
  logic [LANES-1:0]                         lane_rec_valid;
  logic [LANES-1:0][RECORD_BEAT_BITS-1:0]   lane_rec_data;

  // Station outputs
  logic [4:0]                               station_rst_n;
  logic [4:0]                               station_ring_rst_n;
  logic [LANES-1:0]                         station_rec_req  [5];
  logic [4:0]                               station_rec_valid;
  logic [RECORD_BEAT_BITS-1:0]              station_rec_data [5];
  logic [LANES-1:0]                         station_grant    [5];
  logic [LANES-1:0]                         egress_grant;
  logic [1:0]                               mid_beat_valid;
  logic [BEAT_BITS-1:0]                     mid_beat;
  logic [1:0]                               row0_down;
  logic [1:0]                               row1_down;
  logic [1:0]                               row2_down;
  logic [2:0]                               row3_down;
  logic [4:0]                               mid_down;
  logic [1:0]                               unused_grant;
  logic                                     egress_record_sent;

  localparam int ROW0 = 0;
  localparam int ROW1 = 1;
  localparam int MID  = 2;
  localparam int ROW2 = 3;
  localparam int ROW3 = 4;

  assign lane_credit = {mid_down[3:0], row1_down, row0_down};
  assign record_sent = mid_down[4];

  spine_station #(
    .SELECT_BIT  (0),
    .DOWN_BITS   (2),
    .SOUTH_LANES (0),
    .HAS_LANES   (1'b1),
    .GRANT_PAD   (0),
    .BEAT_BITS   (BEAT_BITS)
  ) u_station_row0 (
    .clk            (clk),
    .rst_in_n       (core_reset_n),
    .rst_out_n      (station_rst_n[ROW0]),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n),
    .ring_rst_out_n (station_ring_rst_n[ROW0]),
    .scan_en        (scan_en),
    .beat_in_valid  (foot_beat_valid[0]),
    .beat_in        (foot_beat),
    .beat_out_valid (lane_beat_valid[1:0]),
    .beat_out       (row_beat[0]),
    .down_in        (lane_credit_out[1:0]),
    .down_out       (row0_down),
    .lane_rec_req   (lane_rec_req[1:0]),
    .lane_rec_valid (lane_rec_valid[1:0]),
    .lane_rec_data  (lane_rec_data[1:0]),
    .lane_rec_grant (lane_rec_grant[1:0]),
    .rec_req_in     ('0),
    .rec_valid_in   (1'b0),
    .rec_data_in    ('0),
    .rec_req_out    (station_rec_req[ROW0]),
    .rec_valid_out  (station_rec_valid[ROW0]),
    .rec_data_out   (station_rec_data[ROW0]),
    .grant_in       (station_grant[ROW1]),
    .grant_out      (station_grant[ROW0])
  );

  spine_station #(
    .SELECT_BIT  (0),
    .DOWN_BITS   (2),
    .SOUTH_LANES (2),
    .HAS_LANES   (1'b1),
    .GRANT_PAD   (2),
    .BEAT_BITS   (BEAT_BITS)
  ) u_station_row1 (
    .clk            (clk),
    .rst_in_n       (core_reset_n),
    .rst_out_n      (station_rst_n[ROW1]),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n),
    .ring_rst_out_n (station_ring_rst_n[ROW1]),
    .scan_en        (scan_en),
    .beat_in_valid  (foot_beat_valid[1]),
    .beat_in        (foot_beat),
    .beat_out_valid (lane_beat_valid[3:2]),
    .beat_out       (row_beat[1]),
    .down_in        (lane_credit_out[3:2]),
    .down_out       (row1_down),
    .lane_rec_req   (lane_rec_req[3:2]),
    .lane_rec_valid (lane_rec_valid[3:2]),
    .lane_rec_data  (lane_rec_data[3:2]),
    .lane_rec_grant (lane_rec_grant[3:2]),
    .rec_req_in     (station_rec_req[ROW0]),
    .rec_valid_in   (station_rec_valid[ROW0]),
    .rec_data_in    (station_rec_data[ROW0]),
    .rec_req_out    (station_rec_req[ROW1]),
    .rec_valid_out  (station_rec_valid[ROW1]),
    .rec_data_out   (station_rec_data[ROW1]),
    .grant_in       (station_grant[MID]),
    .grant_out      (station_grant[ROW1])
  );

  spine_station #(
    .SELECT_BIT  (1),
    .DOWN_BITS   (5),
    .SOUTH_LANES (4),
    .HAS_LANES   (1'b0),
    .GRANT_PAD   (0),
    .BEAT_BITS   (BEAT_BITS)
  ) u_station_mid (
    .clk            (clk),
    .rst_in_n       (core_reset_n),
    .rst_out_n      (station_rst_n[MID]),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (ring_reset_n),
    .ring_rst_out_n (station_ring_rst_n[MID]),
    .scan_en        (scan_en),
    .beat_in_valid  (foot_beat_valid[2]),
    .beat_in        (foot_beat),
    .beat_out_valid (mid_beat_valid),
    .beat_out       (mid_beat),
    .down_in        ({row3_down, row2_down}),
    .down_out       (mid_down),
    .lane_rec_req   (2'b00),
    .lane_rec_valid (2'b00),
    .lane_rec_data  ('0),
    .lane_rec_grant (unused_grant),
    .rec_req_in     (station_rec_req[ROW1]),
    .rec_valid_in   (station_rec_valid[ROW1]),
    .rec_data_in    (station_rec_data[ROW1]),
    .rec_req_out    (station_rec_req[MID]),
    .rec_valid_out  (station_rec_valid[MID]),
    .rec_data_out   (station_rec_data[MID]),
    .grant_in       (station_grant[ROW2]),
    .grant_out      (station_grant[MID])
  );

  spine_station #(
    .SELECT_BIT  (0),
    .DOWN_BITS   (2),
    .SOUTH_LANES (4),
    .HAS_LANES   (1'b1),
    .GRANT_PAD   (6),
    .BEAT_BITS   (BEAT_BITS)
  ) u_station_row2 (
    .clk            (clk),
    .rst_in_n       (station_rst_n[MID]),
    .rst_out_n      (station_rst_n[ROW2]),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (station_ring_rst_n[MID]),
    .ring_rst_out_n (station_ring_rst_n[ROW2]),
    .scan_en        (scan_en),
    .beat_in_valid  (mid_beat_valid[0]),
    .beat_in        (mid_beat),
    .beat_out_valid (lane_beat_valid[5:4]),
    .beat_out       (row_beat[2]),
    .down_in        (lane_credit_out[5:4]),
    .down_out       (row2_down),
    .lane_rec_req   (lane_rec_req[5:4]),
    .lane_rec_valid (lane_rec_valid[5:4]),
    .lane_rec_data  (lane_rec_data[5:4]),
    .lane_rec_grant (lane_rec_grant[5:4]),
    .rec_req_in     (station_rec_req[MID]),
    .rec_valid_in   (station_rec_valid[MID]),
    .rec_data_in    (station_rec_data[MID]),
    .rec_req_out    (station_rec_req[ROW2]),
    .rec_valid_out  (station_rec_valid[ROW2]),
    .rec_data_out   (station_rec_data[ROW2]),
    .grant_in       (station_grant[ROW3]),
    .grant_out      (station_grant[ROW2])
  );

  spine_station #(
    .SELECT_BIT  (0),
    .DOWN_BITS   (3),
    .SOUTH_LANES (6),
    .HAS_LANES   (1'b1),
    .GRANT_PAD   (8),
    .BEAT_BITS   (BEAT_BITS)
  ) u_station_row3 (
    .clk            (clk),
    .rst_in_n       (station_rst_n[MID]),
    .rst_out_n      (station_rst_n[ROW3]),
    .ring_clk       (ring_clk),
    .ring_rst_in_n  (station_ring_rst_n[MID]),
    .ring_rst_out_n (station_ring_rst_n[ROW3]),
    .scan_en        (scan_en),
    .beat_in_valid  (mid_beat_valid[1]),
    .beat_in        (mid_beat),
    .beat_out_valid (lane_beat_valid[7:6]),
    .beat_out       (row_beat[3]),
    .down_in        ({egress_record_sent, lane_credit_out[7:6]}),
    .down_out       (row3_down),
    .lane_rec_req   (lane_rec_req[7:6]),
    .lane_rec_valid (lane_rec_valid[7:6]),
    .lane_rec_data  (lane_rec_data[7:6]),
    .lane_rec_grant (lane_rec_grant[7:6]),
    .rec_req_in     (station_rec_req[ROW2]),
    .rec_valid_in   (station_rec_valid[ROW2]),
    .rec_data_in    (station_rec_data[ROW2]),
    .rec_req_out    (station_rec_req[ROW3]),
    .rec_valid_out  (station_rec_valid[ROW3]),
    .rec_data_out   (station_rec_data[ROW3]),
    .grant_in       (egress_grant),
    .grant_out      (station_grant[ROW3])
  );

  // Lanes of one row share their station's resets and payload flops
  for (genvar r = 0; r < 4; r++) begin : g_row
    localparam int STATION = (r < 2) ? r : r + 1;

    assign lane_rst_n[2*r +: 2]      = {2{station_rst_n[STATION]}};
    assign lane_ring_rst_n[2*r +: 2] = {2{station_ring_rst_n[STATION]}};
  end

  // ===========================================================================
  // Egress
  // ===========================================================================

  cluster_egress u_egress (
    .clk         (clk),
    .rst_in_n    (station_rst_n[ROW3]),
    .scan_en     (scan_en),
    .rec_req     (station_rec_req[ROW3]),
    .rec_valid   (station_rec_valid[ROW3]),
    .rec_data    (station_rec_data[ROW3]),
    .grant       (egress_grant),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .record_sent (egress_record_sent)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  // Ring order: station 0, then lane 0 to lane 7
  logic [LANES-1:0]                      lane_ring_valid_in;
  logic [LANES-1:0][RING_FRAME_BITS-1:0] lane_ring_data_in;

  assign lane_ring_valid_in = {lane_ring_valid[LANES-2:0], ring_top_valid};
  assign lane_ring_data_in  = {lane_ring_data[LANES-2:0], ring_top_data};

  // Lane 0, row 0 east
  digest_lane u_lane_0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[0]),
    .lane_id        (3'd0),
    .in_valid       (lane_beat_valid[0]),
    .in_slot        (row_beat[0][SLOT_LSB +: SLOT_BITS]),
    .in_bytes       (row_beat[0][BYTES_LSB +: BYTE_COUNT_BITS]),
    .in_start       (row_beat[0][START_BIT]),
    .in_end         (row_beat[0][END_BIT]),
    .in_close       (row_beat[0][CLOSE_BIT]),
    .in_data        (row_beat[0][DATA_MSB:0]),
    .in_credit      (lane_credit_out[0]),
    .rec_req        (lane_rec_req[0]),
    .rec_grant      (lane_rec_grant[0]),
    .rec_valid      (lane_rec_valid[0]),
    .rec_data       (lane_rec_data[0]),
    .ring_in_valid  (lane_ring_valid_in[0]),
    .ring_in_data   (lane_ring_data_in[0]),
    .ring_out_valid (lane_ring_valid[0]),
    .ring_out_data  (lane_ring_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  // Lane 1, row 0 west
  digest_lane u_lane_1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[1]),
    .lane_id        (3'd1),
    .in_valid       (lane_beat_valid[1]),
    .in_slot        (row_beat[0][SLOT_LSB +: SLOT_BITS]),
    .in_bytes       (row_beat[0][BYTES_LSB +: BYTE_COUNT_BITS]),
    .in_start       (row_beat[0][START_BIT]),
    .in_end         (row_beat[0][END_BIT]),
    .in_close       (row_beat[0][CLOSE_BIT]),
    .in_data        (row_beat[0][DATA_MSB:0]),
    .in_credit      (lane_credit_out[1]),
    .rec_req        (lane_rec_req[1]),
    .rec_grant      (lane_rec_grant[1]),
    .rec_valid      (lane_rec_valid[1]),
    .rec_data       (lane_rec_data[1]),
    .ring_in_valid  (lane_ring_valid_in[1]),
    .ring_in_data   (lane_ring_data_in[1]),
    .ring_out_valid (lane_ring_valid[1]),
    .ring_out_data  (lane_ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  // Lane 2, row 1 east
  digest_lane u_lane_2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[2]),
    .lane_id        (3'd2),
    .in_valid       (lane_beat_valid[2]),
    .in_slot        (row_beat[1][SLOT_LSB +: SLOT_BITS]),
    .in_bytes       (row_beat[1][BYTES_LSB +: BYTE_COUNT_BITS]),
    .in_start       (row_beat[1][START_BIT]),
    .in_end         (row_beat[1][END_BIT]),
    .in_close       (row_beat[1][CLOSE_BIT]),
    .in_data        (row_beat[1][DATA_MSB:0]),
    .in_credit      (lane_credit_out[2]),
    .rec_req        (lane_rec_req[2]),
    .rec_grant      (lane_rec_grant[2]),
    .rec_valid      (lane_rec_valid[2]),
    .rec_data       (lane_rec_data[2]),
    .ring_in_valid  (lane_ring_valid_in[2]),
    .ring_in_data   (lane_ring_data_in[2]),
    .ring_out_valid (lane_ring_valid[2]),
    .ring_out_data  (lane_ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  // Lane 3, row 1 west
  digest_lane u_lane_3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[3]),
    .lane_id        (3'd3),
    .in_valid       (lane_beat_valid[3]),
    .in_slot        (row_beat[1][SLOT_LSB +: SLOT_BITS]),
    .in_bytes       (row_beat[1][BYTES_LSB +: BYTE_COUNT_BITS]),
    .in_start       (row_beat[1][START_BIT]),
    .in_end         (row_beat[1][END_BIT]),
    .in_close       (row_beat[1][CLOSE_BIT]),
    .in_data        (row_beat[1][DATA_MSB:0]),
    .in_credit      (lane_credit_out[3]),
    .rec_req        (lane_rec_req[3]),
    .rec_grant      (lane_rec_grant[3]),
    .rec_valid      (lane_rec_valid[3]),
    .rec_data       (lane_rec_data[3]),
    .ring_in_valid  (lane_ring_valid_in[3]),
    .ring_in_data   (lane_ring_data_in[3]),
    .ring_out_valid (lane_ring_valid[3]),
    .ring_out_data  (lane_ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // Lane 4, row 2 east
  digest_lane u_lane_4 (
    .clk            (clk),
    .rst_n          (lane_rst_n[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[4]),
    .lane_id        (3'd4),
    .in_valid       (lane_beat_valid[4]),
    .in_slot        (row_beat[2][SLOT_LSB +: SLOT_BITS]),
    .in_bytes       (row_beat[2][BYTES_LSB +: BYTE_COUNT_BITS]),
    .in_start       (row_beat[2][START_BIT]),
    .in_end         (row_beat[2][END_BIT]),
    .in_close       (row_beat[2][CLOSE_BIT]),
    .in_data        (row_beat[2][DATA_MSB:0]),
    .in_credit      (lane_credit_out[4]),
    .rec_req        (lane_rec_req[4]),
    .rec_grant      (lane_rec_grant[4]),
    .rec_valid      (lane_rec_valid[4]),
    .rec_data       (lane_rec_data[4]),
    .ring_in_valid  (lane_ring_valid_in[4]),
    .ring_in_data   (lane_ring_data_in[4]),
    .ring_out_valid (lane_ring_valid[4]),
    .ring_out_data  (lane_ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // Lane 5, row 2 west
  digest_lane u_lane_5 (
    .clk            (clk),
    .rst_n          (lane_rst_n[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[5]),
    .lane_id        (3'd5),
    .in_valid       (lane_beat_valid[5]),
    .in_slot        (row_beat[2][SLOT_LSB +: SLOT_BITS]),
    .in_bytes       (row_beat[2][BYTES_LSB +: BYTE_COUNT_BITS]),
    .in_start       (row_beat[2][START_BIT]),
    .in_end         (row_beat[2][END_BIT]),
    .in_close       (row_beat[2][CLOSE_BIT]),
    .in_data        (row_beat[2][DATA_MSB:0]),
    .in_credit      (lane_credit_out[5]),
    .rec_req        (lane_rec_req[5]),
    .rec_grant      (lane_rec_grant[5]),
    .rec_valid      (lane_rec_valid[5]),
    .rec_data       (lane_rec_data[5]),
    .ring_in_valid  (lane_ring_valid_in[5]),
    .ring_in_data   (lane_ring_data_in[5]),
    .ring_out_valid (lane_ring_valid[5]),
    .ring_out_data  (lane_ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  // Lane 6, row 3 east
  digest_lane u_lane_6 (
    .clk            (clk),
    .rst_n          (lane_rst_n[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[6]),
    .lane_id        (3'd6),
    .in_valid       (lane_beat_valid[6]),
    .in_slot        (row_beat[3][SLOT_LSB +: SLOT_BITS]),
    .in_bytes       (row_beat[3][BYTES_LSB +: BYTE_COUNT_BITS]),
    .in_start       (row_beat[3][START_BIT]),
    .in_end         (row_beat[3][END_BIT]),
    .in_close       (row_beat[3][CLOSE_BIT]),
    .in_data        (row_beat[3][DATA_MSB:0]),
    .in_credit      (lane_credit_out[6]),
    .rec_req        (lane_rec_req[6]),
    .rec_grant      (lane_rec_grant[6]),
    .rec_valid      (lane_rec_valid[6]),
    .rec_data       (lane_rec_data[6]),
    .ring_in_valid  (lane_ring_valid_in[6]),
    .ring_in_data   (lane_ring_data_in[6]),
    .ring_out_valid (lane_ring_valid[6]),
    .ring_out_data  (lane_ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  // Lane 7, row 3 west
  digest_lane u_lane_7 (
    .clk            (clk),
    .rst_n          (lane_rst_n[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[7]),
    .lane_id        (3'd7),
    .in_valid       (lane_beat_valid[7]),
    .in_slot        (row_beat[3][SLOT_LSB +: SLOT_BITS]),
    .in_bytes       (row_beat[3][BYTES_LSB +: BYTE_COUNT_BITS]),
    .in_start       (row_beat[3][START_BIT]),
    .in_end         (row_beat[3][END_BIT]),
    .in_close       (row_beat[3][CLOSE_BIT]),
    .in_data        (row_beat[3][DATA_MSB:0]),
    .in_credit      (lane_credit_out[7]),
    .rec_req        (lane_rec_req[7]),
    .rec_grant      (lane_rec_grant[7]),
    .rec_valid      (lane_rec_valid[7]),
    .rec_data       (lane_rec_data[7]),
    .ring_in_valid  (lane_ring_valid_in[7]),
    .ring_in_data   (lane_ring_data_in[7]),
    .ring_out_valid (lane_ring_valid[7]),
    .ring_out_data  (lane_ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // The top's own chains are stitched in layout
  assign scan_out[CLUSTER_SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
