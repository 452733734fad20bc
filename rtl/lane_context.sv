// -----------------------------------------------------------------------------
// lane_context.sv : context SRAMs, swap sequence and write-back
// -----------------------------------------------------------------------------
module lane_context
  import digest_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  input  logic                               state_read,
  input  logic [SLOT_BITS-1:0]               read_slot,
  input  logic                               read_cut,
  output logic                               sweeping,
  output logic                               sweep_done,

  input  logic [31:0]                        state_length,
  input  logic [7:0]                         state_sum_a,
  input  logic [7:0]                         state_sum_b,
  input  logic [23:0]                        state_tail,
  input  logic                               state_error,
  output logic                               state_load,
  output logic [31:0]                        load_length,
  output logic [7:0]                         load_sum_a,
  output logic [7:0]                         load_sum_b,
  output logic [23:0]                        load_tail,
  output logic                               load_error,

  input  logic [BUCKETS-1:0][COUNT_BITS-1:0] counts,
  input  logic [3:0]                         halvings,
  output logic                               count_load,
  output logic [BUCKETS-1:0][COUNT_BITS-1:0] load_counts,
  output logic [3:0]                         load_halvings
);

  // State word
  localparam int LENGTH_LSB   = 0;
  localparam int SUM_A_LSB    = 32;
  localparam int SUM_B_LSB    = 40;
  localparam int TAIL_LSB     = 48;
  localparam int HALVINGS_LSB = 72;
  localparam int ERROR_BIT    = 76;
  localparam int STATE_BITS   = 77;

  localparam int BUCKET_RAMS  = 4;
  localparam int WORD_BITS    = 128;

  // ===========================================================================
  // Reset sweep
  // ===========================================================================

  logic [SLOT_BITS-1:0] sweep_address;
  logic                 sweep_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == SLOT_BITS'(SLOTS - 1)) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_write = sweeping && !reset;
  assign sweep_done  = sweep_write && (sweep_address == SLOT_BITS'(SLOTS - 1));

  // ===========================================================================
  // Swap sequence
  // ===========================================================================

  // state_read (cycle 0)  state SRAM read of the incoming slot
  // state_due  (cycle 1)  state loaded, outgoing state captured for write-back
  // bucket_due (cycle 2)  bucket SRAM read of the incoming slot
  // count_due  (cycle 3)  counts loaded, outgoing counts written from the working copy
  logic                 state_due;
  logic                 bucket_due;
  logic                 count_due;
  logic [SLOT_BITS-1:0] incoming_slot;
  logic                 incoming_cut;
  logic                 bypass;
  logic [3:0]           incoming_halvings;
  logic [SLOT_BITS-1:0] state_slot;
  logic [SLOT_BITS-1:0] count_slot;

  logic [STATE_BITS-1:0] writeback;
  logic [SLOT_BITS-1:0]  writeback_slot;
  logic                  writeback_pending;
  logic                  writeback_ready;
  logic                  state_write;

  logic [WORD_BITS-1:0]  state_rdata;
  logic [STATE_BITS-1:0] incoming;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_due  <= 1'b0;
      bucket_due <= 1'b0;
      count_due  <= 1'b0;
    end else begin
      state_due  <= state_read;
      bucket_due <= state_due;
      count_due  <= bucket_due;
    end
  end

  // A pending write-back of the slot being read is newer than the SRAM
  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_slot <= '0;
      incoming_cut  <= 1'b0;
      bypass        <= 1'b0;
    end else if (state_read) begin
      incoming_slot <= read_slot;
      incoming_cut  <= read_cut;
      bypass        <= writeback_pending && (writeback_slot == read_slot);
    end
  end

  assign incoming = bypass ? writeback : state_rdata[STATE_BITS-1:0];

  assign state_load  = state_due;
  assign load_length = incoming[LENGTH_LSB +: 32];
  assign load_sum_a  = incoming[SUM_A_LSB +: 8];
  assign load_sum_b  = incoming[SUM_B_LSB +: 8];
  assign load_tail   = incoming[TAIL_LSB +: 24];
  assign load_error  = incoming[ERROR_BIT];

  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_halvings <= '0;
    end else if (state_due) begin
      incoming_halvings <= incoming[HALVINGS_LSB +: 4];
    end
  end

  assign count_load    = count_due;
  assign load_halvings = incoming_halvings;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_slot <= '0;
      count_slot <= '0;
    end else begin
      if (state_due) begin
        state_slot <= incoming_slot;
      end
      if (count_due) begin
        count_slot <= incoming_slot;
      end
    end
  end

  // ===========================================================================
  // Write-back register
  // ===========================================================================

  // The state SRAM write waits for writeback_ready, because the halvings of
  // the outgoing file are final only two cycles after its state leaves.
  assign state_write = writeback_pending && writeback_ready && !state_read && !sweeping;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_pending <= 1'b0;
      writeback_ready   <= 1'b0;
      writeback_slot    <= '0;
    end else if (state_due) begin
      writeback_pending <= 1'b1;
      writeback_ready   <= 1'b0;
      writeback_slot    <= state_slot;
    end else begin
      if (count_due) begin
        writeback_ready <= 1'b1;
      end
      if (state_write) begin
        writeback_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_due) begin
      writeback[LENGTH_LSB +: 32] <= state_length;
      writeback[SUM_A_LSB +: 8]   <= state_sum_a;
      writeback[SUM_B_LSB +: 8]   <= state_sum_b;
      writeback[TAIL_LSB +: 24]   <= state_tail;
      writeback[ERROR_BIT]        <= state_error | incoming_cut;
    end
    if (count_due) begin
      writeback[HALVINGS_LSB +: 4] <= halvings;
    end
  end

  // ===========================================================================
  // State SRAM
  // ===========================================================================

  logic                 state_enable;
  logic                 state_write_enable;
  logic [SLOT_BITS-1:0] state_address;
  logic [WORD_BITS-1:0] state_wdata;

  assign state_enable       = sweep_write | state_read | state_write;
  assign state_write_enable = sweep_write | state_write;
  assign state_wdata        = sweep_write ? '0 : WORD_BITS'(writeback);

  always_comb begin
    if (sweep_write) begin
      state_address = sweep_address;
    end else if (state_read) begin
      state_address = read_slot;
    end else begin
      state_address = writeback_slot;
    end
  end

  ram_256x128 u_state_ram (
    .clk    (clk),
    .enable (state_enable),
    .write  (state_write_enable),
    .addr   (state_address),
    .wdata  (state_wdata),
    .rdata  (state_rdata)
  );

  // ===========================================================================
  // Bucket SRAMs
  // ===========================================================================

  // The outgoing counts are written straight from the working copy in the
  // cycle after the incoming read. The next read of that slot comes at
  // least two cycles after this write and needs no bypass.
  logic                                  bucket_enable;
  logic                                  bucket_write;
  logic [SLOT_BITS-1:0]                  bucket_address;
  logic [BUCKET_RAMS-1:0][WORD_BITS-1:0] bucket_wdata;
  logic [BUCKET_RAMS-1:0][WORD_BITS-1:0] bucket_rdata;

  assign bucket_enable = sweep_write | bucket_due | count_due;
  assign bucket_write  = sweep_write | count_due;
  assign bucket_wdata  = sweep_write ? '0 : counts;
  assign load_counts   = bucket_rdata;

  always_comb begin
    if (sweep_write) begin
      bucket_address = sweep_address;
    end else if (count_due) begin
      bucket_address = count_slot;
    end else begin
      bucket_address = incoming_slot;
    end
  end

  ram_256x128 u_bucket_ram_0 (
    .clk    (clk),
    .enable (bucket_enable),
    .write  (bucket_write),
    .addr   (bucket_address),
    .wdata  (bucket_wdata[0]),
    .rdata  (bucket_rdata[0])
  );

  ram_256x128 u_bucket_ram_1 (
    .clk    (clk),
    .enable (bucket_enable),
    .write  (bucket_write),
    .addr   (bucket_address),
    .wdata  (bucket_wdata[1]),
    .rdata  (bucket_rdata[1])
  );

  ram_256x128 u_bucket_ram_2 (
    .clk    (clk),
    .enable (bucket_enable),
    .write  (bucket_write),
    .addr   (bucket_address),
    .wdata  (bucket_wdata[2]),
    .rdata  (bucket_rdata[2])
  );

  ram_256x128 u_bucket_ram_3 (
    .clk    (clk),
    .enable (bucket_enable),
    .write  (bucket_write),
    .addr   (bucket_address),
    .wdata  (bucket_wdata[3]),
    .rdata  (bucket_rdata[3])
  );

endmodule
