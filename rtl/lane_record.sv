// -----------------------------------------------------------------------------
// lane_record.sv : record queue and three-beat send on grant
// -----------------------------------------------------------------------------
module lane_record
  import digest_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,

  input  logic                                     record_valid,
  input  logic [RECORD_BEATS*RECORD_BEAT_BITS-1:0] record,
  output logic                                     record_taken,
  output logic                                     full,

  input  logic                                     grant,
  output logic                                     rec_req,
  output logic                                     rec_valid,
  output logic [RECORD_BEAT_BITS-1:0]              rec_data
);

  localparam int DEPTH = 2;

  // ===========================================================================
  // Queue
  // ===========================================================================

  logic [1:0] occupied;
  logic       write_index;
  logic       read_index;
  logic       pop;

  assign full         = occupied == 2'(DEPTH);
  assign record_taken = record_valid && !full;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied    <= '0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      occupied <= occupied + 2'(record_taken) - 2'(pop);
      if (record_taken) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
    end
  end

  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (record_taken),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  logic [DEPTH-1:0][RECORD_BEATS-1:0][RECORD_BEAT_BITS-1:0] entries;

  always_ff @(posedge queue_clk) begin
    if (record_taken) begin
      entries[write_index] <= record;
    end
  end

  // ===========================================================================
  // Send
  // ===========================================================================

  // A grant seen at the pin in cycle g puts beat 0 on rec_valid in g + 2.
  // It counts only if rec_req was high in the cycle of the grant.
  logic       request_seen;
  logic       accept;
  logic [1:0] beat;
  logic       sending;
  logic       granted_next;
  logic [1:0] occupied_next;

  assign sending       = beat != 2'd0;
  assign accept        = grant && request_seen && !sending;
  assign pop           = beat == 2'd2;
  assign granted_next  = accept || (beat == 2'd1);
  assign occupied_next = occupied + 2'(record_taken) - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      beat         <= '0;
      rec_req      <= 1'b0;
      rec_valid    <= 1'b0;
      rec_data     <= '0;
    end else begin
      request_seen <= rec_req;
      rec_req      <= occupied_next > 2'(granted_next);
      if (accept) begin
        beat      <= 2'd1;
        rec_valid <= 1'b1;
        rec_data  <= entries[read_index][0];
      end else if (sending) begin
        beat      <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
        rec_valid <= 1'b1;
        rec_data  <= entries[read_index][beat];
      end else begin
        rec_valid <= 1'b0;
      end
    end
  end

endmodule
