// -----------------------------------------------------------------------------
// cluster_egress.sv : record arbiter, egress FIFO and output skid
// -----------------------------------------------------------------------------
module cluster_egress
  import digest_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_in_n,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            rec_req,
  input  logic                        rec_valid,
  input  logic [RECORD_BEAT_BITS-1:0] rec_data,
  output logic [LANES-1:0]            grant,

  output logic                        out_valid,
  output logic                        out_last,
  output logic [RECORD_BEAT_BITS-1:0] out_data,
  input  logic                        out_ready,

  output logic                        record_sent
);

  localparam int DEPTH        = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS   = POINTER_BITS + 1;
  localparam int QUEUE_DEPTH  = 8;
  localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH);
  localparam int WORD_BITS    = RECORD_BEAT_BITS + 1;

  // ===========================================================================
  // Reset
  // ===========================================================================

  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

  // ===========================================================================
  // Arrival
  // ===========================================================================

  logic [1:0] arrival_beat;
  logic       arrival_last;

  assign arrival_last = rec_valid && (arrival_beat == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_beat <= 2'd0;
    end else if (arrival_last) begin
      arrival_beat <= 2'd0;
    end else if (rec_valid) begin
      arrival_beat <= arrival_beat + 2'd1;
    end
  end

  // ===========================================================================
  // Grant arbiter
  // ===========================================================================

  logic [LANES-1:0]      outstanding;
  logic [LANES-1:0]      eligible;
  logic [LEVEL_BITS-1:0] stored;
  logic [LEVEL_BITS:0]   reserved;
  logic [1:0]            holdoff;
  logic [LANE_BITS-1:0]  last_granted;
  logic [LANE_BITS-1:0]  winner;
  logic                  room;
  logic                  issue;

  assign eligible = rec_req & ~outstanding;
  assign room     = ((LEVEL_BITS + 1)'(stored) + reserved + 'd3) <= (LEVEL_BITS + 1)'(DEPTH);
  assign issue    = (eligible != '0) && room && (holdoff == 2'd0);

  // Round robin, starting after the last lane granted
  always_comb begin
    logic found;
    found  = 1'b0;
    winner = last_granted;
    for (int i = 1; i <= LANES; i++) begin
      logic [LANE_BITS-1:0] candidate;
      candidate = last_granted + LANE_BITS'(i);
      if (!found && eligible[candidate]) begin
        found  = 1'b1;
        winner = candidate;
      end
    end
  end

  // Grants are three cycles apart at least, so that the records of consecutive
  // grants follow each other on the shared beat bus without overlap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant        <= '0;
      holdoff      <= 2'd0;
      last_granted <= LANE_BITS'(LANES - 1);
    end else if (issue) begin
      grant        <= LANES'(1) << winner;
      holdoff      <= 2'd2;
      last_granted <= winner;
    end else begin
      grant        <= '0;
      holdoff      <= (holdoff == 2'd0) ? 2'd0 : holdoff - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (issue ? 'd3 : 'd0) - (rec_valid ? 'd1 : 'd0);
    end
  end

  // Lanes in grant order, released by the third beat of their record
  logic [LANE_BITS-1:0]  granted_lane [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (issue) begin
        queue_write <= queue_write + 1'b1;
      end
      if (arrival_last) begin
        queue_read  <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      granted_lane[queue_write] <= winner;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        outstanding[k] <= 1'b0;
      end else if (issue && (winner == LANE_BITS'(k))) begin
        outstanding[k] <= 1'b1;
      end else if (arrival_last && (granted_lane[queue_read] == LANE_BITS'(k))) begin
        outstanding[k] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Egress FIFO
  // ===========================================================================

  logic [WORD_BITS-1:0]    fifo_word [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   whole;
  logic                    pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (rec_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer  <= read_pointer + 1'b1;
      end
    end
  end

  // A record becomes readable only once all three beats are in, so a record is
  // never started on the egress before it is whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      whole  <= '0;
    end else begin
      stored <= stored + LEVEL_BITS'(rec_valid) - LEVEL_BITS'(pop);
      whole  <= whole + (arrival_last ? LEVEL_BITS'(3) : '0) - LEVEL_BITS'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rec_valid && (write_pointer == POINTER_BITS'(i))),
      .reset       (~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {arrival_last, rec_data};
    end

    assign fifo_word[i] = word;
  end

  // ===========================================================================
  // Output skid
  // ===========================================================================

  // out_ready only reaches a flop, so a transfer is known one cycle late. The
  // head holds the beat shown in the last cycle and the next register the beat
  // after it, and the pins show one or the other as the captured ready says.
  logic                        ready_q;
  logic                        shown_q;
  logic                        advanced;
  logic                        head_valid;
  logic                        head_last;
  logic [RECORD_BEAT_BITS-1:0] head_data;
  logic                        next_valid;
  logic                        next_last;
  logic [RECORD_BEAT_BITS-1:0] next_data;
  logic                        available;
  logic [WORD_BITS-1:0]        fifo_head;

  assign advanced  = shown_q && ready_q;
  assign available = (whole != '0);
  assign fifo_head = fifo_word[read_pointer];

  assign out_valid = advanced ? next_valid : head_valid;
  assign out_last  = advanced ? next_last  : head_last;
  assign out_data  = advanced ? next_data  : head_data;

  assign pop = available && (!out_valid || advanced || !next_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_q <= 1'b0;
    end else begin
      ready_q <= out_ready;
      shown_q <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last  <= 1'b0;
      next_valid <= 1'b0;
      next_last  <= 1'b0;
    end else if (!out_valid) begin
      head_valid <= available;
      head_last  <= fifo_head[RECORD_BEAT_BITS];
      next_valid <= 1'b0;
    end else begin
      head_valid <= 1'b1;
      head_last  <= out_last;
      if (advanced || !next_valid) begin
        next_valid <= available;
        next_last  <= fifo_head[RECORD_BEAT_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid) begin
      head_data <= fifo_head[RECORD_BEAT_BITS-1:0];
    end else begin
      head_data <= out_data;
      if (advanced || !next_valid) begin
        next_data <= fifo_head[RECORD_BEAT_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_sent <= 1'b0;
    end else begin
      record_sent <= advanced && head_last;
    end
  end

endmodule
