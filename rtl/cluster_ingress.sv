// -----------------------------------------------------------------------------
// cluster_ingress.sv : ingress checks, steering and credit return
// -----------------------------------------------------------------------------
module cluster_ingress
  import digest_pkg::*;
#(
  parameter int BEAT_BITS = LANE_BITS + SLOT_BITS + BYTE_COUNT_BITS + 3 + 8 * BEAT_BYTES
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       in_valid,
  input  logic [CTX_BITS-1:0]        in_ctx,
  input  logic [BYTE_COUNT_BITS-1:0] in_bytes,
  input  logic                       in_start,
  input  logic                       in_end,
  input  logic                       in_close,
  input  logic [8*BEAT_BYTES-1:0]    in_data,
  output logic [LANES-1:0]           in_credit,

  output logic [2:0]                 beat_valid,
  output logic [BEAT_BITS-1:0]       beat,

  input  logic [LANES-1:0]           lane_credit,
  input  logic                       record_sent,

  input  logic [5:0]                 status_addr,
  output logic [31:0]                status_data
);

  localparam int CREDIT_BITS = ENTRY_BITS + 1;

  // ===========================================================================
  // Input flops
  // ===========================================================================

  logic                       valid_q;
  logic [CTX_BITS-1:0]        ctx_q;
  logic [BYTE_COUNT_BITS-1:0] bytes_q;
  logic                       start_q;
  logic                       end_q;
  logic                       close_q;
  logic [8*BEAT_BYTES-1:0]    data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ctx_q   <= in_ctx;
    bytes_q <= in_bytes;
    start_q <= in_start;
    end_q   <= in_end;
    close_q <= in_close;
    data_q  <= in_data;
  end

  // ===========================================================================
  // Beat checks
  // ===========================================================================

  logic [CREDIT_BITS-1:0] credit_held [LANES];
  logic [LANES-1:0]       open_segment;
  logic [SLOT_BITS-1:0]   open_slot   [LANES];

  logic [LANE_BITS-1:0]   lane;
  logic [SLOT_BITS-1:0]   slot;
  logic [LANES-1:0]       lane_hit;
  logic                   has_credit;
  logic                   bad_count;
  logic                   continues;
  logic                   taken;
  logic                   accept;

  assign lane = ctx_q[LANE_BITS-1:0];
  assign slot = ctx_q[CTX_BITS-1:LANE_BITS];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_hit[k] = (lane == LANE_BITS'(k));
    end
  end

  // Rules in order of precedence
  assign has_credit = (credit_held[lane] != '0);
  assign bad_count  = (bytes_q > BYTE_COUNT_BITS'(BEAT_BYTES))
                    | (!end_q   && (bytes_q != BYTE_COUNT_BITS'(BEAT_BYTES)))
                    | (!close_q && (bytes_q == '0))
                    | (close_q  && !end_q);
  assign continues  = open_segment[lane] && (open_slot[lane] == slot);
  assign taken      = valid_q && has_credit;
  assign accept     = taken && !bad_count && (start_q || continues);

  // Steering to row 0, row 1 and the upper rows
  assign beat_valid[0] = accept && (lane[2:1] == 2'd0);
  assign beat_valid[1] = accept && (lane[2:1] == 2'd1);
  assign beat_valid[2] = accept && lane[2];
  assign beat          = {lane, slot, bytes_q, start_q, end_q, close_q, data_q};

  // Open segments
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        open_segment[k] <= 1'b0;
      end else if (accept && lane_hit[k]) begin
        open_segment[k] <= !end_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (accept && start_q && lane_hit[k]) begin
        open_slot[k] <= slot;
      end
    end
  end

  // Outcomes
  logic                       accepted_q;
  logic [BYTE_COUNT_BITS-1:0] accepted_bytes_q;
  logic                       drop_credit_q;
  logic                       drop_frame_q;
  logic                       drop_count_q;
  logic                       cut_q;
  logic [LANES-1:0]           returned_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q    <= 1'b0;
      drop_credit_q <= 1'b0;
      drop_frame_q  <= 1'b0;
      drop_count_q  <= 1'b0;
      cut_q         <= 1'b0;
      returned_q    <= '0;
    end else begin
      accepted_q    <= accept;
      drop_credit_q <= valid_q && !has_credit;
      drop_frame_q  <= taken && !bad_count && !start_q && !continues;
      drop_count_q  <= taken && bad_count;
      cut_q         <= accept && start_q && open_segment[lane];
      returned_q    <= (taken && !accept) ? lane_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    accepted_bytes_q <= bytes_q;
  end

  // ===========================================================================
  // Credits
  // ===========================================================================

  logic [CREDIT_BITS-1:0] pending [LANES];
  logic [LANES-1:0]       credit_send;

  // A lane's own return always goes out at once. Returns for dropped beats wait
  // in the pending count for a free cycle.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      credit_send[k] = lane_credit[k] || (pending[k] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= '0;
    end else begin
      in_credit <= credit_send;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        pending[k] <= '0;
      end else if (returned_q[k] && !(pending[k] != '0 && !lane_credit[k])) begin
        pending[k] <= pending[k] + 1'b1;
      end else if (!returned_q[k] && (pending[k] != '0) && !lane_credit[k]) begin
        pending[k] <= pending[k] - 1'b1;
      end
    end
  end

  // Credits held by the sender
  // A pulse counts from the edge that ends its cycle on in_credit, because
  // the beat sampled at the edge that drives it out was sent without it.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        credit_held[k] <= '0;
      end else if (taken && lane_hit[k] && !in_credit[k]) begin
        credit_held[k] <= credit_held[k] - 1'b1;
      end else if (!(taken && lane_hit[k]) && in_credit[k]) begin
        credit_held[k] <= credit_held[k] + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Status counters
  // ===========================================================================

  logic [31:0] beats;
  logic [31:0] bytes;
  logic [31:0] drop_credit;
  logic [31:0] drop_frame;
  logic [31:0] drop_count;
  logic [31:0] cuts;
  logic [31:0] records;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats       <= '0;
      bytes       <= '0;
      drop_credit <= '0;
      drop_frame  <= '0;
      drop_count  <= '0;
      cuts        <= '0;
      records     <= '0;
    end else begin
      beats       <= beats       + 32'(accepted_q);
      bytes       <= bytes       + (accepted_q ? 32'(accepted_bytes_q) : 32'd0);
      drop_credit <= drop_credit + 32'(drop_credit_q);
      drop_frame  <= drop_frame  + 32'(drop_frame_q);
      drop_count  <= drop_count  + 32'(drop_count_q);
      cuts        <= cuts        + 32'(cut_q);
      records     <= records     + 32'(record_sent);
    end
  end

  always_comb begin
    case (status_addr)
      REG_TOP_BEATS       : status_data = beats;
      REG_TOP_BYTES       : status_data = bytes;
      REG_TOP_DROP_CREDIT : status_data = drop_credit;
      REG_TOP_DROP_FRAME  : status_data = drop_frame;
      REG_TOP_DROP_COUNT  : status_data = drop_count;
      REG_TOP_CUT         : status_data = cuts;
      REG_TOP_RECORDS     : status_data = records;
      default             : status_data = 32'd0;
    endcase
  end

endmodule
