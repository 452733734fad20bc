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

  // Bytes are taken from the head and follow entries, because a segment's
  // bytes may run from the head entry into the following one. A cycle then
  // has BYTES_PER_CYCLE bytes until the segment ends.
  typedef struct packed {
    logic [8*BEAT_BYTES-1:0]    data;
    logic [SLOT_BITS-1:0]       slot;
    logic [BYTE_COUNT_BITS-1:0] bytes;
    logic                       start;
    logic                       last;
    logic                       close;
  } entry_t;

  localparam int WINDOW = 4;

  entry_t            window [WINDOW];
  logic [WINDOW-1:0] window_valid;

  logic                       head_valid;
  logic [8*BEAT_BYTES-1:0]    head_data;
  logic [SLOT_BITS-1:0]       head_slot;
  logic [BYTE_COUNT_BITS-1:0] head_bytes;
  logic                       head_start;
  logic                       head_end;
  logic                       head_close;

  logic                       follow_valid;
  logic [8*BEAT_BYTES-1:0]    follow_data;
  logic [BYTE_COUNT_BITS-1:0] follow_bytes;
  logic                       follow_start;
  logic                       follow_end;
  logic                       follow_close;

  assign head_valid = window_valid[0];
  assign head_data  = window[0].data;
  assign head_slot  = window[0].slot;
  assign head_bytes = window[0].bytes;
  assign head_start = window[0].start;
  assign head_end   = window[0].last;
  assign head_close = window[0].close;

  assign follow_valid = window_valid[1];
  assign follow_data  = window[1].data;
  assign follow_bytes = window[1].bytes;
  assign follow_start = window[1].start;
  assign follow_end   = window[1].last;
  assign follow_close = window[1].close;

  logic [3:0]           offset;
  logic                 landing;
  logic                 open;
  logic [SLOT_BITS-1:0] current_slot;

  // A read lands two cycles later, and a cycle can take the head and the
  // follow entry together. Four entries are kept so that the next entry is
  // still in place then. The read looks only at flops, to keep the issue
  // logic off the buffer's read path.
  assign entry_read = entry_available && !window_valid[3] && !(window_valid[2] && landing);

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

  assign consume_head   = issue && head_done;
  assign consume_follow = issue && follow_done;
  assign entry_free     = {consume_follow, consume_head && !consume_follow};

  // Held entries stay packed from the head. The arriving entry joins
  // behind the last one, and the window moves up by the entries consumed.
  entry_t            arriving;
  entry_t            packed_entry [WINDOW+2];
  logic [WINDOW+1:0] packed_valid;
  entry_t            window_next [WINDOW];
  logic [WINDOW-1:0] window_next_valid;
  logic [WINDOW-1:0] window_load;

  assign arriving = '{entry_data, entry_slot, entry_bytes, entry_start, entry_end, entry_close};

  always_comb begin
    for (int p = 0; p < WINDOW + 2; p++) begin
      packed_entry[p] = arriving;
      packed_valid[p] = 1'b0;
    end
    packed_valid[0] = landing;
    for (int p = 0; p < WINDOW; p++) begin
      if (window_valid[p]) begin
        packed_entry[p]   = window[p];
        packed_valid[p]   = 1'b1;
        packed_valid[p+1] = landing;
      end
    end

    for (int p = 0; p < WINDOW; p++) begin
      if (consume_follow) begin
        window_next[p]       = packed_entry[p+2];
        window_next_valid[p] = packed_valid[p+2];
      end else if (consume_head) begin
        window_next[p]       = packed_entry[p+1];
        window_next_valid[p] = packed_valid[p+1];
      end else begin
        window_next[p]       = packed_entry[p];
        window_next_valid[p] = packed_valid[p];
      end
      window_load[p] = consume_head || (landing && !window_valid[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= '0;
      offset       <= '0;
      open         <= 1'b0;
      current_slot <= '0;
    end else begin
      window_valid <= window_next_valid;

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
    for (int p = 0; p < WINDOW; p++) begin
      if (window_load[p]) begin
        window[p] <= window_next[p];
      end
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
