// -----------------------------------------------------------------------------
// ring_station.sv : register ring node with status fetch
// -----------------------------------------------------------------------------
module ring_station
  import digest_pkg::*;
(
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

  assign frame_write   = frame_in[RING_WRITE_BIT];
  assign frame_station = frame_in[RING_STATION_HI:RING_STATION_LO];
  assign frame_addr    = frame_in[RING_ADDR_HI:RING_ADDR_LO];
  assign frame_data    = frame_in[31:0];
  assign addressed     = frame_in_valid && core_reset_ring_n && (frame_station == station);

  // Fetch state
  logic        raise;
  logic        held_valid;
  logic [31:0] held_data;
  logic [31:0] scratch;
  logic        fetch_idle;
  logic        held_match;
  logic        status_read;
  logic        start_fetch;

  assign fetch_idle  = !raise && !request && !acknowledge_ring;
  assign held_match  = held_valid && (fetch_addr == frame_addr);
  assign status_read = addressed && !frame_write && (frame_addr > REG_SCRATCH);
  assign start_fetch = status_read && !held_match && fetch_idle;

  // Access decode
  logic                       served;
  logic [RING_FRAME_BITS-1:0] response;

  always_comb begin
    served   = 1'b0;
    response = frame_in;
    if (addressed) begin
      if (frame_write) begin
        served = 1'b1;
      end else if (frame_addr == REG_IDENT) begin
        served          = 1'b1;
        response[31:0]  = ident;
      end else if (frame_addr == REG_SCRATCH) begin
        served          = 1'b1;
        response[31:0]  = scratch;
      end else if (held_match) begin
        served          = 1'b1;
        response[31:0]  = held_data;
      end
    end
    response[RING_ACK_BIT] = frame_in[RING_ACK_BIT] | served;
  end

  // Scratch register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else if (addressed && frame_write && (frame_addr == REG_SCRATCH)) begin
      scratch <= frame_data;
    end
  end

  // Four-phase fetch
  // The address is set one ring cycle before the request rises, so the core
  // half reads a settled copy of it when it sees the request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_reset_ring_n) begin
      raise      <= 1'b0;
      request    <= 1'b0;
      held_valid <= 1'b0;
    end else if (start_fetch) begin
      raise      <= 1'b1;
      held_valid <= 1'b0;
    end else if (raise) begin
      raise      <= 1'b0;
      request    <= 1'b1;
    end else if (request && acknowledge_ring) begin
      request    <= 1'b0;
      held_valid <= 1'b1;
    end else if (status_read && held_match) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fetch_addr <= '0;
    end else if (start_fetch) begin
      fetch_addr <= frame_addr;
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
