// -----------------------------------------------------------------------------
// lane_fetch_tests.svh : moment at which a status fetch samples
// -----------------------------------------------------------------------------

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

  // LEVEL is read while the lane is stalled on a full record queue, so that
  // it moves only when a beat arrives, two cycles after the beat's clock
  // edge. The core half samples it once, 2 to 3 core cycles after the second
  // ring edge behind the frame that starts the fetch. A beat sent between the
  // frame and that ring edge counts. A beat whose LEVEL change comes three
  // cycles after the sample, and one sent after the value has crossed back,
  // do not.
  task automatic run_fetch();
    logic [31:0] resting;
    logic [31:0] value;

    wait_credits();
    grants_stopped = 1;
    queue_segment(8'd70, random_bytes(20), 1);
    queue_segment(8'd71, random_bytes(20), 1);
    wait_cycles(400);
    if (rec_req !== 1'b1) fail("rec_req low with two records queued");

    send_pause = 1;
    for (int i = 0; i < 3; i++) queue_segment(8'(72 + i), random_bytes(16), 1);
    ring_read(digest_pkg::REG_LANE_LEVEL, resting);
    if (resting !== 0) fail($sformatf("LEVEL reads %0d with no beat buffered", resting));
    repeat (8) @(negedge ring_clk);

    fork
      ring_read(digest_pkg::REG_LANE_LEVEL, value);
      begin
        do @(posedge ring_clk); while (ring_in_valid !== 1'b1);
        @(posedge ring_clk);
        send_one_beat();
        @(posedge ring_clk);
        repeat (2) @(posedge clk);
        send_one_beat();
        repeat (4) @(posedge ring_clk);
        send_one_beat();
      end
    join
    if (value !== resting + 1) begin
      fail($sformatf("LEVEL fetched as %0d, expected %0d from the beat before the sample", value, resting + 1));
    end

    repeat (8) @(negedge ring_clk);
    ring_read(digest_pkg::REG_LANE_LEVEL, value);
    if (value !== resting + 3) fail($sformatf("LEVEL reads %0d at rest, expected %0d", value, resting + 3));

    send_pause     = 0;
    grants_stopped = 0;
    wait_idle("fetch");
    check_status("fetch");
  endtask

  // A read of a status address to another station passes the lane one ring
  // cycle ahead of the lane's own LEVEL read. It starts no fetch, so the
  // lane's read samples as in run_fetch, whether the passing read names
  // LEVEL or another register.
  task automatic run_fetch_pass();
    localparam logic [5:0] LEADS [2] = '{digest_pkg::REG_LANE_LEVEL, digest_pkg::REG_LANE_BYTES};

    logic [31:0] resting;
    logic [31:0] value;
    logic [43:0] lead;
    logic [43:0] frame;
    logic [43:0] returned;
    arrival_t    arrival;
    int          waited;

    wait_credits();
    grants_stopped = 1;
    queue_segment(8'd70, random_bytes(20), 1);
    queue_segment(8'd71, random_bytes(20), 1);
    wait_cycles(400);
    if (rec_req !== 1'b1) fail("rec_req low with two records queued");

    send_pause = 1;
    for (int i = 0; i < 3 * $size(LEADS); i++) queue_segment(8'(72 + i), random_bytes(16), 1);
    ring_read(digest_pkg::REG_LANE_LEVEL, resting);

    foreach (LEADS[l]) begin
      lead  = {1'b0, 1'b0, 4'(STATION + 1 + l), LEADS[l], 32'($urandom)};
      frame = {1'b0, 1'b0, 4'(STATION), digest_pkg::REG_LANE_LEVEL, 32'($urandom)};
      repeat (8) @(negedge ring_clk);
      fork
        begin
          wait_ring_ready();
          arrivals.delete();
          ring_in_valid = 1'b1;
          ring_in_data  = lead;
          @(negedge ring_clk);
          ring_in_data  = frame;
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data  = {$urandom, $urandom};
          waited = 0;
          while (arrivals.size() < 2) begin
            @(negedge ring_clk);
            waited++;
            if (waited > RING_LATENCY + 8) abort("ring frame did not return");
          end
          arrival = arrivals.pop_front();
          if (arrival.frame !== lead) fail($sformatf("passing frame %011h returned as %011h", lead, arrival.frame));
          arrival = arrivals.pop_front();
          if (arrival.frame !== frame) fail($sformatf("LEVEL read %011h returned as %011h when first sent", frame, arrival.frame));
        end
        begin
          do @(posedge ring_clk); while (ring_in_valid !== 1'b1 || ring_in_data !== frame);
          @(posedge ring_clk);
          send_one_beat();
          @(posedge ring_clk);
          repeat (2) @(posedge clk);
          send_one_beat();
          repeat (4) @(posedge ring_clk);
          send_one_beat();
        end
      join

      ring_once(frame, returned);
      if (returned[43:32] !== {frame[43], 1'b1, frame[41:32]}) begin
        fail($sformatf("LEVEL read %011h returned as %011h when sent again", frame, returned));
      end else if (returned[31:0] !== resting + 1) begin
        fail($sformatf("LEVEL behind a passing read of %02h fetched as %0d, expected %0d from the beat before the sample",
                       LEADS[l], returned[31:0], resting + 1));
      end
      resting += 3;
    end

    repeat (8) @(negedge ring_clk);
    ring_read(digest_pkg::REG_LANE_LEVEL, value);
    if (value !== resting) fail($sformatf("LEVEL reads %0d at rest, expected %0d", value, resting));

    send_pause     = 0;
    grants_stopped = 0;
    wait_idle("fetch pass");
    check_status("fetch pass");
  endtask

  // ===========================================================================
  // Buffer-full flag around the first fill
  // ===========================================================================
  real core_edge_ns = 0.0;

  always @(posedge clk) core_edge_ns = $realtime;

  // With the lane stalled at 127 entries, the 128th beat is sent a set number
  // of core cycles after the frame that starts a LEVEL fetch, one cycle later
  // in each round, and a core reset clears the flag between rounds. Every
  // frame starts on the same phase of the core clock, so exactly one round
  // samples the first cycle of 128 entries, where bit 31 must already be set.
  task automatic run_level_edge();
    localparam int FIRST_OFFSET = 10;
    localparam int ROUNDS       = 18;

    logic [31:0] value;
    real         phase;
    int          missed;
    int          counted;

    missed  = 0;
    counted = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      if (round > 0) core_reset(RESET_CYCLES);
      send_pause = 0;
      wait_idle("level edge round");

      // Records held back, so the lane stops hashing
      grants_stopped = 1;
      for (int i = 0; i < 3; i++) queue_segment(8'(70 + i), random_bytes(16), 1);
      wait_cycles(400);
      if (rec_req !== 1'b1) fail("rec_req low with three records queued");

      // 127 entries
      queue_segment(8'd80, random_bytes(16 * 160), 1);
      while (credits > 1) @(posedge clk);
      send_pause = 1;
      wait_cycles(40);
      if (credits != 1) fail($sformatf("lane returned credits while stalled, sender holds %0d", credits));
      ring_read(digest_pkg::REG_LANE_LEVEL, value);
      if (value !== BUFFER_CREDITS - 1) fail($sformatf("LEVEL reads %08h at 127 entries", value));

      do begin
        @(posedge ring_clk);
        phase = ($realtime - core_edge_ns) / period_ns;
      end while (phase < 0.1 || phase > 0.4);
      fork
        ring_read(digest_pkg::REG_LANE_LEVEL, value);
        begin
          do @(posedge ring_clk); while (ring_in_valid !== 1'b1);
          repeat (FIRST_OFFSET + round) @(posedge clk);
          send_one_beat();
        end
      join
      $display("level edge: beat %0d core cycles after the frame, LEVEL reads %08h", FIRST_OFFSET + round, value);
      if (value === BUFFER_CREDITS - 1) begin
        missed++;
      end else if (value === LEVEL_FLAG + BUFFER_CREDITS) begin
        counted++;
        if (missed > 0) fail("a later beat was counted after an earlier one was not");
      end else begin
        fail($sformatf("LEVEL reads %08h around the 128th entry", value));
      end
    end
    if (missed == 0 || counted == 0) fail($sformatf("the rounds missed the sample: %0d beats not counted, %0d counted", missed, counted));

    // Drained, across a ring reset, then cleared by a core reset
    send_pause     = 0;
    grants_stopped = 0;
    wait_idle("level edge");
    ring_read(digest_pkg::REG_LANE_LEVEL, value);
    if (value !== LEVEL_FLAG) fail($sformatf("idle LEVEL reads %08h after a fill", value));
    ring_reset(16);
    ring_read(digest_pkg::REG_LANE_LEVEL, value);
    if (value !== LEVEL_FLAG) fail($sformatf("LEVEL reads %08h first after a ring reset", value));
    check_status("level edge");
    fork
      core_reset(RESET_CYCLES);
      begin
        repeat (3) @(negedge ring_clk);
        ring_read(digest_pkg::REG_LANE_LEVEL, value);
        if (value !== 0) fail($sformatf("LEVEL reads %08h first after a core reset", value));
      end
    join
    wait_idle("level edge reset");
    check_status("level edge reset");
  endtask
