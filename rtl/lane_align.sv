// -----------------------------------------------------------------------------
// lane_align.sv : buffer entries to bytes of the cycle
// -----------------------------------------------------------------------------
module lane_align
  import digest_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  input  logic                            entry_available,
  output logic                            entry_read,
  input  logic [8*BEAT_BYTES-1:0]         entry_data,
  input  logic [SLOT_BITS-1:0]            entry_slot,
  input  logic [BYTE_COUNT_BITS-1:0]      entry_bytes,
  input  logic                            entry_start,
  input  logic                            entry_end,
  input  logic                            entry_close,
  output logic [1:0]                      entry_free,

  input  logic                            hold,
  input  logic                            close_in_flight,

  output logic                            state_read,
  output logic [SLOT_BITS-1:0]            read_slot,
  output logic                            read_cut,

  output logic                            token_valid,
  output logic [BYTES_PER_CYCLE-1:0][7:0] token_bytes,
  output logic [2:0]                      token_count,
  output logic [SLOT_BITS-1:0]            token_slot,
  output logic                            token_end,
  output logic                            token_close,
  output logic                            token_cut,
  output logic                            token_cut_same
);

  localparam int SPAN_BITS = BYTE_COUNT_BITS + 1;

  // ===========================================================================
  // Entry window
  // ===========================================================================

  // Two entries are held, because a segment's bytes may run from the head
  // entry into the following one. A cycle then has BYTES_PER_CYCLE bytes
  // until the segment ends.
  logic                       head_valid;
  logic [8*BEAT_BYTES-1:0]    head_data;
  logic [SLOT_BITS-1:0]       head_slot;
  logic [BYTE_COUNT_BITS-1:0] head_bytes;
  logic                       head_start;
  logic                       head_end;
  logic                       head_close;

  logic                       follow_valid;
  logic [8*BEAT_BYTES-1:0]    follow_data;
  logic [SLOT_BITS-1:0]       follow_slot;
  logic [BYTE_COUNT_BITS-1:0] follow_bytes;
  logic                       follow_start;
  logic                       follow_end;
  logic                       follow_close;

  logic [3:0]           offset;
  logic                 landing;
  logic                 open;
  logic [SLOT_BITS-1:0] current_slot;

  // Read ahead while fewer than two entries are held or arriving
  assign entry_read = entry_available && (2'(head_valid) + 2'(follow_valid) + 2'(landing) <= 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      landing <= 1'b0;
    end else begin
      landing <= entry_read;
    end
  end

  // ===========================================================================
  // Bytes of the cycle
  // ===========================================================================

  logic [BYTE_COUNT_BITS-1:0]      head_remaining;
  logic                            span;
  logic [SPAN_BITS-1:0]            segment_bytes;
  logic [2:0]                      take;
  logic                            head_done;
  logic                            follow_done;
  logic                            segment_first;
  logic                            needs_swap;
  logic                            ends;
  logic                            closes;
  logic                            close_blocked;
  logic [2*BEAT_BYTES-1:0][7:0]    pair;
  logic [BYTES_PER_CYCLE-1:0][7:0] picked;

  assign head_remaining = head_bytes - BYTE_COUNT_BITS'(offset);
  assign span           = head_valid && !head_end && follow_valid && !follow_start;
  assign segment_bytes  = SPAN_BITS'(head_remaining) + (span ? SPAN_BITS'(follow_bytes) : '0);
  assign take           = (segment_bytes > SPAN_BITS'(BYTES_PER_CYCLE)) ? 3'(BYTES_PER_CYCLE) : segment_bytes[2:0];
  assign head_done      = head_valid && (head_remaining <= BYTE_COUNT_BITS'(BYTES_PER_CYCLE));
  assign follow_done    = span && follow_end && (segment_bytes <= SPAN_BITS'(BYTES_PER_CYCLE));
  assign segment_first  = head_valid && head_start && (offset == 4'd0);
  assign needs_swap     = segment_first && (head_slot != current_slot);
  assign ends           = (head_done && head_end) || follow_done;
  assign closes         = follow_done ? follow_close : (head_done && head_end && head_close);
  assign close_blocked  = ends && closes && close_in_flight;

  assign pair = {follow_data, head_data};

  for (genvar k = 0; k < BYTES_PER_CYCLE; k++) begin : g_pick
    assign picked[k] = pair[5'(offset) + 5'(k)];
  end

  // ===========================================================================
  // Issue and context swap
  // ===========================================================================

  // A segment of another slot waits two cycles: the state SRAM is read in
  // the second, and the counts of the last token leave the update stage
  // before the incoming counts arrive. The swap is not stopped once begun.
  typedef enum logic [1:0] {
    PHASE_RUN,
    PHASE_READ,
    PHASE_ISSUE
  } phase_t;

  phase_t phase;
  logic may_issue;
  logic issue;
  logic begin_swap;

  assign may_issue  = head_valid && !hold && !close_blocked;
  assign begin_swap = (phase == PHASE_RUN) && may_issue && needs_swap;
  assign issue      = ((phase == PHASE_RUN) && may_issue && !needs_swap) || (phase == PHASE_ISSUE);

  assign state_read = phase == PHASE_READ;
  assign read_slot  = head_slot;
  assign read_cut   = open;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_RUN;
    end else begin
      case (phase)
        PHASE_RUN   : phase <= begin_swap ? PHASE_READ : PHASE_RUN;
        PHASE_READ  : phase <= PHASE_ISSUE;
        default     : phase <= PHASE_RUN;
      endcase
    end
  end

  // ===========================================================================
  // Window update
  // ===========================================================================

  logic consume_head;
  logic consume_follow;
  logic move_follow;
  logic head_empty;
  logic land_head;
  logic land_follow;

  assign consume_head   = issue && head_done;
  assign consume_follow = issue && follow_done;
  assign move_follow    = consume_head && follow_valid && !consume_follow;
  assign head_empty     = !head_valid || (consume_head && !move_follow);
  assign land_head      = landing && head_empty;
  assign land_follow    = landing && !head_empty;
  assign entry_free     = {consume_follow, consume_head && !consume_follow};

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid   <= 1'b0;
      follow_valid <= 1'b0;
      offset       <= '0;
      open         <= 1'b0;
      current_slot <= '0;
    end else begin
      if (move_follow || land_head) begin
        head_valid <= 1'b1;
      end else if (consume_head) begin
        head_valid <= 1'b0;
      end

      if (land_follow) begin
        follow_valid <= 1'b1;
      end else if (consume_head) begin
        follow_valid <= 1'b0;
      end

      if (consume_follow) begin
        offset <= '0;
      end else if (consume_head) begin
        offset <= 4'(5'(offset) + 5'(take) - head_bytes);
      end else if (issue) begin
        offset <= offset + 4'(take);
      end

      if (issue) begin
        current_slot <= head_slot;
        if (ends) begin
          open <= 1'b0;
        end else if (segment_first) begin
          open <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_follow) begin
      head_data  <= follow_data;
      head_slot  <= follow_slot;
      head_bytes <= follow_bytes;
      head_start <= follow_start;
      head_end   <= follow_end;
      head_close <= follow_close;
    end else if (land_head) begin
      head_data  <= entry_data;
      head_slot  <= entry_slot;
      head_bytes <= entry_bytes;
      head_start <= entry_start;
      head_end   <= entry_end;
      head_close <= entry_close;
    end
  end

  always_ff @(posedge clk) begin
    if (land_follow) begin
      follow_data  <= entry_data;
      follow_slot  <= entry_slot;
      follow_bytes <= entry_bytes;
      follow_start <= entry_start;
      follow_end   <= entry_end;
      follow_close <= entry_close;
    end
  end

  // ===========================================================================
  // Token register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid    <= 1'b0;
      token_end      <= 1'b0;
      token_close    <= 1'b0;
      token_cut      <= 1'b0;
      token_cut_same <= 1'b0;
    end else begin
      token_valid    <= issue;
      token_end      <= issue && ends;
      token_close    <= issue && closes;
      token_cut      <= issue && segment_first && open;
      token_cut_same <= issue && segment_first && open && !needs_swap;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      token_bytes <= picked;
      token_count <= take;
      token_slot  <= head_slot;
    end
  end

endmodule
