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

  // Entries freed together return one credit a cycle, so the last credit
  // is late by the credits still waiting after the last hashing cycle
  function automatic int credit_backlog(int lengths [$]);
    int waiting;
    int entries;
    int freed;
    int last_byte;

    waiting = 0;
    foreach (lengths[i]) begin
      entries = lengths[i] == 0 ? 1 : (lengths[i] + digest_pkg::BEAT_BYTES - 1) / digest_pkg::BEAT_BYTES;
      for (int step = 0; step < hashing_cycles(lengths[i]); step++) begin
        freed = 0;
        for (int entry = 0; entry < entries; entry++) begin
          last_byte = digest_pkg::BEAT_BYTES * entry + digest_pkg::BEAT_BYTES - 1;
          if (last_byte > lengths[i] - 1) last_byte = lengths[i] - 1;
          if (last_byte < 0) last_byte = 0;
          if (last_byte / digest_pkg::BYTES_PER_CYCLE == step) freed++;
        end
        waiting = waiting + freed - int'(waiting > 0);
      end
    end
    return waiting > 0 ? waiting - 1 : 0;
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
  task automatic timed_segments_of(string where, logic [7:0] slot, int lengths [$]);
    longint elapsed;
    int     allowed;

    wait_idle(where);
    allowed = RATE_SWAP + CREDIT_LOOP;
    foreach (lengths[i]) begin
      queue_segment(slot, random_bytes(lengths[i]), 0);
      allowed += hashing_cycles(lengths[i]);
    end
    allowed += credit_backlog(lengths);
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
      timed_segments_of($sformatf("%0d-byte segments", length), 8'(100 + length), lengths);
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic run_rate_short();
    int lengths [$];
    int first_lengths [3] = '{17, 18, 33};
    string where;

    measure_credit_loop();
    uniform_segments(1, 50);

    // A short segment right after a cycle that frees two entries
    foreach (first_lengths[i]) begin
      for (int second = 1; second <= 3; second += 2) begin
        lengths.delete();
        for (int k = 0; k < RATE_SEGMENTS; k++) lengths.push_back(k % 2 ? second : first_lengths[i]);
        where = $sformatf("%0d and %0d-byte segments", first_lengths[i], second);
        timed_segments_of(where, 8'(200 + 2 * i + second / 2), lengths);
      end
    end

    // Random lengths
    for (int round = 0; round < 4; round++) begin
      lengths.delete();
      repeat (RATE_SEGMENTS) lengths.push_back(1 + $urandom % (round < 2 ? 20 : 99));
      timed_segments_of($sformatf("mixed segments %0d", round), 8'(210 + round), lengths);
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
    for (int i = 0; i < RATE_FILES; i++) queue_segment(8'd220, random_bytes(FILE_BYTES), 1);
    timed_queue(plain);

    wait_idle("files with an empty close beat");
    for (int i = 0; i < RATE_FILES; i++) queue_empty_end(8'd221, random_bytes(FILE_BYTES));
    timed_queue(elapsed);
    $display("rate closed files: %0d cycles, %0d with an empty close beat", plain, elapsed);
    if (elapsed - plain > RATE_FILES) begin
      fail($sformatf("empty close beats: %0d cycles more than close on the last full beat, over %0d", elapsed - plain,
                     RATE_FILES));
    end
    wait_idle("rate long");
    check_status("rate long");
  endtask
