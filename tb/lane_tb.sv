// -----------------------------------------------------------------------------
// lane_tb.sv : self-checking testbench of one digest lane
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

`include "digest_score.svh"

module lane_tb;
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
  localparam logic [2:0] LANE_ID = 3'd5;

  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         in_valid       = 1'b0;
  logic [7:0]   in_slot        = '0;
  logic [4:0]   in_bytes       = '0;
  logic         in_start       = 1'b0;
  logic         in_end         = 1'b0;
  logic         in_close       = 1'b0;
  logic [127:0] in_data        = '0;
  logic         in_credit;
  logic         rec_req;
  logic         rec_grant      = 1'b0;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         ring_in_valid  = 1'b0;
  logic [43:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [43:0]  ring_out_data;
  logic [3:0]   scan_out;

  digest_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_id        (LANE_ID),
    .in_valid       (in_valid),
    .in_slot        (in_slot),
    .in_bytes       (in_bytes),
    .in_start       (in_start),
    .in_end         (in_end),
    .in_close       (in_close),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .rec_req        (rec_req),
    .rec_grant      (rec_grant),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  typedef struct packed {
    logic [7:0]   slot;
    logic [4:0]   bytes;
    logic         first;
    logic         last;
    logic         close;
    logic [127:0] data;
  } beat_t;

  localparam int SLOTS           = 256;
  localparam int QUIET_START     = 4;
  localparam int SWEEP_CYCLES    = 256;
  localparam int RESET_CYCLES    = 64;
  localparam int GRANT_TO_BEAT   = 2;
  localparam int LANE_LATENCY    = 2;
  localparam int RING_LATENCY    = 19;
  localparam int STATION         = LANE_ID + 1;
  localparam int PIPELINE_CYCLES = 48;

  localparam logic [31:0] IDENT_VALUE = 32'h444C_0200 + LANE_ID;
  localparam logic [31:0] LEVEL_FLAG  = 32'h8000_0000;

  // The buffer can hold 128 entries only after the sender has had no credit,
  // and seen none come back, for the shortest way in and out (two flops in,
  // one out). The converse does not hold, because a stalled lane returns no
  // credit. LEVEL reads within LEVEL_SETTLE ring cycles of a core reset may
  // carry a sample from before it.
  localparam int FULL_POSSIBLE_RUN = 3;
  localparam int LEVEL_SETTLE      = 16;

  string        test_name  = "records";
  int unsigned  seed       = 1;
  int           errors     = 0;
  longint       cycle      = 0;
  longint       ring_cycle = 0;

  // Sender
  beat_t        send_queue [$];
  int           credits     = 0;
  bit           send_pause  = 0;
  int           gap_percent = 0;

  // Lane model
  bit           open_segment = 0;
  logic [7:0]   open_slot;
  DigestFile    files [SLOTS];
  record_t      expected [$];
  int unsigned  lane_segments;
  int unsigned  lane_bytes;
  int unsigned  lane_records;
  int unsigned  lane_halvings;
  int unsigned  lane_cut;

  // Buffer-full flag since the last core reset
  bit           credit_seen     = 0;
  int           empty_run       = 0;
  bit           full_possible   = 0;
  bit           full_read       = 0;
  longint       reset_rise_ring = 0;
  int           level_reads     = 0;
  int           level_undecided = 0;

  // Core reset
  int           reset_hold  = RESET_CYCLES;
  longint       reset_fall  = 0;
  longint       quiet_from  = 8;
  longint       quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
  bit           in_reset    = 1;
  int           core_resets = 0;

  // Grants
  int           grant_percent   = 100;
  bit           grants_stopped  = 0;
  bit           granted         = 0;
  longint       grant_cycle     = 0;
  logic [63:0]  record_beats [$];
  int           records_checked = 0;
  bit           stray_grant     = 0;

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
  // Lane model
  // ===========================================================================
  function automatic logic [10:0] context_of(logic [7:0] slot);
    return {slot, LANE_ID};
  endfunction

  function automatic void apply_beat(beat_t beat);
    int unsigned halvings_before;

    if (beat.first && open_segment) begin
      files[open_slot].error = 1;
      lane_cut++;
    end
    if (beat.first) begin
      open_segment = 1;
      open_slot    = beat.slot;
    end

    halvings_before = files[beat.slot].halvings;
    files[beat.slot].add_beat(beat.data, beat.bytes);
    lane_halvings += files[beat.slot].halvings - halvings_before;
    lane_bytes    += beat.bytes;

    if (beat.last) begin
      open_segment = 0;
      lane_segments++;
    end
    if (beat.close) begin
      expected.push_back(files[beat.slot].record(context_of(beat.slot)));
      files[beat.slot].clear();
      lane_records++;
    end
  endfunction

  function automatic void clear_model();
    expected.delete();
    send_queue.delete();
    credits       = 0;
    open_segment  = 0;
    lane_segments = 0;
    lane_bytes    = 0;
    lane_records  = 0;
    lane_halvings = 0;
    lane_cut      = 0;
    credit_seen   = 0;
    empty_run     = 0;
    full_possible = 0;
    full_read     = 0;
    foreach (files[s]) files[s].clear();
  endfunction

  // ===========================================================================
  // Core cycle: reset, sender, credits, grants
  // ===========================================================================
  function automatic void drive_reset();
    if (reset_hold > 0) begin
      if (rst_n) begin
        rst_n       = 1'b0;
        reset_fall  = cycle;
        quiet_from  = cycle + QUIET_START;
        quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
        in_reset    = 1;
        core_resets++;
        clear_model();
      end
      reset_hold--;
    end else if (!rst_n) begin
      rst_n           = 1'b1;
      quiet_until     = cycle + SWEEP_CYCLES;
      reset_rise_ring = ring_cycle;
    end

    // A record cut by the reset is forgotten once rec_valid has gone quiet
    if (in_reset && rst_n && cycle >= quiet_from) begin
      record_beats.delete();
      granted  = 0;
      in_reset = 0;
    end
  endfunction

  function automatic void send_beat();
    beat_t beat;

    in_valid = 1'b0;
    in_slot  = 8'($urandom);
    in_bytes = 5'($urandom);
    in_start = 1'($urandom);
    in_end   = 1'($urandom);
    in_close = 1'($urandom);
    in_data  = {$urandom, $urandom, $urandom, $urandom};
    if (!rst_n || send_pause || credits == 0 || send_queue.size() == 0) return;
    if (gap_percent > 0 && int'($urandom % 100) < gap_percent) return;

    beat = send_queue.pop_front();
    credits--;
    apply_beat(beat);
    in_valid = 1'b1;
    in_slot  = beat.slot;
    in_bytes = beat.bytes;
    in_start = beat.first;
    in_end   = beat.last;
    in_close = beat.close;
    in_data  = beat.data;
  endfunction

  function automatic void take_credit();
    if (cycle >= quiet_from && in_credit !== 1'b0 && in_credit !== 1'b1) begin
      fail("in_credit unknown");
    end else if (in_credit === 1'b1) begin
      if (cycle >= quiet_from && cycle < quiet_until) begin
        fail($sformatf("in_credit pulses %0d cycles after rst_n fell", cycle - reset_fall));
      end
      if (rst_n) begin
        credits++;
        if (credits > BUFFER_CREDITS) fail($sformatf("lane holds %0d credits", credits));
      end
    end
    track_full(in_credit === 1'b1);
  endfunction

  function automatic void track_full(bit returned);
    if (!rst_n) return;
    if (returned) credit_seen = 1;
    if (!credit_seen || returned || credits > 0) begin
      empty_run = 0;
      return;
    end
    empty_run++;
    if (empty_run >= FULL_POSSIBLE_RUN) full_possible = 1;
  endfunction

  function automatic void check_record(record_t value);
    records_checked++;
    if ($isunknown(value)) begin
      fail($sformatf("record with unknown bits: %048h", value));
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("extra record: %s", describe(value)));
    end else begin
      if (expected[0] !== value) begin
        fail("record mismatch");
        fail($sformatf("  got      %s", describe(value)));
        fail($sformatf("  expected %s", describe(expected[0])));
      end
      void'(expected.pop_front());
    end
  endfunction

  // The bench acts as the top: a grant only while rec_req is high, and the
  // next one only once the third beat has arrived.
  function automatic void take_record();
    bit quiet;
    int position;

    quiet = cycle >= quiet_from && cycle < quiet_until;
    rec_grant = 1'b0;
    if (cycle >= quiet_from) begin
      if (rec_valid !== 1'b0 && rec_valid !== 1'b1) fail("rec_valid unknown");
      if (rec_req !== 1'b0 && rec_req !== 1'b1) fail("rec_req unknown");
    end
    if (quiet && (rec_valid === 1'b1 || rec_req === 1'b1)) begin
      fail($sformatf("record port active %0d cycles after rst_n fell", cycle - reset_fall));
    end
    if (in_reset) return;

    if (rec_valid === 1'b1) begin
      position = int'(cycle - grant_cycle) - GRANT_TO_BEAT;
      if (!granted) begin
        fail("rec_valid without a grant");
      end else if (position != record_beats.size()) begin
        fail($sformatf("record beat %0d arrived %0d cycles after the grant", record_beats.size(), cycle - grant_cycle));
      end
      record_beats.push_back(rec_data);
      if (record_beats.size() == 3) begin
        check_record({record_beats[2], record_beats[1], record_beats[0]});
        record_beats.delete();
        granted = 0;
      end
    end else if (granted && cycle - grant_cycle >= GRANT_TO_BEAT) begin
      fail($sformatf("record beat %0d missing %0d cycles after the grant", record_beats.size(), cycle - grant_cycle));
      record_beats.delete();
      granted = 0;
    end

    // rec_req counts a granted record from the cycle of its first beat
    if (rec_req === 1'b1 && !(granted && cycle - grant_cycle < GRANT_TO_BEAT) && expected.size() <= int'(granted)) begin
      fail("rec_req high with no record waiting for a grant");
    end

    if (stray_grant && rec_req === 1'b0 && !granted) begin
      rec_grant   = 1'b1;
      stray_grant = 0;
    end else if (!granted && !grants_stopped && rec_req === 1'b1 && int'($urandom % 100) < grant_percent) begin
      rec_grant   = 1'b1;
      granted     = 1;
      grant_cycle = cycle;
    end
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    drive_reset();
    send_beat();
    take_credit();
    take_record();
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================
  typedef struct packed {
    logic [43:0] frame;
    longint      stamp;
  } arrival_t;

  arrival_t     arrivals [$];
  int           ring_epoch   = 0;
  longint       ring_release = 64'h7FFF_FFFF_FFFF_FFFF;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // The rest of the cluster ring, so that a frame comes back to the master
  // after the cluster's latency, as the station's fetch order expects
  arrival_t     returning [$];

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      returning.delete();
    end else if (ring_out_valid === 1'b1) begin
      returning.push_back('{frame: ring_out_data, stamp: ring_cycle + RING_LATENCY - LANE_LATENCY});
      check_level(ring_out_data);
    end
    while (returning.size() > 0 && returning[0].stamp <= ring_cycle) arrivals.push_back(returning.pop_front());
    if (ring_cycle >= 4 && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid unknown");
  end

  // Every acknowledged LEVEL read
  function automatic void check_level(logic [43:0] frame);
    logic [31:0] value;

    if ($isunknown(frame[43:32]) || frame[43] || !frame[42] || frame[41:38] != STATION ||
        frame[37:32] != digest_pkg::REG_LANE_LEVEL) return;
    value = frame[31:0];
    level_reads++;
    if ($isunknown(value) || value[30:8] != 0 || value[7:0] > BUFFER_CREDITS) begin
      fail($sformatf("LEVEL reads %08h", value));
    end else if (value[7:0] == BUFFER_CREDITS && !value[31]) begin
      fail("LEVEL reads 128 entries without the full flag");
    end else if (value[31] && rst_n && ring_cycle >= reset_rise_ring + LEVEL_SETTLE) begin
      if (!full_possible) fail($sformatf("LEVEL reads %08h, but the buffer was never full", value));
      full_read = 1;
    end
  endfunction

  task automatic ring_reset(int low_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_epoch++;
    repeat (low_cycles) @(negedge ring_clk);
    ring_rst_n   = 1'b1;
    ring_release = ring_cycle;
  endtask

  // The lane has no ready output, so frames wait two ring cycles after reset
  task automatic wait_ring_ready();
    @(negedge ring_clk);
    while (!ring_rst_n || ring_cycle < ring_release + 2) @(negedge ring_clk);
  endtask

  task automatic ring_access(bit write, int station, int address, logic [31:0] data, output logic [31:0] value);
    logic [43:0] frame;
    arrival_t    arrival;
    int          rounds;
    int          waited;
    int          epoch;
    longint      stamp;
    bit          done;

    frame  = {write, 1'b0, 4'(station), 6'(address), data};
    rounds = 0;
    done   = 0;
    while (!done) begin
      rounds++;
      if (rounds > 64) abort("ring frame refused 64 times");
      wait_ring_ready();
      epoch = ring_epoch;
      arrivals.delete();
      ring_in_valid = 1'b1;
      ring_in_data  = frame;
      stamp = ring_cycle;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = {$urandom, $urandom};

      waited = 0;
      while (arrivals.size() == 0 && ring_epoch == epoch) begin
        @(negedge ring_clk);
        waited++;
        if (waited > RING_LATENCY + 8) abort("ring frame did not return");
      end
      if (ring_epoch != epoch) continue;

      arrival = arrivals.pop_front();
      if (arrival.stamp - stamp != RING_LATENCY) begin
        fail($sformatf("ring frame returned after %0d ring cycles", arrival.stamp - stamp));
      end
      if (arrival.frame[43] !== frame[43] || arrival.frame[41:32] !== frame[41:32]) begin
        fail($sformatf("ring frame %011h returned as %011h", frame, arrival.frame));
      end
      if (station != STATION) begin
        if (arrival.frame !== frame) fail($sformatf("frame to station %0d returned as %011h", station, arrival.frame));
        value = arrival.frame[31:0];
        done  = 1;
      end else if (arrival.frame[42] === 1'b1) begin
        if (write && arrival.frame[31:0] !== data) fail("acknowledged ring write changed its data");
        value = arrival.frame[31:0];
        done  = 1;
      end else begin
        repeat (2) @(negedge ring_clk);
      end
    end
  endtask

  task automatic ring_read(int address, output logic [31:0] value);
    ring_access(0, STATION, address, 32'($urandom), value);
  endtask

  task automatic ring_write(int address, logic [31:0] data);
    logic [31:0] value;

    ring_access(1, STATION, address, data, value);
  endtask

  // Reads sent back to back, one a ring cycle. Refused frames are sent again
  // in their order, so that a fetched value is taken before the next fetch.
  task automatic ring_reads(int addresses [$], output logic [31:0] values [$]);
    int          pending [$];
    int          sent [$];
    longint      stamps [$];
    int          rounds;
    int          epoch;
    int          waited;
    bit          lost;
    arrival_t    arrival;

    values.delete();
    foreach (addresses[i]) begin
      values.push_back('0);
      pending.push_back(i);
    end

    rounds = 0;
    while (pending.size() > 0) begin
      rounds++;
      if (rounds > 64) abort("ring frame refused 64 times");
      wait_ring_ready();
      epoch = ring_epoch;
      arrivals.delete();
      sent = pending;
      stamps.delete();
      pending.delete();

      // Send
      foreach (sent[i]) begin
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b0, 1'b0, 4'(STATION), 6'(addresses[sent[i]]), 32'($urandom)};
        stamps.push_back(ring_cycle);
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_in_data  = {$urandom, $urandom};

      // Collect in send order
      lost = 0;
      foreach (sent[i]) begin
        waited = 0;
        while (arrivals.size() == 0 && !lost) begin
          @(negedge ring_clk);
          waited++;
          if (ring_epoch != epoch) lost = 1;
          else if (waited > RING_LATENCY + 8) abort("ring frame did not return");
        end
        if (lost) begin
          pending.push_back(sent[i]);
          continue;
        end

        arrival = arrivals.pop_front();
        if (arrival.stamp - stamps[i] != RING_LATENCY) begin
          fail($sformatf("ring frame returned after %0d ring cycles", arrival.stamp - stamps[i]));
        end
        if (arrival.frame[43] !== 1'b0 || arrival.frame[41:32] !== {4'(STATION), 6'(addresses[sent[i]])}) begin
          fail($sformatf("read of register %0d returned as %011h", addresses[sent[i]], arrival.frame));
        end
        if (arrival.frame[42] === 1'b1) begin
          values[sent[i]] = arrival.frame[31:0];
        end else begin
          pending.push_back(sent[i]);
        end
      end
      if (pending.size() > 0) repeat (2) @(negedge ring_clk);
    end
  endtask

  // A flag once read must stay until the next core reset, and a buffer that
  // cannot have been full must read 0. Otherwise either is taken.
  function automatic logic [31:0] idle_level(logic [31:0] value, bit known);
    if (known) return LEVEL_FLAG;
    if (!full_possible) return 0;
    level_undecided++;
    $display("LEVEL flag undecided, reads %08h", value);
    return value === LEVEL_FLAG ? LEVEL_FLAG : 0;
  endfunction

  // Model value of a counter register
  function automatic logic [31:0] model_register(int address);
    logic [31:0] value;

    case (address)
      2:       value = lane_segments;
      3:       value = lane_bytes;
      4:       value = lane_records;
      5:       value = lane_halvings;
      6:       value = lane_cut;
      default: value = 0;
    endcase
    return value;
  endfunction

  task automatic check_status(string where);
    int          addresses [$];
    logic [31:0] values [$];
    logic [31:0] wanted;
    bit          known;

    addresses = '{2, 3, 4, 5, 6, 7};
    known     = full_read;
    ring_reads(addresses, values);
    foreach (addresses[i]) begin
      if (addresses[i] == 7) begin
        wanted = idle_level(values[i], known);
      end else begin
        wanted = model_register(addresses[i]);
      end
      if (values[i] !== wanted) begin
        fail($sformatf("%s: register %0d reads %0d, expected %0d", where, addresses[i], values[i], wanted));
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

  function automatic bytes_t sparse_bytes(int length, int symbols);
    bytes_t payload;

    for (int i = 0; i < length; i++) payload.push_back(8'(8'h30 + $urandom % symbols));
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

  // Invalid bytes above the count carry noise
  function automatic void queue_segment(logic [7:0] slot, bytes_t payload, bit close);
    beat_t beat;
    int    position;
    int    count;

    position = 0;
    do begin
      count = payload.size() - position;
      if (count > 16) count = 16;
      beat.slot  = slot;
      beat.bytes = 5'(count);
      beat.first = position == 0;
      beat.last  = position + count == payload.size();
      beat.close = close && beat.last;
      beat.data  = {$urandom, $urandom, $urandom, $urandom};
      for (int i = 0; i < count; i++) beat.data[8*i +: 8] = payload[position + i];
      send_queue.push_back(beat);
      position += count;
    end while (position < payload.size());
  endfunction

  function automatic void queue_file(logic [7:0] slot, bytes_t payload, int splits [$]);
    bytes_t part;
    int     position;

    position = 0;
    foreach (splits[i]) begin
      part.delete();
      for (int k = 0; k < splits[i]; k++) part.push_back(payload[position + k]);
      position += splits[i];
      queue_segment(slot, part, position == payload.size());
    end
  endfunction

  // The segment's last beat becomes a plain continuation beat
  function automatic void reopen_segment();
    beat_t beat;

    beat = send_queue.pop_back();
    beat.last  = 0;
    beat.close = 0;
    send_queue.push_back(beat);
  endfunction

  task automatic random_traffic(int segments, int min_length, int max_length, int slots);
    logic [7:0] slot;
    bit         is_open [logic [7:0]];
    bit         close;

    for (int i = 0; i < segments; i++) begin
      slot  = 8'(3 + 37 * ($urandom % slots));
      close = ($urandom % 3) == 0;
      queue_segment(slot, random_bytes(min_length + $urandom % (max_length - min_length + 1)), close);
      is_open[slot] = !close;
    end
    foreach (is_open[s]) if (is_open[s]) queue_segment(s, random_bytes(1 + $urandom % 40), 1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(int low_cycles);
    reset_hold = low_cycles;
    do @(negedge clk); while (reset_hold > 0 || !rst_n);
  endtask

  task automatic wait_credits();
    longint start;

    start = cycle;
    while (!rst_n || credits == 0) begin
      @(negedge clk);
      if (cycle - start > 3000) abort("no credit returned after reset");
    end
  endtask

  task automatic wait_idle(string where);
    longint start;

    start = cycle;
    while (send_queue.size() > 0 || credits != BUFFER_CREDITS || expected.size() > 0 || granted ||
           cycle < quiet_until) begin
      @(negedge clk);
      if (cycle - start > 30000) begin
        abort($sformatf("%s: %0d credits, %0d beats unsent, %0d records missing", where, credits,
                        send_queue.size(), expected.size()));
      end
    end
    wait_cycles(50);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  // Two entries can free in one cycle
  task automatic run_credits();
    wait_credits();
    for (int i = 0; i < 400; i++) queue_segment(8'(i % 7), random_bytes(16 * ($urandom % 8) + 1), i % 5 == 4);
    for (int slot = 0; slot < 7; slot++) queue_segment(8'(slot), random_bytes(17), 1);
    wait_idle("16n+1 segments");
    for (int i = 0; i < 200; i++) queue_segment(8'(20 + i % 3), random_bytes(17), 1);
    wait_idle("17-byte files");
    check_status("credits");
  endtask

  task automatic run_records();
    bytes_t payload;
    int     splits [$];
    int     remaining;
    int     length;

    wait_credits();
    gap_percent = 20;
    random_traffic(150, 1, 500, 10);
    wait_idle("random files");

    payload = random_bytes(900);
    for (int variant = 0; variant < 4; variant++) begin
      splits.delete();
      remaining = payload.size();
      while (remaining > 0) begin
        length = variant == 0 ? remaining : 1 + $urandom % (40 * variant);
        if (length > remaining) length = remaining;
        splits.push_back(length);
        remaining -= length;
      end
      queue_file(8'(100 + variant), payload, splits);
    end
    for (int length = 0; length < 6; length++) queue_segment(8'(length), random_bytes(length), 1);
    gap_percent = 0;
    wait_idle("splits");
    check_status("records");
  endtask

  task automatic run_halving();
    bytes_t payload;
    int     splits [$];
    int     remaining;
    int     length;

    wait_credits();
    queue_segment(8'd1, constant_bytes(2600, 8'hC3), 1);
    queue_segment(8'd2, sparse_bytes(2000, 2), 1);

    // Files that end just before or after a halving
    for (int k = 0; k < 4; k++) queue_segment(8'(20 + k), constant_bytes(1400 + 4 * k, 8'h5A), 1);

    payload = mixed_bytes();
    for (int variant = 0; variant < 5; variant++) begin
      splits.delete();
      remaining = payload.size();
      while (remaining > 0) begin
        case (variant)
          0:       length = remaining;
          1:       length = 17 + splits.size() % 3;
          2:       length = splits.size() < 30 ? 1 : remaining;
          3:       length = 1 + $urandom % 33;
          default: length = 16 * (1 + $urandom % 8) + 1;
        endcase
        if (length > remaining) length = remaining;
        splits.push_back(length);
        remaining -= length;
      end
      queue_file(8'(10 + variant), payload, splits);
    end
    wait_idle("halving");

    aimed_files();
    check_status("halving");
  endtask

  // A file ends on the byte of its second halving, or one byte before it, so
  // that a count left one off by the first halving moves the second across
  // the close.
  task automatic aimed_files();
    localparam int VARIANTS = 6;

    DigestFile  scratch;
    bytes_t     payload;
    bytes_t     part;
    int         first;
    int         second;
    int         split [VARIANTS];
    int         stop [VARIANTS];
    logic [7:0] slot [VARIANTS];

    scratch = new();
    for (int bucket = 0; bucket < 64; bucket++) begin
      payload = aimed_bytes(bucket, 560, 24'($urandom));
      scratch.clear();
      foreach (payload[i]) scratch.add_byte(payload[i]);
      if (scratch.halving_bytes.size() < 2) abort($sformatf("bucket %0d: aimed bytes halve only %0d times", bucket,
                                                            scratch.halving_bytes.size()));
      first  = scratch.halving_bytes[0];
      second = scratch.halving_bytes[1];

      // First halving on byte 0, 1 and 2 of a cycle, each with both ends
      for (int variant = 0; variant < VARIANTS; variant++) begin
        slot[variant]  = 8'(128 + (VARIANTS * bucket + variant) % 128);
        split[variant] = first - 30 - variant % 3;
        stop[variant]  = variant < 3 ? second + 1 : second;
      end

      // Interleaved, so that counts near the top pass through the SRAMs
      for (int half = 0; half < 2; half++) begin
        for (int variant = 0; variant < VARIANTS; variant++) begin
          part.delete();
          for (int i = half ? split[variant] : 0; i < (half ? stop[variant] : split[variant]); i++) begin
            part.push_back(payload[i]);
          end
          queue_segment(slot[variant], part, half == 1);
        end
      end
      if (bucket % 16 == 15) wait_idle("aimed files");
    end
  endtask

  task automatic run_reuse();
    wait_credits();

    // Same file back to back, then alternating slots
    for (int i = 0; i < 8; i++) queue_segment(8'd7, random_bytes(1 + $urandom % 90), i == 7);
    for (int i = 0; i < 12; i++) queue_segment(i % 2 ? 8'd8 : 8'd9, random_bytes(1 + $urandom % 60), i >= 10);

    // Close, then the same slot directly
    queue_segment(8'd7, random_bytes(300), 1);
    queue_segment(8'd7, random_bytes(5), 1);
    queue_segment(8'd7, random_bytes(77), 0);
    queue_segment(8'd7, random_bytes(0), 1);
    queue_segment(8'd7, random_bytes(64), 1);

    // One-beat files
    for (int i = 0; i < 30; i++) queue_segment(8'd7, random_bytes(1 + $urandom % 16), 1);
    for (int i = 0; i < 30; i++) queue_segment(8'(7 + i % 3), random_bytes($urandom % 17), 1);
    wait_idle("reuse");
    check_status("reuse");
  endtask

  // Hashing rate of BYTES_PER_CYCLE, with at most two lost cycles a swap
  task automatic timed_segments(string where, int segments, int slots, int swap_cycles);
    longint start;
    longint elapsed;
    longint allowed;

    wait_idle(where);
    start = cycle;
    for (int i = 0; i < segments; i++) queue_segment(8'(11 + i % slots), random_bytes(64), i >= segments - slots);
    while (send_queue.size() > 0 || credits != BUFFER_CREDITS) @(negedge clk);
    elapsed = cycle - start;
    allowed = segments * ((64 + digest_pkg::BYTES_PER_CYCLE - 1) / digest_pkg::BYTES_PER_CYCLE) + swap_cycles * segments + PIPELINE_CYCLES;
    $display("%s: %0d bytes in %0d cycles, %0d allowed", where, 64 * segments, elapsed, allowed);
    if (elapsed > allowed) begin
      fail($sformatf("%s: %0d cycles for %0d bytes, over %0d", where, elapsed, 64 * segments, allowed));
    end
  endtask

  task automatic run_throughput();
    wait_credits();
    timed_segments("same context", 120, 1, 0);
    timed_segments("alternating contexts", 120, 2, 2);
    timed_segments("four contexts", 120, 4, 2);
    wait_idle("throughput");
    check_status("throughput");
  endtask

  task automatic run_cut();
    wait_credits();
    gap_percent = 10;

    // Another slot starts mid-segment
    queue_segment(8'd40, random_bytes(64), 0);
    reopen_segment();
    queue_segment(8'd41, random_bytes(50), 1);
    queue_segment(8'd40, random_bytes(30), 1);

    // The same slot starts again mid-segment
    queue_segment(8'd42, random_bytes(48), 0);
    reopen_segment();
    queue_segment(8'd42, random_bytes(20), 1);

    // A one-beat file cuts, and is cut
    queue_segment(8'd43, random_bytes(32), 0);
    reopen_segment();
    queue_segment(8'd44, random_bytes(9), 1);
    queue_segment(8'd43, random_bytes(16), 0);
    reopen_segment();
    queue_segment(8'd43, random_bytes(3), 1);
    queue_segment(8'd45, random_bytes(40), 1);
    wait_idle("cut");
    check_status("cut");
  endtask

  task automatic run_grant();
    wait_credits();

    // Late grants
    grant_percent = 5;
    for (int i = 0; i < 40; i++) queue_segment(8'(i % 9), random_bytes(1 + $urandom % 40), 1);
    wait_idle("late grants");

    // No grant until the lane stalls
    grant_percent  = 100;
    grants_stopped = 1;
    for (int i = 0; i < 100; i++) queue_segment(8'(50 + i % 5), random_bytes(17 + $urandom % 48), 1);
    wait_cycles(1500);
    if (credits != 0 && send_queue.size() > 0) fail("sender still holds credits while records are blocked");
    grants_stopped = 0;
    wait_idle("blocked records");

    // A grant while rec_req is low is ignored
    repeat (4) begin
      stray_grant = 1;
      wait_cycles(30);
    end
    if (stray_grant) fail("rec_req never low");
    queue_segment(8'd60, random_bytes(30), 1);
    wait_idle("stray grant");
    check_status("grant");
  endtask

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] pattern;
    int          addresses [$];
    logic [31:0] values [$];

    wait_credits();
    wait_ring_ready();
    ring_read(0, value);
    if (value !== IDENT_VALUE) fail($sformatf("IDENT reads %08h", value));
    ring_read(1, value);
    if (value !== 0) fail($sformatf("SCRATCH reads %08h after reset", value));
    pattern = $urandom;
    ring_write(1, pattern);
    ring_read(1, value);
    if (value !== pattern) fail($sformatf("SCRATCH reads %08h, wrote %08h", value, pattern));
    ring_write(0, 32'hDEAD_0000);
    ring_read(0, value);
    if (value !== IDENT_VALUE) fail("IDENT changed by a write");
    ring_write(6'h2A, 32'h1234_5678);
    ring_read(6'h2A, value);
    if (value !== 0) fail($sformatf("unused address reads %08h", value));

    // Frames for other stations pass
    for (int station = 0; station < 16; station++) begin
      if (station != STATION) ring_access($urandom % 2, station, $urandom % 64, $urandom, value);
    end

    // Status with traffic running, then at rest
    gap_percent = 30;
    random_traffic(80, 1, 300, 6);
    for (int i = 0; i < 6; i++) ring_read(2 + $urandom % 6, value);
    wait_idle("ring traffic");
    check_status("ring");
    ring_read(1, value);
    if (value !== pattern) fail("SCRATCH lost its value");

    // Unused addresses one high bit away from BYTES
    addresses = '{6'h0B, 6'h13, 6'h23, 6'h03};
    ring_reads(addresses, values);
    for (int i = 0; i < 3; i++) begin
      if (values[i] !== 0) fail($sformatf("unused address %02h reads %0d", addresses[i], values[i]));
    end
    if (values[3] !== lane_bytes) fail($sformatf("BYTES reads %0d, expected %0d", values[3], lane_bytes));
  endtask

  task automatic run_resets();
    logic [31:0] value;

    wait_credits();
    gap_percent = 10;

    // Core reset mid-traffic, beats queued before credits return
    for (int round = 0; round < 2; round++) begin
      random_traffic(50, 16, 500, 6);
      wait_cycles(500 + 400 * round);
      core_reset(RESET_CYCLES);
      random_traffic(30, 16, 300, 6);
      wait_idle("core reset");
    end

    // A record queued at reset
    grants_stopped = 1;
    for (int i = 0; i < 10; i++) queue_segment(8'(90 + i), random_bytes(1 + $urandom % 30), 1);
    wait_cycles(600);
    core_reset(RESET_CYCLES);
    grants_stopped = 0;
    wait_credits();
    wait_cycles(100);
    queue_segment(8'd90, random_bytes(25), 1);
    wait_idle("queued record");

    // Ring read straight after a core reset
    ring_write(1, 32'h0BAD_F00D);
    random_traffic(30, 16, 300, 6);
    wait_cycles(300);
    send_pause = 1;
    fork
      core_reset(RESET_CYCLES);
      begin
        repeat (3) @(negedge ring_clk);
        ring_read(3, value);
        if (value !== 0) fail($sformatf("BYTES reads %0d right after a core reset", value));
      end
    join
    send_pause = 0;
    ring_read(1, value);
    if (value !== 32'h0BAD_F00D) fail("SCRATCH changed by a core reset");
    wait_idle("ring after core reset");

    // Ring reset mid-traffic and mid-access
    random_traffic(60, 16, 400, 6);
    for (int phase = 0; phase < 3; phase++) begin
      fork
        ring_read(3, value);
        begin
          repeat (phase + 1) @(negedge ring_clk);
          ring_reset(16);
        end
      join
      ring_read(1, value);
      if (value !== 0) fail($sformatf("SCRATCH reads %08h after a ring reset", value));
      ring_write(1, 32'h0000_1111 * phase);
    end

    // Ring reset while a write is in flight
    fork
      ring_write(1, 32'h7777_0000);
      begin
        @(negedge ring_clk);
        ring_reset(16);
      end
    join
    ring_read(1, value);
    if (value !== 32'h7777_0000) fail($sformatf("SCRATCH reads %08h after a write across a ring reset", value));
    wait_idle("ring reset");
    check_status("resets");
  endtask

  // A read of an unused address is refused, then sent again after a ring
  // reset or a core reset. Either reset empties the station's record of
  // refused frames, so the read counts as first sent and is refused once
  // more. The core reset is seen by the ring half before the read comes.
  task automatic run_ring_forget();
    logic [43:0] frame;
    logic [43:0] returned;
    string       kind;

    wait_credits();
    for (int round = 0; round < 2; round++) begin
      kind  = round ? "core" : "ring";
      frame = {1'b0, 1'b0, 4'(STATION), 6'($urandom_range(63, 8)), 32'($urandom)};
      ring_once(frame, returned);
      if (returned !== frame) fail($sformatf("unused read %011h returned as %011h when first sent", frame, returned));

      if (round) begin
        core_reset(RESET_CYCLES);
        repeat (4) @(negedge ring_clk);
      end else begin
        ring_reset(16);
      end

      ring_once(frame, returned);
      if (returned !== frame) begin
        fail($sformatf("unused read %011h returned as %011h when sent again after a %s reset", frame, returned, kind));
      end
      ring_once(frame, returned);
      if (returned !== {frame[43], 1'b1, frame[41:32], 32'd0}) begin
        fail($sformatf("unused read %011h returned as %011h on its second pass after a %s reset", frame, returned, kind));
      end
    end
    wait_idle("ring forget");
    check_status("ring forget");
  endtask

  // Full beats, then an end beat with close and no byte
  function automatic void queue_empty_end(logic [7:0] slot, bytes_t payload);
    beat_t beat;

    queue_segment(slot, payload, 0);
    reopen_segment();
    beat.slot  = slot;
    beat.bytes = 5'd0;
    beat.first = 0;
    beat.last  = 1;
    beat.close = 1;
    beat.data  = {$urandom, $urandom, $urandom, $urandom};
    send_queue.push_back(beat);
  endfunction

  // Every empty close beat takes a buffer entry, so each pass runs well over
  // 128 of them and checks that every credit and record comes back.
  task automatic run_empty_close();
    wait_credits();
    for (int pass = 0; pass < 2; pass++) begin
      gap_percent = 40 * pass;

      // Empty one-beat files
      for (int i = 0; i < 300; i++) queue_segment(i % 2 ? 8'd30 : 8'(30 + i % 5), random_bytes(0), 1);
      wait_idle("empty files");

      // Each after a full one-beat segment of its slot
      for (int i = 0; i < 200; i++) begin
        queue_segment(8'(36 + i % 3), random_bytes(16), 0);
        queue_segment(8'(36 + i % 3), random_bytes(0), 1);
      end
      wait_idle("empty close after a full beat");

      // Segments that end in an empty close beat
      for (int i = 0; i < 200; i++) begin
        queue_empty_end(8'(40 + i % 4), random_bytes(16 * (1 + $urandom % 4)));
      end
      wait_idle("empty end beat");
      check_status("empty close");
    end
  endtask

  // Frames travel through the lane while its core half is in reset. Frames
  // to other stations come back unchanged, and the lane's own come back
  // refused, also unchanged, so that a write to SCRATCH has no effect.
  task automatic run_ring_pass();
    localparam int FRAMES = 36;

    logic [43:0] frames [$];
    longint      stamps [$];
    logic [43:0] frame;
    logic [31:0] value;
    arrival_t    arrival;
    int          waited;

    wait_credits();
    wait_ring_ready();
    ring_write(1, 32'h1357_9BDF);
    gap_percent = 10;
    random_traffic(40, 16, 300, 6);
    wait_cycles(400);

    fork
      core_reset(800);
      begin
        repeat (6) @(negedge ring_clk);
        arrivals.delete();
        for (int i = 0; i < FRAMES; i++) begin
          frame = {1'(i % 2), 1'b0, 4'(i % 3 == 0 ? STATION : (STATION + 1 + i) % 16), 6'(i % 4), 32'($urandom)};
          frames.push_back(frame);
          stamps.push_back(ring_cycle);
          ring_in_valid = 1'b1;
          ring_in_data  = frame;
          @(negedge ring_clk);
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

    ring_read(1, value);
    if (value !== 32'h1357_9BDF) fail($sformatf("SCRATCH reads %08h after writes during a core reset", value));
    random_traffic(30, 16, 300, 6);
    wait_idle("ring pass");
    check_status("ring pass");
  endtask

  // ===========================================================================
  // Frames in flight together
  // ===========================================================================
  function automatic int ring_order_station(int station);
    return STATION;
  endfunction

  // Value of a register while the lane is idle, or unknown
  task automatic ring_expected(int station, int address, output logic [31:0] value, output bit known);
    known = 1;
    value = address == 0 ? IDENT_VALUE : model_register(address);
    if (address == 7) known = !full_possible;
  endtask

  // Counts to read, then the lane left idle
  task automatic ring_order_setup();
    wait_credits();
    random_traffic(30, 1, 300, 6);
    wait_idle("ring order traffic");
  endtask

  `include "ring_order_tests.svh"

  `include "lane_fetch_tests.svh"
  `include "lane_rate_tests.svh"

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
    gap_percent    = 0;
    send_pause     = 0;
    grant_percent  = 100;
    grants_stopped = 0;
    wait_idle($sformatf("before %s", name));
    fork
      core_reset(RESET_CYCLES);
      ring_reset(17);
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
    foreach (files[s]) files[s] = new();
    clear_model();

    limit_cycles = 100000 * cases.size();
    fork
      begin
        #(real'(limit_cycles) * period_ns);
        abort($sformatf("watchdog after %0d cycles", limit_cycles));
      end
    join_none

    repeat (17) @(negedge ring_clk);
    ring_rst_n   = 1'b1;
    ring_release = ring_cycle;

    foreach (cases[i]) begin
      if (i > 0) next_case(cases[i]);
      case (cases[i])
        "credits":     run_credits();
        "records":     run_records();
        "halving":     run_halving();
        "reuse":       run_reuse();
        "cut":         run_cut();
        "throughput":  run_throughput();
        "grant":       run_grant();
        "ring":        run_ring();
        "resets":      run_resets();
        "fetch":       run_fetch();
        "empty_close": run_empty_close();
        "ring_pass":   run_ring_pass();
        "ring_pair":   run_ring_pair();
        "ring_random": run_ring_random();
        "ring_deep":   run_ring_deep();
        "level_edge":  run_level_edge();
        "fetch_pass":  run_fetch_pass();
        "ring_held":   run_ring_held();
        "ring_full":   run_ring_full();
        "ring_forget": run_ring_forget();
        "rate_short":  run_rate_short();
        "rate_long":   run_rate_long();
        default:       abort($sformatf("unknown test %s", cases[i]));
      endcase
    end
    finish_run();
  end

endmodule
