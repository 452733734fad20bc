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

  // ===========================================================================
  // Pin registers
  // ===========================================================================

  // Both resets are taken through a flop of their own domain before use
  logic reset;
  logic ring_reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= !ring_rst_n;
  end

  logic                       beat_valid;
  logic [SLOT_BITS-1:0]       beat_slot;
  logic [BYTE_COUNT_BITS-1:0] beat_bytes;
  logic                       beat_start;
  logic                       beat_end;
  logic                       beat_close;
  logic [8*BEAT_BYTES-1:0]    beat_data;
  logic                       grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      grant      <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      grant      <= rec_grant;
    end
  end

  always_ff @(posedge clk) begin
    beat_slot  <= in_slot;
    beat_bytes <= in_bytes;
    beat_start <= in_start;
    beat_end   <= in_end;
    beat_close <= in_close;
    beat_data  <= in_data;
  end

  logic                       frame_valid;
  logic [RING_FRAME_BITS-1:0] frame;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    frame <= ring_in_data;
  end

  logic credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= credit;
    end
  end

  assign scan_out = '0;

  // ===========================================================================
  // Buffer and aligner
  // ===========================================================================

  logic                sweeping;
  logic                sweep_done;
  logic                hold;
  logic                close_in_flight;
  logic [ENTRY_BITS:0] level;

  logic                       entry_available;
  logic                       entry_read;
  logic [8*BEAT_BYTES-1:0]    entry_data;
  logic [SLOT_BITS-1:0]       entry_slot;
  logic [BYTE_COUNT_BITS-1:0] entry_bytes;
  logic                       entry_start;
  logic                       entry_end;
  logic                       entry_close;
  logic [1:0]                 entry_free;

  lane_buffer u_buffer (
    .clk         (clk),
    .reset       (reset),
    .write       (beat_valid && !sweeping),
    .write_slot  (beat_slot),
    .write_bytes (beat_bytes),
    .write_start (beat_start),
    .write_end   (beat_end),
    .write_close (beat_close),
    .write_data  (beat_data),
    .available   (entry_available),
    .read        (entry_read),
    .read_data   (entry_data),
    .read_slot   (entry_slot),
    .read_bytes  (entry_bytes),
    .read_start  (entry_start),
    .read_end    (entry_end),
    .read_close  (entry_close),
    .free        (entry_free),
    .sweep_done  (sweep_done),
    .hold        (hold),
    .credit      (credit),
    .level       (level)
  );

  logic                 state_read;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 read_cut;

  logic                            token_valid;
  logic [BYTES_PER_CYCLE-1:0][7:0] token_bytes;
  logic [2:0]                      token_count;
  logic [SLOT_BITS-1:0]            token_slot;
  logic                            token_end;
  logic                            token_close;
  logic                            token_cut;
  logic                            token_cut_same;

  lane_align u_align (
    .clk             (clk),
    .reset           (reset),
    .entry_available (entry_available),
    .entry_read      (entry_read),
    .entry_data      (entry_data),
    .entry_slot      (entry_slot),
    .entry_bytes     (entry_bytes),
    .entry_start     (entry_start),
    .entry_end       (entry_end),
    .entry_close     (entry_close),
    .entry_free      (entry_free),
    .hold            (hold),
    .close_in_flight (close_in_flight),
    .state_read      (state_read),
    .read_slot       (read_slot),
    .read_cut        (read_cut),
    .token_valid     (token_valid),
    .token_bytes     (token_bytes),
    .token_count     (token_count),
    .token_slot      (token_slot),
    .token_end       (token_end),
    .token_close     (token_close),
    .token_cut       (token_cut),
    .token_cut_same  (token_cut_same)
  );

  // ===========================================================================
  // State and hash
  // ===========================================================================

  logic        state_load;
  logic [31:0] load_length;
  logic [7:0]  load_sum_a;
  logic [7:0]  load_sum_b;
  logic [23:0] load_tail;
  logic        load_error;

  logic [31:0] length;
  logic [7:0]  sum_a;
  logic [7:0]  sum_b;
  logic [23:0] tail;
  logic        error;
  logic [1:0]  position;

  logic [SLOT_BITS-1:0] header_slot;
  logic [31:0]          header_length;
  logic [7:0]           header_sum_a;
  logic [7:0]           header_sum_b;
  logic                 header_error;

  lane_state u_state (
    .clk            (clk),
    .reset          (reset),
    .token_valid    (token_valid),
    .token_count    (token_count),
    .token_bytes    (token_bytes),
    .token_slot     (token_slot),
    .token_close    (token_close),
    .token_cut_same (token_cut_same),
    .load           (state_load),
    .load_length    (load_length),
    .load_sum_a     (load_sum_a),
    .load_sum_b     (load_sum_b),
    .load_tail      (load_tail),
    .load_error     (load_error),
    .length         (length),
    .sum_a          (sum_a),
    .sum_b          (sum_b),
    .tail           (tail),
    .error          (error),
    .position       (position),
    .header_slot    (header_slot),
    .header_length  (header_length),
    .header_sum_a   (header_sum_a),
    .header_sum_b   (header_sum_b),
    .header_error   (header_error)
  );

  logic                            product_close;
  logic                            index_valid;
  logic                            index_close;
  logic [BYTES_PER_CYCLE-1:0]      index_used;
  logic [BYTES_PER_CYCLE-1:0][5:0] index_a;
  logic [BYTES_PER_CYCLE-1:0][5:0] index_b;

  lane_hash u_hash (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .token_valid   (token_valid),
    .token_close   (token_close),
    .token_count   (token_count),
    .token_bytes   (token_bytes),
    .tail          (tail),
    .position      (position),
    .product_close (product_close),
    .index_valid   (index_valid),
    .index_close   (index_close),
    .index_used    (index_used),
    .index_a       (index_a),
    .index_b       (index_b)
  );

  // ===========================================================================
  // Counts and context
  // ===========================================================================

  logic                               count_load;
  logic [BUCKETS-1:0][COUNT_BITS-1:0] load_counts;
  logic [3:0]                         load_halvings;
  logic [BUCKETS-1:0][COUNT_BITS-1:0] counts;
  logic [3:0]                         halvings;
  logic                               update_close;
  logic                               halving;
  logic                               close_ready;
  logic [BUCKETS-1:0][COUNT_BITS-1:0] close_counts;
  logic [3:0]                         close_halvings;

  lane_counts u_counts (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .index_valid    (index_valid),
    .index_close    (index_close),
    .index_used     (index_used),
    .index_a        (index_a),
    .index_b        (index_b),
    .load           (count_load),
    .load_counts    (load_counts),
    .load_halvings  (load_halvings),
    .counts         (counts),
    .halvings       (halvings),
    .update_close   (update_close),
    .halving        (halving),
    .close_ready    (close_ready),
    .close_counts   (close_counts),
    .close_halvings (close_halvings)
  );

  lane_context u_context (
    .clk           (clk),
    .reset         (reset),
    .state_read    (state_read),
    .read_slot     (read_slot),
    .read_cut      (read_cut),
    .sweeping      (sweeping),
    .sweep_done    (sweep_done),
    .state_length  (length),
    .state_sum_a   (sum_a),
    .state_sum_b   (sum_b),
    .state_tail    (tail),
    .state_error   (error),
    .state_load    (state_load),
    .load_length   (load_length),
    .load_sum_a    (load_sum_a),
    .load_sum_b    (load_sum_b),
    .load_tail     (load_tail),
    .load_error    (load_error),
    .counts        (counts),
    .halvings      (halvings),
    .count_load    (count_load),
    .load_counts   (load_counts),
    .load_halvings (load_halvings)
  );

  // Only one close is in the pipeline at a time. Its header waits in the
  // state unit until the quartile unit takes the counts of the close.
  assign close_in_flight = (token_valid && token_close) || product_close || index_close || update_close || close_ready;

  // ===========================================================================
  // Quartiles and records
  // ===========================================================================

  logic [RECORD_BEAT_BITS-1:0]              header;
  logic                                     quartile_full;
  logic                                     record_ready;
  logic [RECORD_BEATS*RECORD_BEAT_BITS-1:0] record;
  logic                                     record_taken;
  logic                                     queue_full;

  assign header = {header_sum_b, header_sum_a, header_length, close_halvings, header_error, header_slot, lane_id};

  lane_quartile u_quartile (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .load        (close_ready),
    .load_counts (close_counts),
    .load_header (header),
    .full        (quartile_full),
    .done        (record_ready),
    .record      (record),
    .taken       (record_taken)
  );

  lane_record u_record (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .record_valid (record_ready),
    .record       (record),
    .record_taken (record_taken),
    .full         (queue_full),
    .grant        (grant),
    .rec_req      (rec_req),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data)
  );

  assign hold = quartile_full || queue_full;

  // ===========================================================================
  // Status counters
  // ===========================================================================

  logic [31:0] segments;
  logic [31:0] bytes_hashed;
  logic [31:0] records;
  logic [31:0] halving_total;
  logic [31:0] cuts;

  always_ff @(posedge clk) begin
    if (reset) begin
      segments      <= '0;
      bytes_hashed  <= '0;
      records       <= '0;
      halving_total <= '0;
      cuts          <= '0;
    end else begin
      if (token_end) begin
        segments <= segments + 32'd1;
      end
      if (token_valid) begin
        bytes_hashed <= bytes_hashed + 32'(token_count);
      end
      if (record_taken) begin
        records <= records + 32'd1;
      end
      if (halving) begin
        halving_total <= halving_total + 32'd1;
      end
      if (token_cut) begin
        cuts <= cuts + 32'd1;
      end
    end
  end

  // LEVEL is read one cycle late to keep the pointer subtraction off the
  // status path.
  logic [ENTRY_BITS:0] level_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      level_seen <= '0;
    end else begin
      level_seen <= level;
    end
  end

  // The buffer holds at most 128 entries, so bit 7 of the level is set only
  // when it is full. The flag is read ORed with that bit, so that a fetch
  // which samples 128 entries samples the flag from the same cycle.
  logic buffer_filled;
  logic level_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_filled <= 1'b0;
    end else if (level_seen[ENTRY_BITS]) begin
      buffer_filled <= 1'b1;
    end
  end

  assign level_full = buffer_filled || level_seen[ENTRY_BITS];

  logic [5:0]  status_addr;
  logic [31:0] status_data;

  always_comb begin
    case (status_addr)
      REG_LANE_SEGMENTS : status_data = segments;
      REG_LANE_BYTES    : status_data = bytes_hashed;
      REG_LANE_RECORDS  : status_data = records;
      REG_LANE_HALVINGS : status_data = halving_total;
      REG_LANE_CUT      : status_data = cuts;
      REG_LANE_LEVEL    : status_data = {level_full, 31'(level_seen)};
      default           : status_data = '0;
    endcase
  end

  // ===========================================================================
  // Ring station
  // ===========================================================================

  ring_station #(.LAST_STATUS(REG_LANE_LEVEL)) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (!ring_reset),
    .clk             (clk),
    .rst_n           (!reset),
    .station         (4'({1'b0, lane_id}) + 4'd1),
    .ident           (IDENT_LANE | 32'(lane_id)),
    .frame_in_valid  (frame_valid),
    .frame_in        (frame),
    .frame_out_valid (ring_out_valid),
    .frame_out       (ring_out_data),
    .status_addr     (status_addr),
    .status_data     (status_data)
  );

endmodule
