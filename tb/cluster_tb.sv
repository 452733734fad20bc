// -----------------------------------------------------------------------------
// cluster_tb.sv : self-checking testbench of the digest cluster
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

`include "digest_score.svh"

module cluster_tb;
  import digest_score::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real  period_ns = 0.8888;
  logic clk       = 1'b0;
  logic ring_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 ring_clk = ~ring_clk;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic         rst_n          = 1'b0;
  logic         in_valid       = 1'b0;
  logic [10:0]  in_ctx         = '0;
  logic [4:0]   in_bytes       = '0;
  logic         in_start       = 1'b0;
  logic         in_end         = 1'b0;
  logic         in_close       = 1'b0;
  logic [127:0] in_data        = '0;
  logic [7:0]   in_credit;
  logic         out_valid;
  logic         out_last;
  logic [63:0]  out_data;
  logic         out_ready      = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         ring_in_valid  = 1'b0;
  logic [43:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [43:0]  ring_out_data;
  logic         ring_ready;
  logic [35:0]  scan_out;

  digest_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ctx         (in_ctx),
    .in_bytes       (in_bytes),
    .in_start       (in_start),
    .in_end         (in_end),
    .in_close       (in_close),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_ready     (ring_ready),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  typedef struct packed {
    logic [10:0]  ctx;
    logic [4:0]   bytes;
    logic         first;
    logic         last;
    logic         close;
    logic [127:0] data;
  } beat_t;

  typedef enum int {ACCEPTED, CUT, DROP_CREDIT, DROP_COUNT, DROP_FRAME} outcome_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;

  // The egress sees the core reset only after the spine stations, so
  // out_valid may stay high for up to 8 cycles after rst_n falls.
  localparam int LANES          = 8;
  localparam int CONTEXTS       = 2048;
  localparam int QUIET_START    = 4;
  localparam int EGRESS_QUIET   = 8;
  localparam int FIRST_CREDIT   = 320;
  localparam int CREDIT_IGNORE  = 32;
  localparam int RING_LATENCY   = 19;
  localparam int RING_STATIONS  = 9;
  localparam int VECTOR_BEATS   = 65536;
  localparam int VECTOR_RECORDS = 8192;

  localparam logic [31:0] IDENT_TOP_VALUE  = 32'h4443_0002;
  localparam logic [31:0] IDENT_LANE_VALUE = 32'h444C_0200;
  localparam logic [31:0] LEVEL_FLAG       = 32'h8000_0000;

  // A lane's buffer can hold 128 entries only after the sender has had no
  // credit of it, and seen none come back, for the shortest way in and out
  // (three flops in, two out). The converse does not hold, because a stalled
  // lane returns no credit. LEVEL reads within LEVEL_SETTLE ring cycles of a
  // core reset may carry a sample from before it.
  localparam int FULL_POSSIBLE_RUN = 5;
  localparam int LEVEL_SETTLE      = 2 * RING_LATENCY + 16;

  string        test_name  = "workload";
  int unsigned  seed       = 1;
  int           errors     = 0;
  longint       cycle      = 0;
  longint       ring_cycle = 0;

  // Sender
  beat_t        send_queue [LANES][$];
  int           credits [LANES];
  int           sent_beats [LANES];
  bit           uncredited [LANES];
  int           round_robin   = 0;
  bit           send_pause    = 0;
  int           gap_percent   = 0;
  int           trigger_lane  = -1;
  int           trigger_beats = 0;
  int           trigger_hold  = 0;

  // Foot model
  bit           open_segment [LANES];
  logic [10:0]  open_context [LANES];
  DigestFile    files [CONTEXTS];
  record_t      expected [LANES][$];
  record_t      stale [LANES][$];
  record_t      reference [LANES][$];
  bit           use_reference = 0;

  // Status counters since the last core reset
  int unsigned  top_beats;
  int unsigned  top_bytes;
  int unsigned  top_drop_credit;
  int unsigned  top_drop_frame;
  int unsigned  top_drop_count;
  int unsigned  top_cut;
  int unsigned  top_records;
  int unsigned  lane_segments [LANES];
  int unsigned  lane_bytes [LANES];
  int unsigned  lane_records [LANES];
  int unsigned  lane_halvings [LANES];
  int unsigned  lane_cut [LANES];

  // Buffer-full flag since the last core reset
  bit           credit_seen [LANES];
  int           empty_run [LANES];
  bit           full_possible [LANES];
  bit           full_read [LANES];
  longint       reset_rise_ring = 0;
  int           level_reads     = 0;
  int           level_undecided = 0;

  // Core reset
  int           reset_hold          = 12;
  longint       reset_fall          = 0;
  longint       quiet_from          = 8;
  longint       egress_quiet_from   = EGRESS_QUIET;
  longint       quiet_until         = 64'h7FFF_FFFF_FFFF_FFFF;
  longint       credit_ignore_until = 64'h7FFF_FFFF_FFFF_FFFF;
  bit           stale_pending       = 0;
  int           core_resets         = 0;

  // Receiver
  ready_mode_t  ready_mode         = READY_HIGH;
  int           ready_percent      = 100;
  logic [63:0]  record_beats [$];
  bit           held_valid         = 0;
  logic         held_last;
  logic [63:0]  held_data;
  int           records_checked    = 0;
  int           order_skip         = 0;
  int           order_check        = 0;
  int           order_lanes [$];
  int           egress_reset_beat  = -1;
  int           egress_reset_hold  = 0;
  ready_mode_t  egress_reset_ready = READY_HIGH;

  // Throughput window
  bit           measuring     = 0;
  longint       window_cycles = 0;
  longint       window_bytes  = 0;
  longint       first_accept  = -1;

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("checked %0d records, %0d core resets", records_checked, core_resets);
      $display("checked %0d LEVEL reads, %0d undecided flags", level_reads, level_undecided);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic abort(string message);
    fail(message);
    finish_run();
  endtask

  // ===========================================================================
  // Foot rules
  // ===========================================================================
  function automatic outcome_t classify(beat_t beat, bit has_credit);
    int lane;

    lane = beat.ctx[2:0];
    if (!has_credit) return DROP_CREDIT;
    if (beat.bytes > 16 || (beat.bytes < 16 && !beat.last) || (beat.bytes == 0 && !beat.close) ||
        (beat.close && !beat.last)) return DROP_COUNT;
    if (!beat.first && !open_segment[lane]) return DROP_FRAME;
    if (!beat.first && beat.ctx != open_context[lane]) return DROP_FRAME;
    if (beat.first && open_segment[lane]) return CUT;
    return ACCEPTED;
  endfunction

  function automatic void push_expected(int lane, record_t value);
    record_t model_value;

    if (use_reference) begin
      if (reference[lane].size() == 0) begin
        fail($sformatf("scoreboard closed a file that the vector records lack: %s", describe(value)));
      end else begin
        model_value = reference[lane].pop_front();
        if (model_value != value) begin
          fail($sformatf("scoreboard %s", describe(value)));
          fail($sformatf("records   %s", describe(model_value)));
        end
      end
    end
    expected[lane].push_back(value);
  endfunction

  function automatic outcome_t apply_beat(beat_t beat, bit has_credit);
    outcome_t    outcome;
    int          lane;
    int unsigned halvings_before;

    lane = beat.ctx[2:0];
    outcome = classify(beat, has_credit);
    case (outcome)
      DROP_CREDIT: top_drop_credit++;
      DROP_COUNT:  top_drop_count++;
      DROP_FRAME:  top_drop_frame++;
      default: begin
        if (outcome == CUT) begin
          files[open_context[lane]].error = 1;
          top_cut++;
          lane_cut[lane]++;
        end
        if (beat.first) begin
          open_segment[lane] = 1;
          open_context[lane] = beat.ctx;
        end

        halvings_before = files[beat.ctx].halvings;
        files[beat.ctx].add_beat(beat.data, beat.bytes);
        lane_halvings[lane] += files[beat.ctx].halvings - halvings_before;
        top_beats++;
        top_bytes += beat.bytes;
        lane_bytes[lane] += beat.bytes;

        if (beat.last) begin
          open_segment[lane] = 0;
          lane_segments[lane]++;
        end
        if (beat.close) begin
          push_expected(lane, files[beat.ctx].record(beat.ctx));
          files[beat.ctx].clear();
          lane_records[lane]++;
        end
      end
    endcase
    return outcome;
  endfunction

  // ===========================================================================
  // Core cycle: reset, sender, credits, receiver
  // ===========================================================================
  function automatic void clear_model();
    top_beats       = 0;
    top_bytes       = 0;
    top_drop_credit = 0;
    top_drop_frame  = 0;
    top_drop_count  = 0;
    top_cut         = 0;
    top_records     = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < expected[lane].size(); i++) stale[lane].push_back(expected[lane][i]);
      expected[lane].delete();
      send_queue[lane].delete();
      credits[lane]       = 0;
      open_segment[lane]  = 0;
      uncredited[lane]    = 0;
      lane_segments[lane] = 0;
      lane_bytes[lane]    = 0;
      lane_records[lane]  = 0;
      lane_halvings[lane] = 0;
      lane_cut[lane]      = 0;
      credit_seen[lane]   = 0;
      empty_run[lane]     = 0;
      full_possible[lane] = 0;
      full_read[lane]     = 0;
    end
    foreach (files[c]) files[c].clear();
  endfunction

  function automatic void drive_reset();
    if (reset_hold > 0) begin
      if (rst_n) begin
        rst_n               = 1'b0;
        reset_fall          = cycle;
        quiet_from          = cycle + QUIET_START;
        egress_quiet_from   = cycle + EGRESS_QUIET;
        quiet_until         = 64'h7FFF_FFFF_FFFF_FFFF;
        credit_ignore_until = 64'h7FFF_FFFF_FFFF_FFFF;
        stale_pending       = 1;
        core_resets++;
        clear_model();
      end
      reset_hold--;
    end else if (!rst_n) begin
      rst_n               = 1'b1;
      quiet_until         = cycle + FIRST_CREDIT;
      credit_ignore_until = cycle + CREDIT_IGNORE;
      reset_rise_ring     = ring_cycle;
    end

    // Beats since the last out_last are dropped once the egress has gone quiet
    if (stale_pending && rst_n && cycle >= egress_quiet_from) begin
      record_beats.delete();
      held_valid = 0;
      for (int lane = 0; lane < LANES; lane++) stale[lane].delete();
      stale_pending = 0;
    end
  endfunction

  function automatic void send_beat();
    beat_t    beat;
    outcome_t outcome;
    int       lane;
    bit       found;
    bit       has_credit;

    in_valid = 1'b0;
    in_ctx   = 11'($urandom);
    in_bytes = 5'($urandom);
    in_start = 1'($urandom);
    in_end   = 1'($urandom);
    in_close = 1'($urandom);
    in_data  = {$urandom, $urandom, $urandom, $urandom};
    if (!rst_n || send_pause) return;
    if (gap_percent > 0 && int'($urandom % 100) < gap_percent) return;

    found = 0;
    for (int i = 0; i < LANES && !found; i++) begin
      lane = (round_robin + i) % LANES;
      if (uncredited[lane] && credits[lane] == 0 && open_segment[lane] &&
          send_queue[lane].size() > 0 && !send_queue[lane][0].first) begin
        beat.ctx   = open_context[lane];
        beat.bytes = 16;
        beat.first = 0;
        beat.last  = 0;
        beat.close = 0;
        beat.data  = {$urandom, $urandom, $urandom, $urandom};
        uncredited[lane] = 0;
        found = 1;
      end else if (send_queue[lane].size() > 0 && credits[lane] > 0) begin
        beat = send_queue[lane].pop_front();
        found = 1;
      end
    end
    if (!found) return;
    round_robin = (lane + 1) % LANES;

    has_credit = credits[lane] > 0;
    if (has_credit) credits[lane]--;
    outcome = apply_beat(beat, has_credit);
    sent_beats[lane]++;
    if (outcome == ACCEPTED || outcome == CUT) begin
      if (first_accept < 0) first_accept = cycle;
      if (measuring) window_bytes += beat.bytes;
    end

    in_valid = 1'b1;
    in_ctx   = beat.ctx;
    in_bytes = beat.bytes;
    in_start = beat.first;
    in_end   = beat.last;
    in_close = beat.close;
    in_data  = beat.data;

    if (lane == trigger_lane && sent_beats[lane] == trigger_beats) begin
      reset_hold   = trigger_hold;
      trigger_lane = -1;
    end
  endfunction

  function automatic void take_credit();
    bit quiet;

    quiet = cycle >= quiet_from && cycle < quiet_until;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cycle >= quiet_from && in_credit[lane] !== 1'b0 && in_credit[lane] !== 1'b1) begin
        fail($sformatf("in_credit[%0d] unknown", lane));
      end else if (in_credit[lane] === 1'b1) begin
        if (quiet) fail($sformatf("in_credit[%0d] pulses %0d cycles after rst_n fell", lane, cycle - reset_fall));
        if (rst_n && cycle >= credit_ignore_until) begin
          credits[lane]++;
          if (credits[lane] > BUFFER_CREDITS) fail($sformatf("lane %0d holds %0d credits", lane, credits[lane]));
        end
      end
      track_full(lane, in_credit[lane] === 1'b1);
    end
  endfunction

  function automatic void track_full(int lane, bit returned);
    if (!rst_n || cycle < credit_ignore_until) return;
    if (returned) credit_seen[lane] = 1;
    if (!credit_seen[lane] || returned || credits[lane] > 0) begin
      empty_run[lane] = 0;
      return;
    end
    empty_run[lane]++;
    if (empty_run[lane] >= FULL_POSSIBLE_RUN) full_possible[lane] = 1;
  endfunction

  function automatic void check_record(record_t value);
    int lane;

    if ($isunknown(value)) begin
      fail($sformatf("record with unknown bits: %048h", value));
      return;
    end
    lane = value[2:0];
    if (stale_pending) begin
      if (stale[lane].size() > 0 && stale[lane][0] == value) begin
        void'(stale[lane].pop_front());
        return;
      end
      fail($sformatf("record around a core reset matches nothing: %s", describe(value)));
      return;
    end

    top_records++;
    records_checked++;
    if (order_skip > 0) begin
      order_skip--;
    end else if (order_check > 0) begin
      foreach (order_lanes[i]) begin
        if (order_lanes[i] == lane) begin
          fail($sformatf("lane %0d sent twice in %0d records while every lane waited", lane, order_lanes.size() + 1));
        end
      end
      order_lanes.push_back(lane);
      if (order_lanes.size() == LANES - 1) void'(order_lanes.pop_front());
      order_check--;
    end
    if (expected[lane].size() == 0) begin
      fail($sformatf("extra record: %s", describe(value)));
    end else if (expected[lane][0] !== value) begin
      fail($sformatf("record mismatch, lane %0d", lane));
      fail($sformatf("  got      %s", describe(value)));
      fail($sformatf("  expected %s", describe(expected[lane][0])));
      void'(expected[lane].pop_front());
    end else begin
      void'(expected[lane].pop_front());
    end
  endfunction

  function automatic void take_record();
    bit quiet;
    bit ready;
    int beat_index;

    if (cycle < EGRESS_QUIET) return;
    quiet = cycle >= egress_quiet_from && cycle < quiet_until;
    if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid unknown");
    if (quiet && out_valid === 1'b1) fail($sformatf("out_valid high %0d cycles after rst_n fell", cycle - reset_fall));

    // Held beat
    if (held_valid && rst_n && cycle >= egress_quiet_from) begin
      if (out_valid !== 1'b1 || out_last !== held_last || out_data !== held_data) begin
        fail("egress beat changed while out_ready was low");
      end
    end

    case (ready_mode)
      READY_HIGH:   ready = 1;
      READY_LOW:    ready = 0;
      READY_RANDOM: ready = int'($urandom % 100) < ready_percent;
      default:      ready = 1;
    endcase
    out_ready = ready;

    held_valid = out_valid === 1'b1 && !ready;
    held_last  = out_last;
    held_data  = out_data;
    if (out_valid !== 1'b1 || !ready) return;

    if (out_last !== 1'b0 && out_last !== 1'b1) fail("out_last unknown on a valid beat");
    record_beats.push_back(out_data);
    beat_index = record_beats.size() - 1;
    if (out_last === 1'b1) begin
      if (record_beats.size() != 3) begin
        fail($sformatf("record of %0d beats", record_beats.size()));
      end else begin
        check_record({record_beats[2], record_beats[1], record_beats[0]});
      end
      record_beats.delete();
    end else if (record_beats.size() >= 3) begin
      fail("third record beat without out_last");
      record_beats.delete();
    end

    if (beat_index == egress_reset_beat) begin
      reset_hold        = egress_reset_hold;
      ready_mode        = egress_reset_ready;
      egress_reset_beat = -1;
    end
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    drive_reset();
    send_beat();
    take_credit();
    take_record();
    if (measuring) window_cycles++;
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================
  typedef struct packed {
    logic        write;
    logic [3:0]  station;
    logic [5:0]  address;
    logic [31:0] data;
  } access_t;

  typedef struct packed {
    logic [43:0] frame;
    longint      stamp;
  } arrival_t;

  arrival_t     arrivals [$];
  int           ring_epoch         = 0;
  longint       ring_quiet_from    = 4;
  longint       ring_quiet_until   = 64'h7FFF_FFFF_FFFF_FFFF;
  bit           first_read_refused = 0;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      arrivals.push_back('{frame: ring_out_data, stamp: ring_cycle});
      check_level(ring_out_data);
    end
    if (ring_cycle >= 4 && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid unknown");
    if (ring_cycle >= ring_quiet_from && ring_cycle <= ring_quiet_until && ring_ready !== 1'b0) begin
      fail("ring_ready high during a ring reset");
    end
  end

  // Every acknowledged LEVEL read
  function automatic void check_level(logic [43:0] frame);
    int          lane;
    logic [31:0] value;

    if ($isunknown(frame[43:32]) || frame[43] || !frame[42] || frame[37:32] != digest_pkg::REG_LANE_LEVEL) return;
    if (frame[41:38] == 0 || frame[41:38] > LANES) return;
    lane  = frame[41:38] - 1;
    value = frame[31:0];
    level_reads++;
    if ($isunknown(value) || value[30:8] != 0 || value[7:0] > BUFFER_CREDITS) begin
      fail($sformatf("lane %0d LEVEL reads %08h", lane, value));
    end else if (value[7:0] == BUFFER_CREDITS && !value[31]) begin
      fail($sformatf("lane %0d LEVEL reads 128 entries without the full flag", lane));
    end else if (value[31] && rst_n && ring_cycle >= reset_rise_ring + LEVEL_SETTLE) begin
      if (!full_possible[lane]) fail($sformatf("lane %0d LEVEL reads %08h, but its buffer was never full", lane, value));
      full_read[lane] = 1;
    end
  endfunction

  function automatic logic [43:0] frame_of(access_t access);
    return {access.write, 1'b0, access.station, access.address, access.data};
  endfunction

  task automatic ring_reset(int low_cycles);
    @(negedge ring_clk);
    ring_rst_n       = 1'b0;
    ring_quiet_from  = ring_cycle + 2;
    ring_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    ring_epoch++;
    repeat (low_cycles) @(negedge ring_clk);
    ring_rst_n       = 1'b1;
    ring_quiet_until = ring_cycle + 16;
  endtask

  task automatic wait_ring_ready();
    int waited;

    @(negedge ring_clk);
    waited = 0;
    while (ring_ready !== 1'b1 || !ring_rst_n) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 400) abort("ring_ready stays low");
    end
  endtask

  // Sends each access once per round, one frame a ring cycle, and sends refused
  // frames again in their order, so that a station's fetched value is taken
  // before its next fetch starts.
  task automatic ring_batch(input access_t accesses [$], output logic [31:0] results [$]);
    int       pending [$];
    int       sent [$];
    longint   sent_stamp [$];
    int       rounds;
    int       epoch;
    int       index;
    int       waited;
    bit       lost;
    arrival_t arrival;
    logic [43:0] frame;

    results.delete();
    foreach (accesses[i]) begin
      results.push_back('0);
      pending.push_back(i);
    end

    rounds = 0;
    while (pending.size() > 0) begin
      rounds++;
      if (rounds > 64) abort("ring frame refused 64 times");
      wait_ring_ready();
      epoch = ring_epoch;
      arrivals.delete();
      sent.delete();
      sent_stamp.delete();

      // Send
      foreach (pending[i]) begin
        ring_in_valid = 1'b1;
        ring_in_data  = frame_of(accesses[pending[i]]);
        sent.push_back(pending[i]);
        sent_stamp.push_back(ring_cycle);
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_in_data  = {$urandom, $urandom};
      pending.delete();

      // Collect in send order
      lost = 0;
      foreach (sent[i]) begin
        index = sent[i];
        waited = 0;
        while (arrivals.size() == 0 && !lost) begin
          @(negedge ring_clk);
          waited++;
          if (ring_epoch != epoch) lost = 1;
          else if (waited > RING_LATENCY + LANES + 8) abort("ring frame did not return");
        end
        if (lost) begin
          pending.push_back(index);
          continue;
        end

        arrival = arrivals.pop_front();
        frame   = frame_of(accesses[index]);
        if (arrival.stamp - sent_stamp[i] != RING_LATENCY) begin
          fail($sformatf("ring frame returned after %0d ring cycles", arrival.stamp - sent_stamp[i]));
        end
        if (arrival.frame[43] !== frame[43] || arrival.frame[41:32] !== frame[41:32]) begin
          fail($sformatf("ring frame %011h returned as %011h", frame, arrival.frame));
        end
        if (arrival.frame[42] !== 1'b1) begin
          if (first_read_refused) first_read_refused = 0;
          pending.push_back(index);
        end else begin
          if (first_read_refused) begin
            fail($sformatf("first read of status register %0d at station %0d was acknowledged",
                           accesses[index].address, accesses[index].station));
            first_read_refused = 0;
          end
          if (accesses[index].write && arrival.frame[31:0] !== frame[31:0]) begin
            fail("acknowledged ring write changed its data");
          end
          results[index] = arrival.frame[31:0];
        end
      end
      if (pending.size() > 0) repeat (2) @(negedge ring_clk);
    end
  endtask

  task automatic ring_read(int station, int address, output logic [31:0] value);
    access_t     batch [$];
    logic [31:0] results [$];

    batch.push_back('{write: 1'b0, station: 4'(station), address: 6'(address), data: 32'($urandom)});
    ring_batch(batch, results);
    value = results[0];
  endtask

  task automatic ring_write(int station, int address, logic [31:0] value);
    access_t     batch [$];
    logic [31:0] results [$];

    batch.push_back('{write: 1'b1, station: 4'(station), address: 6'(address), data: value});
    ring_batch(batch, results);
  endtask

  // ===========================================================================
  // Status registers
  // ===========================================================================
  // A flag once read must stay until the next core reset, and a lane whose
  // buffer cannot have been full must read 0. Otherwise either is taken.
  function automatic logic [31:0] idle_level(int lane, logic [31:0] value, bit known);
    if (known) return LEVEL_FLAG;
    if (!full_possible[lane]) return 0;
    level_undecided++;
    $display("lane %0d LEVEL flag undecided, reads %08h", lane, value);
    return value === LEVEL_FLAG ? LEVEL_FLAG : 0;
  endfunction

  // Model value of a counter register of a station
  function automatic logic [31:0] model_register(int station, int address);
    logic [31:0] value;

    value = 0;
    if (station == 0) begin
      case (address)
        2:       value = top_beats;
        3:       value = top_bytes;
        4:       value = top_drop_credit;
        5:       value = top_drop_frame;
        6:       value = top_drop_count;
        7:       value = top_cut;
        8:       value = top_records;
        default: value = 0;
      endcase
    end else begin
      case (address)
        2:       value = lane_segments[station - 1];
        3:       value = lane_bytes[station - 1];
        4:       value = lane_records[station - 1];
        5:       value = lane_halvings[station - 1];
        6:       value = lane_cut[station - 1];
        default: value = 0;
      endcase
    end
    return value;
  endfunction

  task automatic check_status(string where);
    access_t     batch [$];
    logic [31:0] results [$];
    logic [31:0] wanted;
    bit          known [LANES];

    for (int address = 2; address <= 8; address++) begin
      batch.delete();
      batch.push_back('{write: 1'b0, station: 4'd0, address: 6'(address), data: 32'd0});
      if (address <= 7) begin
        for (int lane = 0; lane < LANES; lane++) begin
          batch.push_back('{write: 1'b0, station: 4'(lane + 1), address: 6'(address), data: 32'd0});
        end
      end
      known = full_read;
      ring_batch(batch, results);

      wanted = model_register(0, address);
      if (results[0] !== wanted) begin
        fail($sformatf("%s: station 0 register %0d reads %0d, expected %0d", where, address, results[0], wanted));
      end

      for (int lane = 0; lane < LANES && address <= 7; lane++) begin
        if (address == 7) begin
          wanted = idle_level(lane, results[lane + 1], known[lane]);
        end else begin
          wanted = model_register(lane + 1, address);
        end
        if (results[lane + 1] !== wanted) begin
          fail($sformatf("%s: lane %0d register %0d reads %0d, expected %0d", where, lane, address,
                         results[lane + 1], wanted));
        end
      end
    end
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================
  function automatic bytes_t random_bytes(int length);
    bytes_t payload;

    for (int i = 0; i < length; i++) payload.push_back(8'($urandom));
    return payload;
  endfunction

  // Few distinct triplets, so that counts grow fast and halve often
  function automatic bytes_t sparse_bytes(int length, int symbols);
    bytes_t payload;

    for (int i = 0; i < length; i++) payload.push_back(8'(8'h41 + $urandom % symbols));
    return payload;
  endfunction

  function automatic bytes_t constant_bytes(int length, logic [7:0] value);
    bytes_t payload;

    for (int i = 0; i < length; i++) payload.push_back(value);
    return payload;
  endfunction

  // Random stretches keep every count above zero, so that the codes depend on
  // the exact values that each halving leaves
  function automatic bytes_t mixed_bytes();
    bytes_t payload;

    payload = random_bytes(1400);
    payload = {payload, sparse_bytes(700, 2), random_bytes(500), constant_bytes(400, 8'h77), random_bytes(300)};
    return payload;
  endfunction

  function automatic logic [10:0] context_of(int lane, int slot);
    return {8'(slot), 3'(lane)};
  endfunction

  function automatic beat_t make_beat(logic [10:0] ctx, int bytes, bit first, bit last, bit close);
    beat_t beat;

    beat.ctx   = ctx;
    beat.bytes = 5'(bytes);
    beat.first = first;
    beat.last  = last;
    beat.close = close;
    beat.data  = {$urandom, $urandom, $urandom, $urandom};
    return beat;
  endfunction

  // Invalid bytes above the count carry noise
  function automatic void queue_segment(logic [10:0] ctx, bytes_t payload, bit close);
    beat_t beat;
    int    position;
    int    count;

    position = 0;
    do begin
      count = payload.size() - position;
      if (count > 16) count = 16;
      beat = make_beat(ctx, count, position == 0, position + count == payload.size(), 0);
      beat.close = close && beat.last;
      for (int i = 0; i < count; i++) beat.data[8*i +: 8] = payload[position + i];
      send_queue[ctx[2:0]].push_back(beat);
      position += count;
    end while (position < payload.size());
  endfunction

  function automatic void queue_file(logic [10:0] ctx, bytes_t payload, int splits [$]);
    bytes_t part;
    int     position;

    position = 0;
    foreach (splits[i]) begin
      part.delete();
      for (int k = 0; k < splits[i]; k++) part.push_back(payload[position + k]);
      position += splits[i];
      queue_segment(ctx, part, position == payload.size());
    end
  endfunction

  // The segment's last beat becomes a plain continuation beat
  function automatic void reopen_segment(int lane);
    beat_t beat;

    beat = send_queue[lane].pop_back();
    beat.last  = 0;
    beat.close = 0;
    send_queue[lane].push_back(beat);
  endfunction

  function automatic int queued_beats();
    int total;

    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += send_queue[lane].size();
    return total;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(int low_cycles);
    reset_hold = low_cycles;
    do @(negedge clk); while (reset_hold > 0 || !rst_n);
  endtask

  // Queues drained, credits home, every record in
  task automatic wait_idle(string where);
    longint start;
    bit     done;

    start = cycle;
    done  = 0;
    while (!done) begin
      @(negedge clk);
      done = queued_beats() == 0 && cycle >= quiet_until;
      for (int lane = 0; lane < LANES; lane++) begin
        if (credits[lane] != BUFFER_CREDITS || expected[lane].size() > 0) done = 0;
      end
      if (cycle - start > 40000) begin
        for (int lane = 0; lane < LANES; lane++) begin
          fail($sformatf("%s: lane %0d holds %0d credits, %0d beats unsent, %0d records missing", where,
                         lane, credits[lane], send_queue[lane].size(), expected[lane].size()));
        end
        finish_run();
      end
    end
    wait_cycles(100);
  endtask

  task automatic wait_credits();
    longint start;
    bit     done;

    start = cycle;
    done  = 0;
    while (!done) begin
      @(negedge clk);
      done = rst_n && cycle >= credit_ignore_until;
      for (int lane = 0; lane < LANES; lane++) if (credits[lane] == 0) done = 0;
      if (cycle - start > 4000) abort("no credit returned after reset");
    end
  endtask

  // No credit for lane for 100 cycles in a row
  task automatic wait_stalled(int lane);
    longint start;
    int     still;

    start = cycle;
    still = 0;
    while (still < 100) begin
      @(negedge clk);
      still = credits[lane] == 0 ? still + 1 : 0;
      if (cycle - start > 6000) abort($sformatf("lane %0d never stalled on a full record queue", lane));
    end
  endtask

  // Segments of random files on every lane
  task automatic random_traffic(int segments, int min_length, int max_length, int slots_per_lane);
    logic [10:0] ctx;
    bit          is_open [logic [10:0]];
    int          lane;
    int          length;
    bit          close;

    for (int i = 0; i < segments; i++) begin
      lane   = $urandom % LANES;
      ctx    = context_of(lane, 7 + 31 * ($urandom % slots_per_lane));
      length = min_length + $urandom % (max_length - min_length + 1);
      close  = ($urandom % 3) == 0;
      queue_segment(ctx, random_bytes(length), close);
      is_open[ctx] = !close;
    end
    foreach (is_open[c]) if (is_open[c]) queue_segment(c, random_bytes(1 + $urandom % 40), 1);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic run_workload();
    logic [10:0] contexts [LANES][8];
    bit          is_open [logic [10:0]];
    logic [10:0] ctx;
    int          lane;
    int          length;
    bit          close;
    longint      window_start;
    real         rate;

    for (lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 8; k++) contexts[lane][k] = context_of(lane, 32 * k + ($urandom % 32));
    end

    wait_credits();
    window_start = -1;
    while (window_start < 0 || window_cycles < 3000) begin
      for (lane = 0; lane < LANES; lane++) begin
        if (send_queue[lane].size() < 48) begin
          ctx    = contexts[lane][$urandom % 8];
          length = 64 + $urandom % 1397;
          close  = ($urandom % 4) == 0;
          queue_segment(ctx, random_bytes(length), close);
          is_open[ctx] = !close;
        end
      end
      @(negedge clk);
      if (window_start < 0 && first_accept >= 0 && cycle >= first_accept + 600) begin
        window_start  = cycle;
        window_cycles = 0;
        window_bytes  = 0;
        measuring     = 1;
        $display("FIGURE workload_window_start_ns %0.1f", $realtime);
      end
    end
    measuring = 0;
    $display("FIGURE workload_window_end_ns %0.1f", $realtime);
    rate = real'(window_bytes) / real'(window_cycles);
    $display("FIGURE ingress_bytes_per_cycle %0.2f", rate);

    foreach (is_open[c]) if (is_open[c]) queue_segment(c, random_bytes(1 + $urandom % 100), 1);
    wait_idle("workload");
  endtask

  logic [151:0] vector_beats [VECTOR_BEATS];
  logic [191:0] vector_records [VECTOR_RECORDS];

  task automatic run_vectors();
    int           handle;
    int           count;
    beat_t        beat;
    logic [191:0] value;

    handle = $fopen("tests/cases/beats.hex", "r");
    if (handle == 0) abort("tests/cases/beats.hex is missing");
    $fclose(handle);
    handle = $fopen("tests/cases/records.hex", "r");
    if (handle == 0) abort("tests/cases/records.hex is missing");
    $fclose(handle);
    foreach (vector_beats[i]) vector_beats[i] = '1;
    foreach (vector_records[i]) vector_records[i] = '1;
    $readmemh("tests/cases/beats.hex", vector_beats);
    $readmemh("tests/cases/records.hex", vector_records);

    count = 0;
    while (vector_records[count] !== '1) begin
      value = vector_records[count];
      reference[value[2:0]].push_back(value);
      count++;
      if (count == VECTOR_RECORDS) abort("records.hex has no end line");
    end
    $display("vectors: %0d records", count);

    wait_credits();
    use_reference = 1;
    count = 0;
    while (vector_beats[count] !== '1) begin
      if (vector_beats[count][151] || vector_beats[count][139] || vector_beats[count][135:133] != 0) begin
        abort($sformatf("beats.hex line %0d is out of range", count + 1));
      end
      beat.ctx   = vector_beats[count][150:140];
      beat.first = vector_beats[count][138];
      beat.last  = vector_beats[count][137];
      beat.close = vector_beats[count][136];
      beat.bytes = vector_beats[count][132:128];
      beat.data  = vector_beats[count][127:0];
      send_queue[beat.ctx[2:0]].push_back(beat);
      count++;
      if (count == VECTOR_BEATS) abort("beats.hex has no end line");
    end
    $display("vectors: %0d beats", count);

    wait_idle("vectors");
    for (int lane = 0; lane < LANES; lane++) begin
      if (reference[lane].size() > 0) begin
        fail($sformatf("lane %0d: %0d vector records never closed", lane, reference[lane].size()));
      end
    end
    check_status("vectors");
  endtask

  task automatic run_segments();
    logic [10:0] first_ctx;
    logic [10:0] second_ctx;
    logic [10:0] third_ctx;

    first_ctx  = context_of(3, 5);
    second_ctx = context_of(3, 9);
    third_ctx  = context_of(3, 200);
    wait_credits();

    // Same file, back to back
    for (int i = 0; i < 8; i++) queue_segment(first_ctx, random_bytes(1 + $urandom % 100), i == 7);
    wait_idle("back to back");

    // Alternating contexts
    for (int i = 0; i < 12; i++) begin
      queue_segment(i % 2 ? second_ctx : first_ctx, random_bytes(1 + $urandom % 60), i >= 10);
    end
    wait_idle("alternating");

    // Close, then the same context directly
    queue_segment(first_ctx, random_bytes(300), 1);
    queue_segment(first_ctx, random_bytes(5), 1);
    queue_segment(first_ctx, random_bytes(77), 0);
    queue_segment(first_ctx, random_bytes(0), 1);
    queue_segment(first_ctx, random_bytes(200), 1);

    // One-beat files
    for (int i = 0; i < 24; i++) queue_segment(first_ctx, random_bytes(1 + $urandom % 16), 1);
    for (int i = 0; i < 24; i++) queue_segment(i % 3 == 0 ? third_ctx : (i % 3 == 1 ? second_ctx : first_ctx),
                                               random_bytes($urandom % 17), 1);
    for (int i = 0; i < 8; i++) queue_segment(context_of(i, 255), random_bytes(3 + i % 2), 1);
    wait_idle("reuse");

    // Interleaved lanes
    gap_percent = 20;
    random_traffic(120, 1, 200, 4);
    wait_idle("interleaved");
    check_status("segments");
  endtask

  task automatic run_halving();
    bytes_t payload;
    int     splits [$];
    int     remaining;
    int     length;

    wait_credits();

    // Saturating halvings
    queue_segment(context_of(0, 1), constant_bytes(2600, 8'h5A), 1);
    queue_segment(context_of(1, 1), sparse_bytes(2000, 2), 1);

    // Files that end just before or after a halving
    for (int lane = 0; lane < LANES; lane++) begin
      queue_segment(context_of(lane, 30), constant_bytes(1398 + 2 * lane, 8'h5A), 1);
    end

    // One file under several splits
    payload = mixed_bytes();
    for (int variant = 0; variant < 6; variant++) begin
      splits.delete();
      remaining = payload.size();
      while (remaining > 0) begin
        case (variant)
          0:       length = remaining;
          1:       length = 17 + splits.size() % 3;
          2:       length = splits.size() < 40 ? 1 : remaining;
          3:       length = 64 + $urandom % 1397;
          4:       length = 1 + $urandom % 33;
          default: length = 16 * (1 + $urandom % 8) + 1;
        endcase
        if (length > remaining) length = remaining;
        splits.push_back(length);
        remaining -= length;
      end
      queue_file(context_of(2 + variant, 3 + variant), payload, splits);
    end
    wait_idle("splits");

    // Long low-entropy files side by side
    gap_percent = 10;
    for (int lane = 0; lane < LANES; lane++) begin
      queue_segment(context_of(lane, 20), sparse_bytes(700, 2 + lane % 3), 0);
      queue_segment(context_of(lane, 21), constant_bytes(300, 8'(lane)), 0);
      queue_segment(context_of(lane, 20), sparse_bytes(900, 2), 1);
      queue_segment(context_of(lane, 21), sparse_bytes(500, 4), 1);
    end
    wait_idle("low entropy");

    gap_percent = 0;
    aimed_files();
    wait_idle("aimed files");
    check_status("halving");
  endtask

  // A file ends on the byte of its second halving, or one byte before it, so
  // that a count left one off by the first halving moves the second across
  // the close.
  task automatic aimed_files();
    DigestFile   scratch;
    bytes_t      payload;
    bytes_t      part;
    int          first;
    int          second;
    int          split [2];
    int          stop [2];
    logic [10:0] ctx [2];

    scratch = new();
    for (int bucket = 0; bucket < 64; bucket++) begin
      payload = aimed_bytes(bucket, 560, 24'($urandom));
      scratch.clear();
      foreach (payload[i]) scratch.add_byte(payload[i]);
      if (scratch.halving_bytes.size() < 2) abort($sformatf("bucket %0d: aimed bytes halve only %0d times", bucket,
                                                            scratch.halving_bytes.size()));
      first  = scratch.halving_bytes[0];
      second = scratch.halving_bytes[1];

      for (int lane = 0; lane < LANES; lane++) begin
        // First halving on byte 0, 1 or 2 of a cycle
        for (int variant = 0; variant < 2; variant++) begin
          ctx[variant]   = context_of(lane, 128 + 2 * bucket + variant);
          split[variant] = first - 30 - (bucket + lane + variant) % 3;
          stop[variant]  = variant == 0 ? second + 1 : second;
        end

        // Interleaved, so that counts near the top pass through the SRAMs
        for (int half = 0; half < 2; half++) begin
          for (int variant = 0; variant < 2; variant++) begin
            part.delete();
            for (int i = half ? split[variant] : 0; i < (half ? stop[variant] : split[variant]); i++) begin
              part.push_back(payload[i]);
            end
            queue_segment(ctx[variant], part, half == 1);
          end
        end
      end
    end
  endtask

  task automatic run_protocol();
    logic [10:0] file_a;
    logic [10:0] file_b;
    logic [10:0] file_c;
    int          clean;
    beat_t       beat;

    file_a = context_of(2, 17);
    file_b = context_of(2, 40);
    file_c = context_of(2, 99);
    clean  = 120;
    wait_credits();
    gap_percent = 15;
    random_traffic(20, 16, 300, 3);

    // Rule 2: byte counts
    for (int violation = 0; violation < 5; violation++) begin
      queue_segment(file_a, random_bytes(32), 0);
      reopen_segment(2);
      case (violation)
        0: beat = make_beat(file_a, 20, 0, 1, 0);
        1: beat = make_beat(file_a, 9, 0, 0, 0);
        2: beat = make_beat(file_a, 0, 0, 1, 0);
        3: beat = make_beat(file_a, 16, 0, 0, 1);
        default: beat = make_beat(file_a, 31, 0, 1, 1);
      endcase
      send_queue[2].push_back(beat);
      send_queue[2].push_back(make_beat(file_a, 16, 0, 0, 0));
      send_queue[2].push_back(make_beat(file_a, 7, 0, 1, 1));
      queue_segment(context_of(2, clean++), random_bytes(40), 1);
    end
    wait_idle("rule 2");

    // Rule 3: no open segment
    queue_segment(file_a, random_bytes(40), 0);
    send_queue[2].push_back(make_beat(file_a, 16, 0, 0, 0));
    send_queue[2].push_back(make_beat(file_a, 5, 0, 1, 1));
    queue_segment(file_a, random_bytes(20), 1);
    queue_segment(context_of(2, clean++), random_bytes(33), 1);

    // Rule 2 before rule 3
    send_queue[2].push_back(make_beat(file_b, 24, 0, 1, 0));
    queue_segment(context_of(2, clean++), random_bytes(50), 1);

    // Rule 4: another context mid-segment
    queue_segment(file_a, random_bytes(48), 0);
    reopen_segment(2);
    send_queue[2].push_back(make_beat(file_c, 16, 0, 0, 0));
    send_queue[2].push_back(make_beat(file_c, 3, 0, 1, 1));
    send_queue[2].push_back(make_beat(file_a, 11, 0, 1, 1));
    queue_segment(context_of(2, clean++), random_bytes(64), 1);
    wait_idle("rules 3 and 4");

    // Rule 5: a start cuts the open segment
    queue_segment(file_a, random_bytes(64), 0);
    reopen_segment(2);
    queue_segment(file_c, random_bytes(50), 1);
    queue_segment(file_a, random_bytes(30), 1);
    queue_segment(file_b, random_bytes(48), 0);
    reopen_segment(2);
    queue_segment(file_b, random_bytes(20), 1);
    queue_segment(context_of(2, clean++), random_bytes(70), 1);
    wait_idle("rule 5");

    // Rule 1: a beat without credit, while records block the lane
    gap_percent = 0;
    ready_mode  = READY_LOW;
    for (int i = 0; i < 40; i++) queue_segment(context_of(2, 150 + i), random_bytes(1 + $urandom % 16), 1);
    queue_segment(file_a, random_bytes(16 * 200), 1);
    wait_stalled(2);
    uncredited[2] = 1;
    wait_cycles(20);
    if (uncredited[2]) fail("no beat was sent without credit");
    ready_mode = READY_HIGH;
    queue_segment(context_of(2, clean++), random_bytes(90), 1);
    wait_idle("rule 1");
    check_status("protocol");

    // Core reset 12 beats into a 92-beat segment
    gap_percent   = 0;
    trigger_lane  = 4;
    trigger_beats = sent_beats[4] + 12;
    trigger_hold  = 4;
    queue_segment(context_of(4, 66), random_bytes(92 * 16), 1);
    while (rst_n) @(negedge clk);
    while (!rst_n) @(negedge clk);
    wait_credits();
    for (int lane = 0; lane < LANES; lane++) queue_segment(context_of(lane, 66), random_bytes(200), 1);
    wait_idle("reset in a segment");
    check_status("after reset");
  endtask

  task automatic run_backpressure();
    wait_credits();

    // Random ready
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    for (int i = 0; i < 160; i++) begin
      queue_segment(context_of(i % LANES, $urandom % 256), random_bytes(1 + $urandom % 48), 1);
    end
    wait_idle("random ready");

    // Long stalls with one-beat files
    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_LOW;
      for (int i = 0; i < 96; i++) begin
        queue_segment(context_of(i % LANES, $urandom % 256), random_bytes(1 + $urandom % 16), 1);
      end
      wait_cycles(1500);
      ready_mode    = READY_RANDOM;
      ready_percent = 10 + 40 * round;
      wait_cycles(300);
      ready_mode = READY_HIGH;
      wait_idle("stall");
    end

    // Round robin while every lane holds records, past what the egress queued
    ready_mode = READY_LOW;
    for (int i = 0; i < 12 * LANES; i++) begin
      queue_segment(context_of(i % LANES, 200 + i / LANES), random_bytes(1 + $urandom % 16), 1);
    end
    wait_cycles(1500);
    order_lanes.delete();
    order_skip  = 16;
    order_check = 24;
    ready_mode  = READY_HIGH;
    wait_idle("round robin");
    if (order_check > 0) fail("round robin not checked");

    // Sparse ready with mixed files
    ready_mode    = READY_RANDOM;
    ready_percent = 25;
    random_traffic(100, 1, 400, 6);
    wait_idle("mixed");
    ready_mode = READY_HIGH;
    check_status("backpressure");
  endtask

  task automatic run_ring();
    localparam logic [5:0] ALIASES [4] = '{6'h03, 6'h0B, 6'h13, 6'h23};

    access_t     batch [$];
    logic [31:0] results [$];
    logic [31:0] value;
    logic [31:0] wanted;
    logic [43:0] frame;
    logic [43:0] returned;
    logic [31:0] pattern [RING_STATIONS];

    wait_ring_ready();

    // Identity of every station
    batch.delete();
    for (int station = 0; station < RING_STATIONS; station++) begin
      batch.push_back('{write: 1'b0, station: 4'(station), address: 6'h00, data: 32'($urandom)});
    end
    ring_batch(batch, results);
    if (results[0] !== IDENT_TOP_VALUE) fail($sformatf("station 0 IDENT reads %08h", results[0]));
    for (int lane = 0; lane < LANES; lane++) begin
      if (results[lane + 1] !== IDENT_LANE_VALUE + lane) begin
        fail($sformatf("lane %0d IDENT reads %08h", lane, results[lane + 1]));
      end
    end

    // Scratch, default then written
    batch.delete();
    for (int station = 0; station < RING_STATIONS; station++) begin
      batch.push_back('{write: 1'b0, station: 4'(station), address: 6'h01, data: 32'($urandom)});
    end
    ring_batch(batch, results);
    foreach (results[i]) if (results[i] !== 0) begin
      fail($sformatf("station %0d SCRATCH reads %08h after reset", i, results[i]));
    end
    for (int pass = 0; pass < 2; pass++) begin
      batch.delete();
      for (int station = 0; station < RING_STATIONS; station++) begin
        pattern[station] = pass == 0 ? {$urandom} : ~pattern[station];
        batch.push_back('{write: 1'b1, station: 4'(station), address: 6'h01, data: pattern[station]});
      end
      ring_batch(batch, results);
      foreach (batch[i]) batch[i].write = 1'b0;
      ring_batch(batch, results);
      foreach (results[i]) if (results[i] !== pattern[i]) begin
        fail($sformatf("station %0d SCRATCH reads %08h, wrote %08h", i, results[i], pattern[i]));
      end
    end

    // Writes to read-only and unused addresses
    batch.delete();
    for (int station = 0; station < RING_STATIONS; station++) begin
      batch.push_back('{write: 1'b1, station: 4'(station), address: 6'h00, data: 32'hFFFF_0000});
    end
    ring_batch(batch, results);
    foreach (batch[i]) batch[i].write = 1'b0;
    ring_batch(batch, results);
    if (results[0] !== IDENT_TOP_VALUE) fail("station 0 IDENT changed by a write");
    for (int lane = 0; lane < LANES; lane++) begin
      if (results[lane + 1] !== IDENT_LANE_VALUE + lane) fail("lane IDENT changed by a write");
    end
    batch.delete();
    for (int station = 0; station < RING_STATIONS; station++) begin
      batch.push_back('{write: 1'b1, station: 4'(station), address: 6'h3F, data: 32'h1234_5678});
    end
    ring_batch(batch, results);
    foreach (batch[i]) batch[i].write = 1'b0;
    ring_batch(batch, results);
    foreach (results[i]) if (results[i] !== 0) fail($sformatf("station %0d unused address reads %08h", i, results[i]));

    // Stations beyond the ring
    for (int station = 9; station < 16; station += 3) begin
      frame = {1'b0, 1'b0, 4'(station), 6'h01, 32'($urandom)};
      ring_once(frame, returned);
      if (returned !== frame) fail($sformatf("frame to station %0d returned as %011h", station, returned));
    end

    // Status with traffic running
    wait_credits();
    gap_percent = 30;
    random_traffic(100, 1, 300, 8);
    for (int i = 0; i < 4; i++) begin
      ring_read($urandom % RING_STATIONS, 2 + $urandom % 6, value);
    end
    wait_idle("ring traffic");
    first_read_refused = 1;
    ring_read(1, 3, value);
    check_status("ring");

    // BYTES and the unused addresses one high bit away from it, back to back
    // at every station
    batch.delete();
    for (int station = 0; station < RING_STATIONS; station++) begin
      foreach (ALIASES[i]) begin
        batch.push_back('{write: 1'b0, station: 4'(station), address: ALIASES[i], data: 32'($urandom)});
      end
    end
    ring_batch(batch, results);
    foreach (batch[i]) begin
      if (batch[i].address != 6'h03) begin
        wanted = 0;
      end else if (batch[i].station == 0) begin
        wanted = top_bytes;
      end else begin
        wanted = lane_bytes[batch[i].station - 1];
      end
      if (results[i] !== wanted) begin
        fail($sformatf("station %0d address %02h reads %0d, expected %0d", batch[i].station, batch[i].address,
                       results[i], wanted));
      end
    end

    // Scratch again, after traffic
    batch.delete();
    for (int station = 0; station < RING_STATIONS; station++) begin
      batch.push_back('{write: 1'b0, station: 4'(station), address: 6'h01, data: 32'd0});
    end
    ring_batch(batch, results);
    foreach (results[i]) if (results[i] !== pattern[i]) fail($sformatf("station %0d SCRATCH lost its value", i));
  endtask

  // A beat in the first cycle with credit, and a ring read straight after reset
  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] old_count;

    wait_credits();
    gap_percent = 10;

    // Mid-traffic, beats queued before credits return
    for (int round = 0; round < 3; round++) begin
      random_traffic(60, 16, 600, 6);
      wait_cycles(700 + 300 * round);
      core_reset(2 + 10 * round);
      random_traffic(40, 16, 400, 6);
      wait_idle("after reset");
    end
    check_status("core reset");

    // Ring read while the core half leaves reset
    random_traffic(60, 16, 600, 6);
    wait_cycles(500);
    send_pause = 1;
    fork
      core_reset(3);
      begin
        repeat (2) @(negedge ring_clk);
        ring_read(1 + $urandom % LANES, 3, value);
        if (value !== 0) fail($sformatf("lane BYTES reads %0d right after a core reset", value));
        ring_read(0, 2, value);
        if (value !== 0) fail($sformatf("BEATS reads %0d right after a core reset", value));
      end
    join
    send_pause = 0;
    random_traffic(40, 16, 400, 6);
    wait_idle("ring after reset");

    // Core reset at each phase of a status read and a scratch write. A read
    // answered before the reset gives the old count, after it zero.
    for (int phase = 0; phase < 4; phase++) begin
      random_traffic(30, 16, 300, 6);
      wait_idle("before phase");
      send_pause = 1;
      old_count = lane_bytes[phase];
      fork
        begin
          ring_read(phase + 1, 3, value);
          if (value !== 0 && value !== old_count) begin
            fail($sformatf("lane %0d BYTES reads %0d across a core reset", phase, value));
          end
          ring_write(phase + 1, 1, 32'hC0DE_0000 + phase);
        end
        begin
          repeat (4 + 9 * phase) @(negedge ring_clk);
          core_reset(2);
        end
      join
      send_pause = 0;
      ring_read(phase + 1, 1, value);
      if (value !== 32'hC0DE_0000 + phase) fail($sformatf("lane %0d SCRATCH reads %08h", phase, value));
      ring_read(phase + 1, 3, value);
      if (value !== 0) fail($sformatf("lane %0d BYTES reads %0d after a core reset", phase, value));
    end

    // Pulses of one and two cycles, then every buffer filled
    for (int width = 1; width <= 2; width++) begin
      random_traffic(60, 16, 600, 6);
      wait_cycles(400);
      core_reset(width);
      gap_percent = 0;
      for (int lane = 0; lane < LANES; lane++) queue_segment(context_of(lane, 3), random_bytes(16 * 200), 1);
      wait_idle("short pulse");
      gap_percent = 10;
    end

    // A record queued in every lane
    ready_mode = READY_LOW;
    for (int i = 0; i < 40; i++) queue_segment(context_of(i % LANES, 100 + i), random_bytes(1 + $urandom % 64), 1);
    wait_cycles(1200);
    core_reset(4);
    ready_mode = READY_HIGH;
    wait_credits();
    wait_cycles(300);
    random_traffic(40, 1, 200, 4);
    wait_idle("queued record");
    check_status("after queued records");

    // Beats from rst_n rising to the first credit
    early_beats();
  endtask

  // A core reset after each beat of a record, out_ready low and high
  task automatic run_egress_reset();
    wait_credits();
    for (int beat = 0; beat < 3; beat++) begin
      for (int ready = 0; ready < 2; ready++) begin
        for (int i = 0; i < 24; i++) queue_segment(context_of(i % LANES, 40 + i), random_bytes(1 + $urandom % 100), 1);
        egress_reset_hold  = 3 + beat;
        egress_reset_ready = ready ? READY_HIGH : READY_LOW;
        egress_reset_beat  = beat;
        while (rst_n) @(negedge clk);
        while (!rst_n) @(negedge clk);
        ready_mode = READY_HIGH;
        wait_credits();
        random_traffic(24, 1, 120, 4);
        wait_idle("egress reset");
      end
    end
    check_status("egress reset");
  endtask

  task automatic run_ring_reset();
    access_t     batch [$];
    logic [31:0] results [$];
    logic [31:0] value;
    int          station;

    wait_credits();
    wait_ring_ready();
    for (int i = 0; i < RING_STATIONS; i++) ring_write(i, 1, 32'hA5A5_0000 + i);

    // Mid-traffic, mid-access
    gap_percent = 10;
    random_traffic(150, 16, 500, 6);
    fork
      ring_read(4, 1, value);
      begin
        repeat (6) @(negedge ring_clk);
        ring_reset(2);
      end
    join
    if (value !== 0) fail($sformatf("SCRATCH reads %08h across a ring reset", value));
    wait_ring_ready();
    ring_read(0, 1, value);
    if (value !== 0) fail($sformatf("station 0 SCRATCH reads %08h after a ring reset", value));

    // Each phase of a status read: in flight, fetch pending, read again
    for (int phase = 0; phase < 3; phase++) begin
      station = 1 + phase * 3;
      fork
        ring_read(station, 3, value);
        begin
          repeat (phase == 0 ? 8 : (phase == 1 ? RING_LATENCY + 1 : RING_LATENCY + 10)) @(negedge ring_clk);
          ring_reset(3 + phase);
        end
      join
      wait_idle("ring reset");
      ring_read(station, 3, value);
      if (value !== lane_bytes[station - 1]) begin
        fail($sformatf("lane %0d BYTES reads %0d, expected %0d", station - 1, value, lane_bytes[station - 1]));
      end
      ring_read(0, 0, value);
      if (value !== IDENT_TOP_VALUE) fail($sformatf("station 0 IDENT reads %08h after a ring reset", value));
      random_traffic(40, 16, 300, 6);
    end

    // Mid-write
    fork
      ring_write(7, 1, 32'h5555_AAAA);
      begin
        repeat (10) @(negedge ring_clk);
        ring_reset(2);
      end
    join
    ring_read(7, 1, value);
    if (value !== 32'h5555_AAAA) fail($sformatf("lane 6 SCRATCH reads %08h", value));

    wait_idle("ring reset");
    check_status("ring reset");
    batch.delete();
    for (int i = 0; i < RING_STATIONS; i++) begin
      batch.push_back('{write: 1'b0, station: 4'(i), address: 6'h01, data: 32'd0});
    end
    ring_batch(batch, results);
    for (int i = 0; i < RING_STATIONS; i++) begin
      if (results[i] !== (i == 7 ? 32'h5555_AAAA : 32'd0)) begin
        fail($sformatf("station %0d SCRATCH reads %08h", i, results[i]));
      end
    end
  endtask

  // The status counters are in the core domain, so a ring reset alone leaves
  // them counting. Frames pass every station while the core domain is in
  // reset, and come back with the acknowledge bit clear.
  task automatic run_ring_counts();
    localparam int FRAMES = 24;

    logic [31:0] value;
    logic [43:0] frames [$];
    longint      stamps [$];
    logic [43:0] frame;
    arrival_t    arrival;
    int          waited;

    wait_credits();
    wait_ring_ready();
    ring_write(0, 1, 32'h2468_ACE0);

    // Shortest ring reset in full traffic
    gap_percent = 0;
    for (int round = 0; round < 3; round++) begin
      random_traffic(150, 16, 600, 6);
      wait_cycles(300 + 250 * round);
      ring_reset(2);
      wait_ring_ready();
      send_pause = 1;
      wait_cycles(40);
      ring_read(0, 2, value);
      if (value !== top_beats) fail($sformatf("BEATS reads %0d after a ring reset, expected %0d", value, top_beats));
      ring_read(0, 3, value);
      if (value !== top_bytes) fail($sformatf("BYTES reads %0d after a ring reset, expected %0d", value, top_bytes));
      send_pause = 0;
    end
    ring_read(0, 1, value);
    if (value !== 0) fail($sformatf("station 0 SCRATCH reads %08h after a ring reset", value));
    wait_idle("ring counts");
    check_status("ring counts");

    // Frames to the top, the farthest lane and no station during a core reset
    random_traffic(60, 16, 400, 6);
    wait_cycles(400);
    fork
      core_reset(500);
      begin
        repeat (8) @(negedge ring_clk);
        arrivals.delete();
        for (int i = 0; i < FRAMES; i++) begin
          frame = {1'(i % 2), 1'b0, 4'(i % 3 == 0 ? 0 : (i % 3 == 1 ? LANES : 15)), 6'(i % 4), 32'($urandom)};
          frames.push_back(frame);
          stamps.push_back(ring_cycle);
          ring_in_valid = 1'b1;
          ring_in_data  = frame;
          @(negedge ring_clk);
          if (ring_ready !== 1'b1) fail("ring_ready low during a core reset");
        end
        ring_in_valid = 1'b0;
        if (rst_n) fail("core reset ended before the last frame was sent");

        foreach (frames[i]) begin
          waited = 0;
          while (arrivals.size() == 0) begin
            @(negedge ring_clk);
            waited++;
            if (waited > RING_LATENCY + 8) abort("ring frame lost during a core reset");
          end
          arrival = arrivals.pop_front();
          if (arrival.stamp - stamps[i] != RING_LATENCY) begin
            fail($sformatf("frame %0d returned after %0d ring cycles", i, arrival.stamp - stamps[i]));
          end
          if (arrival.frame !== frames[i]) begin
            fail($sformatf("frame %011h returned as %011h during a core reset", frames[i], arrival.frame));
          end
        end
      end
    join
    random_traffic(40, 16, 300, 6);
    wait_idle("frames during a core reset");
    check_status("frames during a core reset");
  endtask

  // A beat sampled at one of the first FOOT_RELEASE - 1 clk edges after rst_n
  // rises meets the foot in reset and is ignored. Later beats before the
  // lane's first credit are dropped under rule 1.
  task automatic early_beats();
    localparam int FOOT_RELEASE = 68;
    localparam int EARLY_BEATS  = 120;
    localparam int LANE         = 6;

    logic [31:0] value;
    int          counted;

    send_pause = 1;
    fork
      core_reset(4);
      begin
        @(posedge rst_n);
        for (int edge_count = 1; edge_count <= EARLY_BEATS; edge_count++) begin
          if (edge_count > 1) @(negedge clk);
          #(period_ns / 4.0);
          in_valid = 1'b1;
          in_ctx   = context_of(LANE, 9);
          in_bytes = 5'd16;
          in_start = 1'b1;
          in_end   = 1'b1;
          in_close = 1'b0;
          if (edge_count >= FOOT_RELEASE) top_drop_credit++;
        end
      end
    join
    counted = EARLY_BEATS - FOOT_RELEASE + 1;
    if (top_drop_credit != counted) fail("early beats: model count off");

    ring_read(0, 4, value);
    if (value !== counted) fail($sformatf("DROP_CREDIT reads %0d after %0d early beats, expected %0d", value, EARLY_BEATS, counted));
    ring_read(0, 2, value);
    if (value !== 0) fail($sformatf("BEATS reads %0d after early beats", value));
    send_pause = 0;
    wait_credits();
    random_traffic(30, 1, 200, 4);
    wait_idle("early beats");
    check_status("early beats");
  endtask

  // A beat of a lane sampled at the clk edge that drives the lane's first
  // credit after a core reset is sent without credit, so it is dropped under
  // rule 1, and the lane still returns exactly 128 credits. A first reset
  // finds that edge, counted from the rise of rst_n, and a second one of the
  // same length puts the beat on it.
  task automatic run_first_credit();
    localparam int LANE = 5;

    logic [31:0] value;
    int          first_edge;
    int          edges;
    int          waited;
    int          pulses;

    wait_credits();
    send_pause = 1;

    // Edge of the first pulse
    core_reset(4);
    first_edge = 0;
    while (in_credit[LANE] !== 1'b1) begin
      @(posedge clk);
      #(period_ns / 8.0);
      first_edge++;
      if (first_edge > 4000) abort("first credit: no credit after reset");
    end
    wait_cycles(400);

    // The beat, sampled at that edge after the next reset
    core_reset(4);
    for (edges = 1; edges < first_edge; edges++) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    in_valid = 1'b1;
    in_ctx   = context_of(LANE, 12);
    in_bytes = 5'd16;
    in_start = 1'b1;
    in_end   = 1'b1;
    in_close = 1'b0;
    in_data  = {$urandom, $urandom, $urandom, $urandom};
    top_drop_credit++;
    @(posedge clk);
    #(period_ns / 8.0);
    if (in_credit[LANE] !== 1'b1) fail("first credit: beat not sampled at the edge of the first pulse");

    // Pulses of the lane until it is quiet again
    pulses = 0;
    waited = 0;
    while (waited < 400) begin
      if (in_credit[LANE] === 1'b1) begin
        pulses++;
        waited = 0;
      end else begin
        waited++;
      end
      @(posedge clk);
      #(period_ns / 8.0);
    end
    if (pulses != BUFFER_CREDITS) fail($sformatf("first credit: lane %0d returned %0d credits, expected %0d", LANE, pulses, BUFFER_CREDITS));

    ring_read(0, 4, value);
    if (value !== 1) fail($sformatf("first credit: DROP_CREDIT reads %0d, expected 1", value));
    ring_read(0, 2, value);
    if (value !== 0) fail($sformatf("first credit: BEATS reads %0d, expected 0", value));
    send_pause = 0;
    random_traffic(30, 1, 200, 4);
    wait_idle("first credit");
    check_status("first credit");
  endtask

  // ring_ready falls at the second ring_clk edge after ring_rst_n falls,
  // whatever the phase of the fall against ring_clk
  task automatic run_ring_ready();
    real phases [5] = '{0.1, 2.5, 5.0, 7.5, 9.9};

    foreach (phases[p]) begin
      wait_ring_ready();
      @(posedge ring_clk);
      #(phases[p]);
      ring_rst_n = 1'b0;
      ring_epoch++;
      @(posedge ring_clk);
      @(posedge ring_clk);
      #0.5;
      if (ring_ready !== 1'b0) fail($sformatf("ring_ready high at the second ring edge, fall %0.1f ns after an edge", phases[p]));
      repeat (2) begin
        @(posedge ring_clk);
        #0.5;
        if (ring_ready !== 1'b0) fail("ring_ready rose while ring_rst_n is low");
      end
      ring_rst_n       = 1'b1;
      ring_quiet_from  = ring_cycle;
      ring_quiet_until = ring_cycle + 16;
    end
    wait_ring_ready();
    check_status("ring ready");
  endtask

  // ===========================================================================
  // Revision 2: buffer-full flag and identity
  // ===========================================================================
  task automatic read_levels(output logic [31:0] values [$]);
    access_t batch [$];

    for (int lane = 0; lane < LANES; lane++) begin
      batch.push_back('{write: 1'b0, station: 4'(lane + 1), address: digest_pkg::REG_LANE_LEVEL, data: 32'($urandom)});
    end
    ring_batch(batch, values);
  endtask

  task automatic check_idents(string where);
    access_t     batch [$];
    logic [31:0] results [$];

    for (int station = 0; station < RING_STATIONS; station++) begin
      batch.push_back('{write: 1'b0, station: 4'(station), address: digest_pkg::REG_IDENT, data: 32'($urandom)});
    end
    ring_batch(batch, results);
    if (results[0] !== IDENT_TOP_VALUE) fail($sformatf("%s: station 0 IDENT reads %08h", where, results[0]));
    for (int lane = 0; lane < LANES; lane++) begin
      if (results[lane + 1] !== IDENT_LANE_VALUE + lane) begin
        fail($sformatf("%s: lane %0d IDENT reads %08h", where, lane, results[lane + 1]));
      end
    end
  endtask

  // Records held at the egress stop each lane's hashing, and the long
  // segment behind them then takes all 128 entries of its buffer. A stalled
  // lane returns no credit, so the fill starts with every credit home, and
  // its beats are one-beat files and full beats, which never free two entries
  // in one cycle.
  task automatic fill_buffers(int lanes [$]);
    logic [31:0] value;

    wait_idle("before a fill");
    ready_mode = READY_LOW;
    foreach (lanes[i]) begin
      for (int k = 0; k < 24; k++) queue_segment(context_of(lanes[i], 150 + k), random_bytes(1 + $urandom % 16), 1);
      queue_segment(context_of(lanes[i], 190), random_bytes(16 * 200), 1);
    end
    foreach (lanes[i]) wait_stalled(lanes[i]);
    foreach (lanes[i]) begin
      ring_read(lanes[i] + 1, digest_pkg::REG_LANE_LEVEL, value);
      if (value !== LEVEL_FLAG + 128) fail($sformatf("full lane %0d LEVEL reads %08h", lanes[i], value));
    end
  endtask

  // Frames to one station every ring cycle, from inside a core reset until
  // the first acknowledged one is back. A refused frame comes back unchanged.
  // The fetch that a frame left pending is then taken by one more read.
  task automatic read_through_reset(int station, int address, output logic [31:0] value, output int refused);
    logic [43:0] frame;
    logic [31:0] spare;
    longint      stamps [$];
    longint      stamp;
    arrival_t    arrival;
    bit          done;
    int          sent;

    frame   = {1'b0, 1'b0, 4'(station), 6'(address), 32'($urandom)};
    refused = 0;
    done    = 0;
    sent    = 0;
    arrivals.delete();
    while (stamps.size() > 0 || !done) begin
      if (!done) begin
        if (ring_ready !== 1'b1) abort("ring_ready low during a core reset");
        ring_in_valid = 1'b1;
        ring_in_data  = frame;
        stamps.push_back(ring_cycle);
        sent++;
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      while (arrivals.size() > 0) begin
        arrival = arrivals.pop_front();
        stamp   = stamps.pop_front();
        if (arrival.stamp - stamp != RING_LATENCY) fail($sformatf("ring frame returned after %0d ring cycles", arrival.stamp - stamp));
        if (arrival.frame[42] !== 1'b1) begin
          if (arrival.frame !== frame) fail($sformatf("refused frame %011h returned as %011h", frame, arrival.frame));
          if (!done) refused++;
        end else if (arrival.frame[43:32] !== {frame[43], 1'b1, frame[41:32]}) begin
          fail($sformatf("ring frame %011h returned as %011h", frame, arrival.frame));
        end else if (!done) begin
          value = arrival.frame[31:0];
          done  = 1;
        end
      end
      if (sent > 400) abort($sformatf("station %0d refused 400 frames", station));
    end
    ring_read(station, address, spare);
  endtask

  // One lane's buffer filled behind a blocked egress, then every other lane's
  task automatic run_level_full();
    logic [31:0] values [$];
    logic [31:0] value;
    int          lanes [$];

    wait_credits();
    wait_ring_ready();

    lanes = '{5};
    fill_buffers(lanes);
    read_levels(values);
    foreach (values[lane]) begin
      if (values[lane] !== (lane == 5 ? LEVEL_FLAG + 128 : 0)) fail($sformatf("lane %0d LEVEL reads %08h", lane, values[lane]));
    end

    // The flag stays while the buffer drains
    ready_mode = READY_HIGH;
    ring_read(6, digest_pkg::REG_LANE_LEVEL, value);
    if (value[31] !== 1'b1) fail($sformatf("lane 5 LEVEL reads %08h while draining", value));
    wait_idle("one lane full");
    ring_read(6, digest_pkg::REG_LANE_LEVEL, value);
    if (value !== LEVEL_FLAG) fail($sformatf("idle lane 5 LEVEL reads %08h after a fill", value));
    check_status("one lane full");

    lanes = '{0, 1, 2, 3, 4, 6, 7};
    fill_buffers(lanes);
    read_levels(values);
    foreach (values[lane]) begin
      if (values[lane] !== LEVEL_FLAG + (lane == 5 ? 0 : 128)) fail($sformatf("lane %0d LEVEL reads %08h", lane, values[lane]));
    end
    ready_mode = READY_HIGH;
    wait_idle("every lane full");
    read_levels(values);
    foreach (values[lane]) if (values[lane] !== LEVEL_FLAG) fail($sformatf("idle lane %0d LEVEL reads %08h", lane, values[lane]));
    check_status("every lane full");
  endtask

  // A core reset alone, in mid-traffic, clears the flag. LEVEL reads go to
  // the farthest lane every ring cycle through the reset, so that one reaches
  // it in the first ring cycle in which it serves again.
  task automatic run_level_core_reset();
    logic [31:0] values [$];
    logic [31:0] value;
    int          lanes [$];
    int          refused;

    wait_credits();
    wait_ring_ready();
    ring_write(8, digest_pkg::REG_SCRATCH, 32'h0F1A_6000);
    lanes = '{2, 7};
    fill_buffers(lanes);
    ready_mode  = READY_HIGH;
    gap_percent = 10;
    random_traffic(120, 16, 600, 6);
    wait_cycles(600);
    read_levels(values);
    foreach (lanes[i]) begin
      if (values[lanes[i]][31] !== 1'b1) fail($sformatf("lane %0d LEVEL reads %08h in traffic after a fill", lanes[i], values[lanes[i]]));
    end

    fork
      core_reset(400);
      begin
        repeat (5) @(negedge ring_clk);
        read_through_reset(8, digest_pkg::REG_LANE_LEVEL, value, refused);
      end
    join
    $display("lane 7 LEVEL refused %0d times through the core reset, then read %08h", refused, value);
    if (refused == 0) fail("no LEVEL read reached lane 7 during the core reset");
    if (value !== 0) fail($sformatf("lane 7 LEVEL reads %08h first after a core reset", value));

    random_traffic(60, 16, 400, 6);
    read_levels(values);
    foreach (lanes[i]) begin
      if (values[lanes[i]][31] !== 1'b0) fail($sformatf("lane %0d LEVEL reads %08h after a core reset", lanes[i], values[lanes[i]]));
    end
    wait_idle("level after core reset");
    check_status("level after core reset");
    ring_read(8, digest_pkg::REG_SCRATCH, value);
    if (value !== 32'h0F1A_6000) fail($sformatf("lane 7 SCRATCH reads %08h after a core reset", value));

    // The flag sets again
    lanes = '{7};
    fill_buffers(lanes);
    ring_read(8, digest_pkg::REG_LANE_LEVEL, value);
    if (value !== LEVEL_FLAG + 128) fail($sformatf("lane 7 LEVEL reads %08h when full again", value));
    ready_mode = READY_HIGH;
    wait_idle("full again");
    check_status("full again");
  endtask

  // The flag is a core-domain register, so a ring reset alone keeps it. The
  // first frames after ring_ready rises read LEVEL, then IDENT.
  task automatic run_level_ring_reset();
    access_t     batch [$];
    logic [31:0] results [$];
    logic [31:0] values [$];
    logic [31:0] value;
    int          lanes [$];
    bit          known [LANES];

    wait_credits();
    wait_ring_ready();
    for (int station = 0; station < RING_STATIONS; station++) ring_write(station, digest_pkg::REG_SCRATCH, 32'h3C00_0000 + station);

    // Both lanes full and stalled
    lanes = '{1, 4};
    fill_buffers(lanes);
    ring_reset(2);
    batch.push_back('{write: 1'b0, station: 4'd2, address: digest_pkg::REG_LANE_LEVEL, data: 32'($urandom)});
    batch.push_back('{write: 1'b0, station: 4'd5, address: digest_pkg::REG_LANE_LEVEL, data: 32'($urandom)});
    for (int station = 0; station < RING_STATIONS; station++) begin
      batch.push_back('{write: 1'b0, station: 4'(station), address: digest_pkg::REG_IDENT, data: 32'($urandom)});
    end
    ring_batch(batch, results);
    if (results[0] !== LEVEL_FLAG + 128) fail($sformatf("full lane 1 LEVEL reads %08h first after a ring reset", results[0]));
    if (results[1] !== LEVEL_FLAG + 128) fail($sformatf("full lane 4 LEVEL reads %08h first after a ring reset", results[1]));
    if (results[2] !== IDENT_TOP_VALUE) fail($sformatf("station 0 IDENT reads %08h first after a ring reset", results[2]));
    for (int lane = 0; lane < LANES; lane++) begin
      if (results[lane + 3] !== IDENT_LANE_VALUE + lane) fail($sformatf("lane %0d IDENT reads %08h first after a ring reset", lane, results[lane + 3]));
    end
    batch.delete();
    for (int station = 0; station < RING_STATIONS; station++) begin
      batch.push_back('{write: 1'b0, station: 4'(station), address: digest_pkg::REG_SCRATCH, data: 32'($urandom)});
    end
    ring_batch(batch, results);
    foreach (results[i]) if (results[i] !== 0) fail($sformatf("station %0d SCRATCH reads %08h after a ring reset", i, results[i]));

    // Mid-traffic, with a LEVEL read in flight
    ready_mode  = READY_HIGH;
    gap_percent = 10;
    random_traffic(150, 16, 500, 6);
    wait_cycles(300);
    fork
      ring_read(5, digest_pkg::REG_LANE_LEVEL, value);
      begin
        repeat (6) @(negedge ring_clk);
        ring_reset(3);
      end
    join
    if (value[31] !== 1'b1) fail($sformatf("lane 4 LEVEL reads %08h first after a ring reset in traffic", value));
    read_levels(values);
    foreach (lanes[i]) begin
      if (values[lanes[i]][31] !== 1'b1) fail($sformatf("lane %0d LEVEL reads %08h after a ring reset", lanes[i], values[lanes[i]]));
    end
    wait_idle("level after ring reset");
    check_status("level after ring reset");

    // At rest
    ring_reset(2);
    known = full_read;
    read_levels(values);
    foreach (values[lane]) begin
      if (values[lane] !== idle_level(lane, values[lane], known[lane])) fail($sformatf("lane %0d LEVEL reads %08h at rest after a ring reset", lane, values[lane]));
    end
    foreach (lanes[i]) if (values[lanes[i]] !== LEVEL_FLAG) fail($sformatf("lane %0d lost its flag", lanes[i]));
    check_status("ring reset at rest");
  endtask

  // ===========================================================================
  // Status fetch sample
  // ===========================================================================
  // The sender is paused around this, so exactly one beat leaves at the
  // next falling clock edge
  task automatic send_one_beat();
    @(posedge clk);
    send_pause = 0;
    @(posedge clk);
    send_pause = 1;
  endtask

  // A LEVEL read that finds its station idle is sampled 2 to 3 core cycles
  // after the (2s + 2)th ring edge behind the frame, so a beat sampled at the
  // ingress after that is not counted. Each lane is stalled behind a blocked
  // egress and gets one beat well before its read and one just after that
  // edge.
  task automatic run_fetch_lanes();
    logic [31:0] resting;
    logic [31:0] value;
    logic [31:0] values [$];
    logic [31:0] settled [$];
    int          tries;

    wait_credits();
    wait_ring_ready();
    ready_mode = READY_LOW;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 24; k++) queue_segment(context_of(lane, 150 + k), random_bytes(1 + $urandom % 16), 1);
    end
    tries = 0;
    do begin
      while (queued_beats() > 0) @(negedge clk);
      wait_cycles(600);
      read_levels(settled);
      wait_cycles(300);
      read_levels(values);
      tries++;
      if (tries > 8) abort("lanes never stalled behind the blocked egress");
    end while (values != settled);

    send_pause = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 2; k++) queue_segment(context_of(lane, 200 + k), random_bytes(16), 1);
      ring_read(lane + 1, digest_pkg::REG_LANE_LEVEL, resting);
      send_one_beat();
      fork
        ring_read(lane + 1, digest_pkg::REG_LANE_LEVEL, value);
        begin
          do @(posedge ring_clk); while (ring_in_valid !== 1'b1);
          repeat (2 * (lane + 1) + 2) @(posedge ring_clk);
          repeat (3) @(posedge clk);
          send_one_beat();
        end
      join
      if (value !== resting + 1) begin
        fail($sformatf("lane %0d LEVEL fetched as %0d, expected %0d from the beat before the frame", lane, value, resting + 1));
      end
      ring_read(lane + 1, digest_pkg::REG_LANE_LEVEL, value);
      if (value !== resting + 2) fail($sformatf("lane %0d LEVEL reads %0d at rest, expected %0d", lane, value, resting + 2));
    end

    send_pause = 0;
    ready_mode = READY_HIGH;
    wait_idle("fetch lanes");
    check_status("fetch lanes");
  endtask

  // IDENT of every station: together and one at a time, after writes, at
  // addresses one bit away, through a core reset and first after a ring reset
  task automatic run_ident();
    localparam logic [5:0] NEIGHBOURS [3] = '{6'h08, 6'h10, 6'h20};

    access_t     batch [$];
    logic [31:0] results [$];
    logic [31:0] value;
    logic [31:0] wanted;
    int          refused;
    int          stations [2] = '{0, LANES};

    wait_ring_ready();
    check_idents("power-up");
    for (int station = 0; station < RING_STATIONS; station++) begin
      ring_read(station, digest_pkg::REG_IDENT, value);
      wanted = station == 0 ? IDENT_TOP_VALUE : IDENT_LANE_VALUE + station - 1;
      if (value !== wanted) fail($sformatf("station %0d IDENT reads %08h alone", station, value));
    end

    for (int station = 0; station < RING_STATIONS; station++) begin
      batch.push_back('{write: 1'b1, station: 4'(station), address: digest_pkg::REG_IDENT, data: 32'h4443_0001 ^ 32'(station)});
    end
    ring_batch(batch, results);
    check_idents("after writes");

    // One station's register 0x08 is RECORDS
    batch.delete();
    for (int station = 0; station < RING_STATIONS; station++) begin
      foreach (NEIGHBOURS[i]) begin
        if (station != 0 || NEIGHBOURS[i] != 6'h08) begin
          batch.push_back('{write: 1'b0, station: 4'(station), address: NEIGHBOURS[i], data: 32'($urandom)});
        end
      end
    end
    ring_batch(batch, results);
    foreach (results[i]) begin
      if (results[i] !== 0) fail($sformatf("station %0d address %02h reads %08h", batch[i].station, batch[i].address, results[i]));
    end

    // Refused through a core reset in traffic, served first after it
    wait_credits();
    gap_percent = 10;
    foreach (stations[i]) begin
      random_traffic(60, 16, 400, 6);
      wait_cycles(300);
      fork
        core_reset(400);
        begin
          repeat (5) @(negedge ring_clk);
          read_through_reset(stations[i], digest_pkg::REG_IDENT, value, refused);
        end
      join
      wanted = stations[i] == 0 ? IDENT_TOP_VALUE : IDENT_LANE_VALUE + stations[i] - 1;
      if (refused == 0) fail($sformatf("station %0d served IDENT during a core reset", stations[i]));
      if (value !== wanted) fail($sformatf("station %0d IDENT reads %08h first after a core reset", stations[i], value));
      wait_idle("ident after core reset");
    end

    ring_reset(2);
    check_idents("first after a ring reset");
    check_status("ident");
  endtask

  // Value of a register while the ingress is idle, or unknown
  task automatic ring_expected(int station, int address, output logic [31:0] value, output bit known);
    known = 1;
    value = model_register(station, address);
    if (address == 0) begin
      value = station == 0 ? IDENT_TOP_VALUE : IDENT_LANE_VALUE + station - 1;
    end else if (station != 0 && address == 7) begin
      known = !full_possible[station - 1];
    end
  endtask

  function automatic int ring_order_station(int station);
    return station;
  endfunction

  `include "ring_order_tests.svh"

  // Counts to read, then the ingress left idle
  task automatic ring_order_setup();
    wait_credits();
    random_traffic(60, 1, 300, 6);
    wait_idle("ring order traffic");
  endtask

  // ===========================================================================
  // Cases of one run
  // ===========================================================================
  // A run can name several cases, separated by commas. Each case after the
  // first starts from the settings of power-up, with the traffic drained and
  // both resets applied together.
  function automatic void split_cases(string list, output string cases [$]);
    int start;

    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        cases.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic next_case(string name);
    gap_percent   = 0;
    send_pause    = 0;
    ready_mode    = READY_HIGH;
    ready_percent = 100;
    wait_idle($sformatf("before %s", name));
    fork
      core_reset(12);
      ring_reset(4);
    join
    $display("case %s from cycle %0d", name, cycle);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    longint limit_cycles;
    string  cases [$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    split_cases(test_name, cases);
    foreach (files[c]) files[c] = new();
    clear_model();
    foreach (sent_beats[i]) sent_beats[i] = 0;

    limit_cycles = 60000 * cases.size();
    fork
      begin
        #(real'(limit_cycles) * period_ns);
        abort($sformatf("watchdog after %0d cycles", limit_cycles));
      end
    join_none

    // Both resets from power-up
    repeat (4) @(negedge ring_clk);
    ring_rst_n       = 1'b1;
    ring_quiet_until = ring_cycle + 16;

    foreach (cases[i]) begin
      if (i > 0) next_case(cases[i]);
      case (cases[i])
        "workload":         run_workload();
        "vectors":          run_vectors();
        "segments":         run_segments();
        "halving":          run_halving();
        "protocol":         run_protocol();
        "backpressure":     run_backpressure();
        "ring":             run_ring();
        "core_reset":       run_core_reset();
        "egress_reset":     run_egress_reset();
        "ring_reset":       run_ring_reset();
        "ring_counts":      run_ring_counts();
        "ring_ready":       run_ring_ready();
        "first_credit":     run_first_credit();
        "ring_pair":        run_ring_pair();
        "ring_random":      run_ring_random();
        "ring_deep":        run_ring_deep();
        "level_full":       run_level_full();
        "level_core_reset": run_level_core_reset();
        "level_ring_reset": run_level_ring_reset();
        "ident":            run_ident();
        "fetch_lanes":      run_fetch_lanes();
        "ring_held":        run_ring_held();
        "ring_full":        run_ring_full();
        default:            abort($sformatf("unknown test %s", cases[i]));
      endcase
    end
    finish_run();
  end

endmodule
