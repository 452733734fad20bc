// -----------------------------------------------------------------------------
// lane_rate_tests.svh : hashing cycles of each segment length
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Timed runs
  // ===========================================================================
  localparam int RATE_SEGMENTS = 60;
  localparam int RATE_SWAP     = 2;
  localparam int RATE_FILES    = 8;
  localparam int FILE_BYTES    = 480;

  // Cycles from a beat to its credit beyond its hashing cycles, with the
  // buffer empty and the context already in the working copy
  localparam int CREDIT_LOOP = 5;

  function automatic int hashing_cycles(int length);
    if (length == 0) return 1;
    return (length + digest_pkg::BYTES_PER_CYCLE - 1) / digest_pkg::BYTES_PER_CYCLE;
  endfunction

  // Both ends are taken at a rising edge, from values that the sender and
  // the credit counter set at the falling edge before it
  task automatic timed_queue(output longint elapsed);
    longint start;

    do @(posedge clk); while (in_valid !== 1'b1);
    start = cycle;
    do @(posedge clk); while (send_queue.size() > 0 || credits != BUFFER_CREDITS);
    elapsed = cycle - start;
  endtask

  // Segments of one context, none closed
  task automatic timed_segments_of(string where, logic [7:0] slot, int lengths [$], int allowed_extra);
    longint elapsed;
    int     allowed;

    wait_idle(where);
    allowed = RATE_SWAP + CREDIT_LOOP + allowed_extra;
    foreach (lengths[i]) begin
      queue_segment(slot, random_bytes(lengths[i]), 0);
      allowed += hashing_cycles(lengths[i]);
    end
    timed_queue(elapsed);
    $display("rate %s: %0d cycles, %0d allowed", where, elapsed, allowed);
    if (elapsed > allowed) fail($sformatf("%s: %0d cycles, over %0d", where, elapsed, allowed));
  endtask

  task automatic measure_credit_loop();
    longint elapsed;

    wait_credits();
    queue_segment(8'd90, random_bytes(1), 0);
    wait_idle("first swap");
    queue_segment(8'd90, random_bytes(1), 0);
    timed_queue(elapsed);
    $display("rate credit loop: %0d cycles beyond hashing", elapsed - 1);
    if (elapsed - 1 > CREDIT_LOOP) fail($sformatf("credit loop of %0d cycles, over %0d", elapsed - 1, CREDIT_LOOP));
  endtask

  task automatic uniform_segments(int first, int last);
    int lengths [$];

    for (int length = first; length <= last; length++) begin
      lengths.delete();
      repeat (RATE_SEGMENTS) lengths.push_back(length);
      timed_segments_of($sformatf("%0d-byte segments", length), 8'(100 + length), lengths, 0);
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic run_rate_short();
    int lengths [$];

    measure_credit_loop();
    uniform_segments(1, 50);

    // Random lengths, so that a short segment follows one that ends in two
    // entries at once
    for (int round = 0; round < 4; round++) begin
      lengths.delete();
      repeat (RATE_SEGMENTS) lengths.push_back(1 + $urandom % (round < 2 ? 20 : 99));
      timed_segments_of($sformatf("mixed segments %0d", round), 8'(160 + round), lengths, 0);
    end
    wait_idle("rate short");
    check_status("rate short");
  endtask

  // Closed files, first with close on the last full beat and then on an
  // empty end beat, which may add one cycle each. Both runs stop for the
  // quartile search at every close.
  task automatic run_rate_long();
    longint elapsed;
    longint plain;

    measure_credit_loop();
    uniform_segments(51, 99);

    wait_idle("closed files");
    for (int i = 0; i < RATE_FILES; i++) queue_segment(8'd170, random_bytes(FILE_BYTES), 1);
    timed_queue(plain);

    wait_idle("files with an empty close beat");
    for (int i = 0; i < RATE_FILES; i++) queue_empty_end(8'd171, random_bytes(FILE_BYTES));
    timed_queue(elapsed);
    $display("rate closed files: %0d cycles, %0d with an empty close beat", plain, elapsed);
    if (elapsed - plain > RATE_FILES) begin
      fail($sformatf("empty close beats: %0d cycles more than close on the last full beat, over %0d", elapsed - plain,
                     RATE_FILES));
    end
    wait_idle("rate long");
    check_status("rate long");
  endtask
