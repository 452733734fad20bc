// -----------------------------------------------------------------------------
// ring_station.sv : register ring node with status fetch
// -----------------------------------------------------------------------------
module ring_station
  import digest_pkg::*;
#(
  parameter logic [5:0] LAST_STATUS = REG_TOP_RECORDS
) (
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [3:0]                 station,
  input  logic [31:0]                ident,
  input  logic                       frame_in_valid,
  input  logic [RING_FRAME_BITS-1:0] frame_in,
  output logic                       frame_out_valid,
  output logic [RING_FRAME_BITS-1:0] frame_out,
  output logic [5:0]                 status_addr,
  input  logic [31:0]                status_data
);

  // ===========================================================================
  // Crossings
  // ===========================================================================

  logic        ring_reset_core_n;
  logic        core_reset_ring_n;
  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic [5:0]  fetch_addr;
  logic [31:0] holding;
  logic [31:0] holding_ring;

  cdc_sync #(.WIDTH(1)) u_sync_ring_reset (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_reset_core_n)
  );

  cdc_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  cdc_sync #(.WIDTH(6)) u_sync_addr (
    .clk (clk),
    .d   (fetch_addr),
    .q   (status_addr)
  );

  cdc_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_reset_ring_n)
  );

  cdc_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  cdc_sync #(.WIDTH(32)) u_sync_holding (
    .clk (ring_clk),
    .d   (holding),
    .q   (holding_ring)
  );

  // ===========================================================================
  // Core half
  // ===========================================================================

  logic core_active;
  logic loaded;

  assign core_active = rst_n & ring_reset_core_n;

  // The holding register is loaded one cycle before acknowledge rises, so its
  // synchronized copy is settled by the time the ring half sees acknowledge.
  always_ff @(posedge clk) begin
    if (!core_active) begin
      loaded      <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!request_core) begin
      loaded      <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!loaded) begin
      loaded      <= 1'b1;
    end else begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_active && request_core && !loaded) begin
      holding <= status_data;
    end
  end

  // ===========================================================================
  // Ring half
  // ===========================================================================

  // Frame fields
  logic                       frame_write;
  logic [3:0]                 frame_station;
  logic [5:0]                 frame_addr;
  logic [31:0]                frame_data;
  logic                       addressed;
  logic                       core_ready;
  logic                       frame_status;
  logic                       frame_unused;
  logic [4:0]                 frame_class;

  assign frame_write   = frame_in[RING_WRITE_BIT];
  assign frame_station = frame_in[RING_STATION_HI:RING_STATION_LO];
  assign frame_addr    = frame_in[RING_ADDR_HI:RING_ADDR_LO];
  assign frame_data    = frame_in[31:0];
  assign addressed     = frame_in_valid && (frame_station == station);
  assign core_ready    = core_reset_ring_n;
  assign frame_status  = !frame_write && (frame_addr > REG_SCRATCH) && (frame_addr <= LAST_STATUS);
  assign frame_unused  = !frame_write && (frame_addr > LAST_STATUS);
  assign frame_class   = frame_status ? {1'b1, frame_addr[3:0]} : 5'd0;

  // ===========================================================================
  // Refused frames
  // ===========================================================================
  // Every frame that the station refuses is kept in order of first receipt
  // with its age, in ring cycles since its last refusal. A frame can come
  // again 19 cycles after a refusal at the earliest, and the master must send
  // the refused frames that are back in the order first sent, before any new
  // frame. A frame received while an entry is back is therefore the first
  // entry that is back. A frame that does not match that entry shows that
  // the master has left frames unsent, and the list then starts afresh. The
  // list is also kept empty while the core half is in reset, so that a
  // frame refused then is taken as new when it comes again.

  localparam int OUTSTANDING = 19;
  localparam int INDEX_BITS  = 5;
  localparam int BACK_AGE    = 18;

  logic [OUTSTANDING-1:0] entry_valid;
  logic [4:0]             entry_class [OUTSTANDING];
  logic [4:0]             entry_age   [OUTSTANDING];

  logic [OUTSTANDING-1:0] entry_back;
  logic                   back_found;
  logic [INDEX_BITS-1:0]  back_index;
  logic                   owner_found;
  logic [5:0]             owner_addr;
  logic                   owner_is_back;
  logic [4:0]             back_class;
  logic [INDEX_BITS-1:0]  tail_index;

  always_comb begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      entry_back[i] = entry_valid[i] && (entry_age[i] == 5'(BACK_AGE));
    end
  end

  // First entry back, first status read (the owner of the fetch), tail
  always_comb begin
    back_found    = 1'b0;
    back_index    = '0;
    back_class    = '0;
    owner_found   = 1'b0;
    owner_addr    = '0;
    owner_is_back = 1'b0;
    tail_index    = INDEX_BITS'(OUTSTANDING);
    for (int i = OUTSTANDING - 1; i >= 0; i--) begin
      if (entry_back[i]) begin
        back_found = 1'b1;
        back_index = INDEX_BITS'(i);
        back_class = entry_class[i];
      end
      if (entry_valid[i] && entry_class[i][4]) begin
        owner_found   = 1'b1;
        owner_addr    = {2'b00, entry_class[i][3:0]};
        owner_is_back = entry_back[i];
      end
      if (!entry_valid[i]) begin
        tail_index = INDEX_BITS'(i);
      end
    end
  end

  // Fetch state
  logic        raise;
  logic        held_valid;
  logic [31:0] held_data;
  logic [31:0] scratch;
  logic        fetch_idle;
  logic        identified;
  logic        head_back;

  assign fetch_idle = !raise && !request && !acknowledge_ring;
  assign identified = addressed && back_found && (back_class == frame_class);
  // A status read is answered only from the head of the list. The oldest
  // status read is always there when it comes again, because every frame
  // first sent before it has been sent again first, and only status reads
  // are refused twice.
  assign head_back  = (back_index == '0);

  // Access decode
  logic                       served;
  logic [RING_FRAME_BITS-1:0] response;

  always_comb begin
    served   = 1'b0;
    response = frame_in;
    if (addressed && core_ready) begin
      if (frame_write) begin
        served = 1'b1;
      end else if (frame_addr == REG_IDENT) begin
        served          = 1'b1;
        response[31:0]  = ident;
      end else if (frame_addr == REG_SCRATCH) begin
        served          = 1'b1;
        response[31:0]  = scratch;
      end else if (frame_unused && identified) begin
        served          = 1'b1;
        response[31:0]  = 32'd0;
      end else if (identified && head_back && held_valid && (fetch_addr == frame_addr)) begin
        served          = 1'b1;
        response[31:0]  = held_data;
      end
    end
    response[RING_ACK_BIT] = frame_in[RING_ACK_BIT] | served;
  end

  // List update
  logic                  answered;
  logic                  answered_status;
  logic                  refresh;
  logic                  append;
  logic                  mismatch;
  logic                  remove;
  logic [INDEX_BITS-1:0] remove_index;
  logic [INDEX_BITS-1:0] append_index;

  assign answered        = identified && served;
  assign answered_status = answered && frame_status;
  assign refresh         = identified && !served;
  assign mismatch        = addressed && back_found && !identified;
  assign append          = addressed && core_ready && !identified && !served && (mismatch || !entry_valid[OUTSTANDING-1]);
  assign remove          = answered;
  assign remove_index    = back_index;
  assign append_index    = mismatch ? '0 : tail_index;

  logic [OUTSTANDING-1:0] next_valid;
  logic [4:0]             next_class [OUTSTANDING];
  logic [4:0]             next_age   [OUTSTANDING];
  logic [INDEX_BITS-1:0]  source     [OUTSTANDING];

  // Entries behind a removed one move down by one
  always_comb begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      source[i] = INDEX_BITS'(i);
      if (remove && (INDEX_BITS'(i) >= remove_index)) begin
        source[i]     = INDEX_BITS'(i + 1);
        next_valid[i] = (i < OUTSTANDING - 1) && entry_valid[(i + 1) % OUTSTANDING];
        next_class[i] = entry_class[(i + 1) % OUTSTANDING];
        next_age[i]   = entry_age[(i + 1) % OUTSTANDING];
      end else begin
        next_valid[i] = entry_valid[i];
        next_class[i] = entry_class[i];
        next_age[i]   = entry_age[i];
      end
      if (refresh && (back_index == source[i])) begin
        next_age[i] = '0;
      end else if (next_age[i] != 5'(BACK_AGE)) begin
        next_age[i] = next_age[i] + 1'b1;
      end
      if (mismatch) begin
        next_valid[i] = 1'b0;
      end
      if (append && (append_index == INDEX_BITS'(i))) begin
        next_valid[i] = 1'b1;
        next_class[i] = frame_class;
        next_age[i]   = '0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_ready) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      entry_class[i] <= next_class[i];
      entry_age[i]   <= next_age[i];
    end
  end

  // Fetch for the oldest status read while it is in flight, or for a new one
  // that becomes it. An oldest read that is back waits for its next pass, so
  // that a frame that is never sent again leaves no old value behind.
  logic       new_owner;
  logic       owner_flying;
  logic       start_fetch;
  logic [5:0] start_addr;
  logic       held_stale;

  assign new_owner    = append && frame_status && !owner_found;
  assign owner_flying = owner_found && !owner_is_back;
  assign start_fetch  = core_ready && fetch_idle && !held_valid && (owner_flying || new_owner);
  assign start_addr   = owner_found ? owner_addr : frame_addr;
  assign held_stale   = !owner_found || (owner_addr != fetch_addr);

  // Scratch register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else if (addressed && core_ready && frame_write && (frame_addr == REG_SCRATCH)) begin
      scratch <= frame_data;
    end
  end

  // Four-phase fetch
  // The address is set one ring cycle before the request rises, so the core
  // half reads a settled copy of it when it sees the request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_ready) begin
      raise      <= 1'b0;
      request    <= 1'b0;
      held_valid <= 1'b0;
    end else if (start_fetch) begin
      raise      <= 1'b1;
    end else if (raise) begin
      raise      <= 1'b0;
      request    <= 1'b1;
    end else if (request && acknowledge_ring) begin
      request    <= 1'b0;
      held_valid <= 1'b1;
    end else if (answered_status || held_stale) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fetch_addr <= '0;
    end else if (start_fetch) begin
      fetch_addr <= start_addr;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request && acknowledge_ring) begin
      held_data <= holding_ring;
    end
  end

  // Frame output
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_out_valid <= 1'b0;
    end else begin
      frame_out_valid <= frame_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_in_valid) begin
      frame_out <= response;
    end
  end

endmodule
