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
