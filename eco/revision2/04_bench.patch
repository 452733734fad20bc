Revision 2 in the testbenches: IDENT at the revision 2 values, LEVEL bit 31
checked on every acknowledged read and in every end-of-run status check, and
the runs level_edge of the lane and level_full, level_core_reset,
level_ring_reset and ident of the cluster.

--- a/tb/cluster_tb.sv
+++ b/tb/cluster_tb.sv
@@ -101,8 +101,17 @@
   localparam int VECTOR_BEATS   = 65536;
   localparam int VECTOR_RECORDS = 8192;
 
-  localparam logic [31:0] IDENT_TOP_VALUE  = 32'h4443_0001;
-  localparam logic [31:0] IDENT_LANE_VALUE = 32'h444C_0100;
+  localparam logic [31:0] IDENT_TOP_VALUE  = 32'h4443_0002;
+  localparam logic [31:0] IDENT_LANE_VALUE = 32'h444C_0200;
+  localparam logic [31:0] LEVEL_FLAG       = 32'h8000_0000;
+
+  // A lane's buffer can hold 128 entries only after the sender has had no
+  // credit of it, and seen none come back, for the shortest way in and out
+  // (three flops in, two out). The converse does not hold, because a stalled
+  // lane returns no credit. LEVEL reads within LEVEL_SETTLE ring cycles of a
+  // core reset may carry a sample from before it.
+  localparam int FULL_POSSIBLE_RUN = 5;
+  localparam int LEVEL_SETTLE      = 2 * RING_LATENCY + 16;
 
   string        test_name  = "workload";
   int unsigned  seed       = 1;
@@ -145,6 +154,15 @@
   int unsigned  lane_halvings [LANES];
   int unsigned  lane_cut [LANES];
 
+  // Buffer-full flag since the last core reset
+  bit           credit_seen [LANES];
+  int           empty_run [LANES];
+  bit           full_possible [LANES];
+  bit           full_read [LANES];
+  longint       reset_rise_ring = 0;
+  int           level_reads     = 0;
+  int           level_undecided = 0;
+
   // Core reset
   int           reset_hold          = 12;
   longint       reset_fall          = 0;
@@ -188,6 +206,7 @@
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) begin
       $display("checked %0d records, %0d core resets", records_checked, core_resets);
+      $display("checked %0d LEVEL reads, %0d undecided flags", level_reads, level_undecided);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL %0d errors", errors);
@@ -299,6 +318,10 @@
       lane_records[lane]  = 0;
       lane_halvings[lane] = 0;
       lane_cut[lane]      = 0;
+      credit_seen[lane]   = 0;
+      empty_run[lane]     = 0;
+      full_possible[lane] = 0;
+      full_read[lane]     = 0;
     end
     foreach (files[c]) files[c].clear();
   endfunction
@@ -321,6 +344,7 @@
       rst_n               = 1'b1;
       quiet_until         = cycle + FIRST_CREDIT;
       credit_ignore_until = cycle + CREDIT_IGNORE;
+      reset_rise_ring     = ring_cycle;
     end
 
     // Beats since the last out_last are dropped once the egress has gone quiet
@@ -407,7 +431,19 @@
           if (credits[lane] > BUFFER_CREDITS) fail($sformatf("lane %0d holds %0d credits", lane, credits[lane]));
         end
       end
+      track_full(lane, in_credit[lane] === 1'b1);
+    end
+  endfunction
+
+  function automatic void track_full(int lane, bit returned);
+    if (!rst_n || cycle < credit_ignore_until) return;
+    if (returned) credit_seen[lane] = 1;
+    if (!credit_seen[lane] || returned || credits[lane] > 0) begin
+      empty_run[lane] = 0;
+      return;
     end
+    empty_run[lane]++;
+    if (empty_run[lane] >= FULL_POSSIBLE_RUN) full_possible[lane] = 1;
   endfunction
 
   function automatic void check_record(record_t value);
@@ -539,13 +575,36 @@
   always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;
 
   always @(negedge ring_clk) begin
-    if (ring_rst_n && ring_out_valid === 1'b1) arrivals.push_back('{frame: ring_out_data, stamp: ring_cycle});
+    if (ring_rst_n && ring_out_valid === 1'b1) begin
+      arrivals.push_back('{frame: ring_out_data, stamp: ring_cycle});
+      check_level(ring_out_data);
+    end
     if (ring_cycle >= 4 && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid unknown");
     if (ring_cycle >= ring_quiet_from && ring_cycle <= ring_quiet_until && ring_ready !== 1'b0) begin
       fail("ring_ready high during a ring reset");
     end
   end
 
+  // Every acknowledged LEVEL read
+  function automatic void check_level(logic [43:0] frame);
+    int          lane;
+    logic [31:0] value;
+
+    if ($isunknown(frame[43:32]) || frame[43] || !frame[42] || frame[37:32] != digest_pkg::REG_LANE_LEVEL) return;
+    if (frame[41:38] == 0 || frame[41:38] > LANES) return;
+    lane  = frame[41:38] - 1;
+    value = frame[31:0];
+    level_reads++;
+    if ($isunknown(value) || value[30:8] != 0 || value[7:0] > BUFFER_CREDITS) begin
+      fail($sformatf("lane %0d LEVEL reads %08h", lane, value));
+    end else if (value[7:0] == BUFFER_CREDITS && !value[31]) begin
+      fail($sformatf("lane %0d LEVEL reads 128 entries without the full flag", lane));
+    end else if (value[31] && rst_n && ring_cycle >= reset_rise_ring + LEVEL_SETTLE) begin
+      if (!full_possible[lane]) fail($sformatf("lane %0d LEVEL reads %08h, but its buffer was never full", lane, value));
+      full_read[lane] = 1;
+    end
+  endfunction
+
   function automatic logic [43:0] frame_of(access_t access);
     return {access.write, 1'b0, access.station, access.address, access.data};
   endfunction
@@ -699,10 +758,21 @@
   // ===========================================================================
   // Status registers
   // ===========================================================================
+  // A flag once read must stay until the next core reset, and a lane whose
+  // buffer cannot have been full must read 0. Otherwise either is taken.
+  function automatic logic [31:0] idle_level(int lane, logic [31:0] value, bit known);
+    if (known) return LEVEL_FLAG;
+    if (!full_possible[lane]) return 0;
+    level_undecided++;
+    $display("lane %0d LEVEL flag undecided, reads %08h", lane, value);
+    return value === LEVEL_FLAG ? LEVEL_FLAG : 0;
+  endfunction
+
   task automatic check_status(string where);
     access_t     batch [$];
     logic [31:0] results [$];
     logic [31:0] wanted;
+    bit          known [LANES];
 
     for (int address = 2; address <= 8; address++) begin
       batch.delete();
@@ -712,6 +782,7 @@
           batch.push_back('{write: 1'b0, station: 4'(lane + 1), address: 6'(address), data: 32'd0});
         end
       end
+      known = full_read;
       ring_batch(batch, results);
 
       case (address)
@@ -734,7 +805,7 @@
           4:       wanted = lane_records[lane];
           5:       wanted = lane_halvings[lane];
           6:       wanted = lane_cut[lane];
-          default: wanted = 0;
+          default: wanted = idle_level(lane, results[lane + 1], known[lane]);
         endcase
         if (results[lane + 1] !== wanted) begin
           fail($sformatf("%s: lane %0d register %0d reads %0d, expected %0d", where, lane, address,
@@ -1760,6 +1831,325 @@
   endtask
 
   // ===========================================================================
+  // Revision 2: buffer-full flag and identity
+  // ===========================================================================
+  task automatic read_levels(output logic [31:0] values [$]);
+    access_t batch [$];
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      batch.push_back('{write: 1'b0, station: 4'(lane + 1), address: digest_pkg::REG_LANE_LEVEL, data: 32'($urandom)});
+    end
+    ring_batch(batch, values);
+  endtask
+
+  task automatic check_idents(string where);
+    access_t     batch [$];
+    logic [31:0] results [$];
+
+    for (int station = 0; station < RING_STATIONS; station++) begin
+      batch.push_back('{write: 1'b0, station: 4'(station), address: digest_pkg::REG_IDENT, data: 32'($urandom)});
+    end
+    ring_batch(batch, results);
+    if (results[0] !== IDENT_TOP_VALUE) fail($sformatf("%s: station 0 IDENT reads %08h", where, results[0]));
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (results[lane + 1] !== IDENT_LANE_VALUE + lane) begin
+        fail($sformatf("%s: lane %0d IDENT reads %08h", where, lane, results[lane + 1]));
+      end
+    end
+  endtask
+
+  // Records held at the egress stop each lane's hashing, and the long
+  // segment behind them then takes all 128 entries of its buffer. A stalled
+  // lane returns no credit, so the fill starts with every credit home, and
+  // its beats are one-beat files and full beats, which never free two entries
+  // in one cycle.
+  task automatic fill_buffers(int lanes [$]);
+    logic [31:0] value;
+
+    wait_idle("before a fill");
+    ready_mode = READY_LOW;
+    foreach (lanes[i]) begin
+      for (int k = 0; k < 24; k++) queue_segment(context_of(lanes[i], 150 + k), random_bytes(1 + $urandom % 16), 1);
+      queue_segment(context_of(lanes[i], 190), random_bytes(16 * 200), 1);
+    end
+    foreach (lanes[i]) wait_stalled(lanes[i]);
+    foreach (lanes[i]) begin
+      ring_read(lanes[i] + 1, digest_pkg::REG_LANE_LEVEL, value);
+      if (value !== LEVEL_FLAG + 128) fail($sformatf("full lane %0d LEVEL reads %08h", lanes[i], value));
+    end
+  endtask
+
+  // Frames to one station every ring cycle, from inside a core reset until
+  // the first acknowledged one is back. A refused frame comes back unchanged.
+  // The fetch that a frame left pending is then taken by one more read.
+  task automatic read_through_reset(int station, int address, output logic [31:0] value, output int refused);
+    logic [43:0] frame;
+    logic [31:0] spare;
+    longint      stamps [$];
+    longint      stamp;
+    arrival_t    arrival;
+    bit          done;
+    int          sent;
+
+    frame   = {1'b0, 1'b0, 4'(station), 6'(address), 32'($urandom)};
+    refused = 0;
+    done    = 0;
+    sent    = 0;
+    arrivals.delete();
+    while (stamps.size() > 0 || !done) begin
+      if (!done) begin
+        if (ring_ready !== 1'b1) abort("ring_ready low during a core reset");
+        ring_in_valid = 1'b1;
+        ring_in_data  = frame;
+        stamps.push_back(ring_cycle);
+        sent++;
+      end
+      @(negedge ring_clk);
+      ring_in_valid = 1'b0;
+      while (arrivals.size() > 0) begin
+        arrival = arrivals.pop_front();
+        stamp   = stamps.pop_front();
+        if (arrival.stamp - stamp != RING_LATENCY) fail($sformatf("ring frame returned after %0d ring cycles", arrival.stamp - stamp));
+        if (arrival.frame[42] !== 1'b1) begin
+          if (arrival.frame !== frame) fail($sformatf("refused frame %011h returned as %011h", frame, arrival.frame));
+          if (!done) refused++;
+        end else if (arrival.frame[43:32] !== {frame[43], 1'b1, frame[41:32]}) begin
+          fail($sformatf("ring frame %011h returned as %011h", frame, arrival.frame));
+        end else if (!done) begin
+          value = arrival.frame[31:0];
+          done  = 1;
+        end
+      end
+      if (sent > 400) abort($sformatf("station %0d refused 400 frames", station));
+    end
+    ring_read(station, address, spare);
+  endtask
+
+  // One lane's buffer filled behind a blocked egress, then every other lane's
+  task automatic run_level_full();
+    logic [31:0] values [$];
+    logic [31:0] value;
+    int          lanes [$];
+
+    wait_credits();
+    wait_ring_ready();
+
+    lanes = '{5};
+    fill_buffers(lanes);
+    read_levels(values);
+    foreach (values[lane]) begin
+      if (values[lane] !== (lane == 5 ? LEVEL_FLAG + 128 : 0)) fail($sformatf("lane %0d LEVEL reads %08h", lane, values[lane]));
+    end
+
+    // The flag stays while the buffer drains
+    ready_mode = READY_HIGH;
+    ring_read(6, digest_pkg::REG_LANE_LEVEL, value);
+    if (value[31] !== 1'b1) fail($sformatf("lane 5 LEVEL reads %08h while draining", value));
+    wait_idle("one lane full");
+    ring_read(6, digest_pkg::REG_LANE_LEVEL, value);
+    if (value !== LEVEL_FLAG) fail($sformatf("idle lane 5 LEVEL reads %08h after a fill", value));
+    check_status("one lane full");
+
+    lanes = '{0, 1, 2, 3, 4, 6, 7};
+    fill_buffers(lanes);
+    read_levels(values);
+    foreach (values[lane]) begin
+      if (values[lane] !== LEVEL_FLAG + (lane == 5 ? 0 : 128)) fail($sformatf("lane %0d LEVEL reads %08h", lane, values[lane]));
+    end
+    ready_mode = READY_HIGH;
+    wait_idle("every lane full");
+    read_levels(values);
+    foreach (values[lane]) if (values[lane] !== LEVEL_FLAG) fail($sformatf("idle lane %0d LEVEL reads %08h", lane, values[lane]));
+    check_status("every lane full");
+  endtask
+
+  // A core reset alone, in mid-traffic, clears the flag. LEVEL reads go to
+  // the farthest lane every ring cycle through the reset, so that one reaches
+  // it in the first ring cycle in which it serves again.
+  task automatic run_level_core_reset();
+    logic [31:0] values [$];
+    logic [31:0] value;
+    int          lanes [$];
+    int          refused;
+
+    wait_credits();
+    wait_ring_ready();
+    ring_write(8, digest_pkg::REG_SCRATCH, 32'h0F1A_6000);
+    lanes = '{2, 7};
+    fill_buffers(lanes);
+    ready_mode  = READY_HIGH;
+    gap_percent = 10;
+    random_traffic(120, 16, 600, 6);
+    wait_cycles(600);
+    read_levels(values);
+    foreach (lanes[i]) begin
+      if (values[lanes[i]][31] !== 1'b1) fail($sformatf("lane %0d LEVEL reads %08h in traffic after a fill", lanes[i], values[lanes[i]]));
+    end
+
+    fork
+      core_reset(400);
+      begin
+        repeat (5) @(negedge ring_clk);
+        read_through_reset(8, digest_pkg::REG_LANE_LEVEL, value, refused);
+      end
+    join
+    $display("lane 7 LEVEL refused %0d times through the core reset, then read %08h", refused, value);
+    if (refused == 0) fail("no LEVEL read reached lane 7 during the core reset");
+    if (value !== 0) fail($sformatf("lane 7 LEVEL reads %08h first after a core reset", value));
+
+    random_traffic(60, 16, 400, 6);
+    read_levels(values);
+    foreach (lanes[i]) begin
+      if (values[lanes[i]][31] !== 1'b0) fail($sformatf("lane %0d LEVEL reads %08h after a core reset", lanes[i], values[lanes[i]]));
+    end
+    wait_idle("level after core reset");
+    check_status("level after core reset");
+    ring_read(8, digest_pkg::REG_SCRATCH, value);
+    if (value !== 32'h0F1A_6000) fail($sformatf("lane 7 SCRATCH reads %08h after a core reset", value));
+
+    // The flag sets again
+    lanes = '{7};
+    fill_buffers(lanes);
+    ring_read(8, digest_pkg::REG_LANE_LEVEL, value);
+    if (value !== LEVEL_FLAG + 128) fail($sformatf("lane 7 LEVEL reads %08h when full again", value));
+    ready_mode = READY_HIGH;
+    wait_idle("full again");
+    check_status("full again");
+  endtask
+
+  // The flag is a core-domain register, so a ring reset alone keeps it. The
+  // first frames after ring_ready rises read LEVEL, then IDENT.
+  task automatic run_level_ring_reset();
+    access_t     batch [$];
+    logic [31:0] results [$];
+    logic [31:0] values [$];
+    logic [31:0] value;
+    int          lanes [$];
+    bit          known [LANES];
+
+    wait_credits();
+    wait_ring_ready();
+    for (int station = 0; station < RING_STATIONS; station++) ring_write(station, digest_pkg::REG_SCRATCH, 32'h3C00_0000 + station);
+
+    // Both lanes full and stalled
+    lanes = '{1, 4};
+    fill_buffers(lanes);
+    ring_reset(2);
+    batch.push_back('{write: 1'b0, station: 4'd2, address: digest_pkg::REG_LANE_LEVEL, data: 32'($urandom)});
+    batch.push_back('{write: 1'b0, station: 4'd5, address: digest_pkg::REG_LANE_LEVEL, data: 32'($urandom)});
+    for (int station = 0; station < RING_STATIONS; station++) begin
+      batch.push_back('{write: 1'b0, station: 4'(station), address: digest_pkg::REG_IDENT, data: 32'($urandom)});
+    end
+    ring_batch(batch, results);
+    if (results[0] !== LEVEL_FLAG + 128) fail($sformatf("full lane 1 LEVEL reads %08h first after a ring reset", results[0]));
+    if (results[1] !== LEVEL_FLAG + 128) fail($sformatf("full lane 4 LEVEL reads %08h first after a ring reset", results[1]));
+    if (results[2] !== IDENT_TOP_VALUE) fail($sformatf("station 0 IDENT reads %08h first after a ring reset", results[2]));
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (results[lane + 3] !== IDENT_LANE_VALUE + lane) fail($sformatf("lane %0d IDENT reads %08h first after a ring reset", lane, results[lane + 3]));
+    end
+    batch.delete();
+    for (int station = 0; station < RING_STATIONS; station++) begin
+      batch.push_back('{write: 1'b0, station: 4'(station), address: digest_pkg::REG_SCRATCH, data: 32'($urandom)});
+    end
+    ring_batch(batch, results);
+    foreach (results[i]) if (results[i] !== 0) fail($sformatf("station %0d SCRATCH reads %08h after a ring reset", i, results[i]));
+
+    // Mid-traffic, with a LEVEL read in flight
+    ready_mode  = READY_HIGH;
+    gap_percent = 10;
+    random_traffic(150, 16, 500, 6);
+    wait_cycles(300);
+    fork
+      ring_read(5, digest_pkg::REG_LANE_LEVEL, value);
+      begin
+        repeat (6) @(negedge ring_clk);
+        ring_reset(3);
+      end
+    join
+    if (value[31] !== 1'b1) fail($sformatf("lane 4 LEVEL reads %08h first after a ring reset in traffic", value));
+    read_levels(values);
+    foreach (lanes[i]) begin
+      if (values[lanes[i]][31] !== 1'b1) fail($sformatf("lane %0d LEVEL reads %08h after a ring reset", lanes[i], values[lanes[i]]));
+    end
+    wait_idle("level after ring reset");
+    check_status("level after ring reset");
+
+    // At rest
+    ring_reset(2);
+    known = full_read;
+    read_levels(values);
+    foreach (values[lane]) begin
+      if (values[lane] !== idle_level(lane, values[lane], known[lane])) fail($sformatf("lane %0d LEVEL reads %08h at rest after a ring reset", lane, values[lane]));
+    end
+    foreach (lanes[i]) if (values[lanes[i]] !== LEVEL_FLAG) fail($sformatf("lane %0d lost its flag", lanes[i]));
+    check_status("ring reset at rest");
+  endtask
+
+  // IDENT of every station: together and one at a time, after writes, at
+  // addresses one bit away, through a core reset and first after a ring reset
+  task automatic run_ident();
+    localparam logic [5:0] NEIGHBOURS [3] = '{6'h08, 6'h10, 6'h20};
+
+    access_t     batch [$];
+    logic [31:0] results [$];
+    logic [31:0] value;
+    logic [31:0] wanted;
+    int          refused;
+    int          stations [2] = '{0, LANES};
+
+    wait_ring_ready();
+    check_idents("power-up");
+    for (int station = 0; station < RING_STATIONS; station++) begin
+      ring_read(station, digest_pkg::REG_IDENT, value);
+      wanted = station == 0 ? IDENT_TOP_VALUE : IDENT_LANE_VALUE + station - 1;
+      if (value !== wanted) fail($sformatf("station %0d IDENT reads %08h alone", station, value));
+    end
+
+    for (int station = 0; station < RING_STATIONS; station++) begin
+      batch.push_back('{write: 1'b1, station: 4'(station), address: digest_pkg::REG_IDENT, data: 32'h4443_0001 ^ 32'(station)});
+    end
+    ring_batch(batch, results);
+    check_idents("after writes");
+
+    // One station's register 0x08 is RECORDS
+    batch.delete();
+    for (int station = 0; station < RING_STATIONS; station++) begin
+      foreach (NEIGHBOURS[i]) begin
+        if (station != 0 || NEIGHBOURS[i] != 6'h08) begin
+          batch.push_back('{write: 1'b0, station: 4'(station), address: NEIGHBOURS[i], data: 32'($urandom)});
+        end
+      end
+    end
+    ring_batch(batch, results);
+    foreach (results[i]) begin
+      if (results[i] !== 0) fail($sformatf("station %0d address %02h reads %08h", batch[i].station, batch[i].address, results[i]));
+    end
+
+    // Refused through a core reset in traffic, served first after it
+    wait_credits();
+    gap_percent = 10;
+    foreach (stations[i]) begin
+      random_traffic(60, 16, 400, 6);
+      wait_cycles(300);
+      fork
+        core_reset(400);
+        begin
+          repeat (5) @(negedge ring_clk);
+          read_through_reset(stations[i], digest_pkg::REG_IDENT, value, refused);
+        end
+      join
+      wanted = stations[i] == 0 ? IDENT_TOP_VALUE : IDENT_LANE_VALUE + stations[i] - 1;
+      if (refused == 0) fail($sformatf("station %0d served IDENT during a core reset", stations[i]));
+      if (value !== wanted) fail($sformatf("station %0d IDENT reads %08h first after a core reset", stations[i], value));
+      wait_idle("ident after core reset");
+    end
+
+    ring_reset(2);
+    check_idents("first after a ring reset");
+    check_status("ident");
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin
@@ -1798,6 +2188,10 @@
       "ring_reset":   run_ring_reset();
       "ring_counts":  run_ring_counts();
       "ring_ready":   run_ring_ready();
+      "level_full":   run_level_full();
+      "level_core_reset": run_level_core_reset();
+      "level_ring_reset": run_level_ring_reset();
+      "ident":        run_ident();
       default:        abort($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/lane_fetch_tests.svh
+++ b/tb/lane_fetch_tests.svh
@@ -64,3 +64,92 @@
     wait_idle("fetch");
     check_status("fetch");
   endtask
+
+  // ===========================================================================
+  // Buffer-full flag around the first fill
+  // ===========================================================================
+  real core_edge_ns = 0.0;
+
+  always @(posedge clk) core_edge_ns = $realtime;
+
+  // With the lane stalled at 127 entries, the 128th beat is sent a set number
+  // of core cycles after the frame that starts a LEVEL fetch, one cycle later
+  // in each round, and a core reset clears the flag between rounds. Every
+  // frame starts on the same phase of the core clock, so exactly one round
+  // samples the first cycle of 128 entries, where bit 31 must already be set.
+  task automatic run_level_edge();
+    localparam int FIRST_OFFSET = 10;
+    localparam int ROUNDS       = 18;
+
+    logic [31:0] value;
+    real         phase;
+    int          missed;
+    int          counted;
+
+    missed  = 0;
+    counted = 0;
+    for (int round = 0; round < ROUNDS; round++) begin
+      if (round > 0) core_reset(RESET_CYCLES);
+      send_pause = 0;
+      wait_idle("level edge round");
+
+      // Records held back, so the lane stops hashing
+      grants_stopped = 1;
+      for (int i = 0; i < 3; i++) queue_segment(8'(70 + i), random_bytes(16), 1);
+      wait_cycles(400);
+      if (rec_req !== 1'b1) fail("rec_req low with three records queued");
+
+      // 127 entries
+      queue_segment(8'd80, random_bytes(16 * 160), 1);
+      while (credits > 1) @(posedge clk);
+      send_pause = 1;
+      wait_cycles(40);
+      if (credits != 1) fail($sformatf("lane returned credits while stalled, sender holds %0d", credits));
+      ring_read(digest_pkg::REG_LANE_LEVEL, value);
+      if (value !== BUFFER_CREDITS - 1) fail($sformatf("LEVEL reads %08h at 127 entries", value));
+
+      do begin
+        @(posedge ring_clk);
+        phase = ($realtime - core_edge_ns) / period_ns;
+      end while (phase < 0.1 || phase > 0.4);
+      fork
+        ring_read(digest_pkg::REG_LANE_LEVEL, value);
+        begin
+          do @(posedge ring_clk); while (ring_in_valid !== 1'b1);
+          repeat (FIRST_OFFSET + round) @(posedge clk);
+          send_one_beat();
+        end
+      join
+      $display("level edge: beat %0d core cycles after the frame, LEVEL reads %08h", FIRST_OFFSET + round, value);
+      if (value === BUFFER_CREDITS - 1) begin
+        missed++;
+      end else if (value === LEVEL_FLAG + BUFFER_CREDITS) begin
+        counted++;
+        if (missed > 0) fail("a later beat was counted after an earlier one was not");
+      end else begin
+        fail($sformatf("LEVEL reads %08h around the 128th entry", value));
+      end
+    end
+    if (missed == 0 || counted == 0) fail($sformatf("the rounds missed the sample: %0d beats not counted, %0d counted", missed, counted));
+
+    // Drained, across a ring reset, then cleared by a core reset
+    send_pause     = 0;
+    grants_stopped = 0;
+    wait_idle("level edge");
+    ring_read(digest_pkg::REG_LANE_LEVEL, value);
+    if (value !== LEVEL_FLAG) fail($sformatf("idle LEVEL reads %08h after a fill", value));
+    ring_reset(16);
+    ring_read(digest_pkg::REG_LANE_LEVEL, value);
+    if (value !== LEVEL_FLAG) fail($sformatf("LEVEL reads %08h first after a ring reset", value));
+    check_status("level edge");
+    fork
+      core_reset(RESET_CYCLES);
+      begin
+        repeat (3) @(negedge ring_clk);
+        ring_read(digest_pkg::REG_LANE_LEVEL, value);
+        if (value !== 0) fail($sformatf("LEVEL reads %08h first after a core reset", value));
+      end
+    join
+    wait_idle("level edge reset");
+    check_status("level edge reset");
+  endtask
--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -95,7 +95,16 @@
   localparam int STATION         = LANE_ID + 1;
   localparam int PIPELINE_CYCLES = 48;
 
-  localparam logic [31:0] IDENT_VALUE = 32'h444C_0100 + LANE_ID;
+  localparam logic [31:0] IDENT_VALUE = 32'h444C_0200 + LANE_ID;
+  localparam logic [31:0] LEVEL_FLAG  = 32'h8000_0000;
+
+  // The buffer can hold 128 entries only after the sender has had no credit,
+  // and seen none come back, for the shortest way in and out (two flops in,
+  // one out). The converse does not hold, because a stalled lane returns no
+  // credit. LEVEL reads within LEVEL_SETTLE ring cycles of a core reset may
+  // carry a sample from before it.
+  localparam int FULL_POSSIBLE_RUN = 3;
+  localparam int LEVEL_SETTLE      = 16;
 
   string        test_name  = "records";
   int unsigned  seed       = 1;
@@ -120,6 +129,15 @@
   int unsigned  lane_halvings;
   int unsigned  lane_cut;
 
+  // Buffer-full flag since the last core reset
+  bit           credit_seen     = 0;
+  int           empty_run       = 0;
+  bit           full_possible   = 0;
+  bit           full_read       = 0;
+  longint       reset_rise_ring = 0;
+  int           level_reads     = 0;
+  int           level_undecided = 0;
+
   // Core reset
   int           reset_hold  = RESET_CYCLES;
   longint       reset_fall  = 0;
@@ -149,6 +167,7 @@
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) begin
       $display("checked %0d records, %0d core resets", records_checked, core_resets);
+      $display("checked %0d LEVEL reads, %0d undecided flags", level_reads, level_undecided);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL %0d errors", errors);
@@ -206,6 +225,10 @@
     lane_records  = 0;
     lane_halvings = 0;
     lane_cut      = 0;
+    credit_seen   = 0;
+    empty_run     = 0;
+    full_possible = 0;
+    full_read     = 0;
     foreach (files[s]) files[s].clear();
   endfunction
 
@@ -225,8 +248,9 @@
       end
       reset_hold--;
     end else if (!rst_n) begin
-      rst_n       = 1'b1;
-      quiet_until = cycle + SWEEP_CYCLES;
+      rst_n           = 1'b1;
+      quiet_until     = cycle + SWEEP_CYCLES;
+      reset_rise_ring = ring_cycle;
     end
 
     // A record cut by the reset is forgotten once rec_valid has gone quiet
@@ -274,6 +298,18 @@
         if (credits > BUFFER_CREDITS) fail($sformatf("lane holds %0d credits", credits));
       end
     end
+    track_full(in_credit === 1'b1);
+  endfunction
+
+  function automatic void track_full(bit returned);
+    if (!rst_n) return;
+    if (returned) credit_seen = 1;
+    if (!credit_seen || returned || credits > 0) begin
+      empty_run = 0;
+      return;
+    end
+    empty_run++;
+    if (empty_run >= FULL_POSSIBLE_RUN) full_possible = 1;
   endfunction
 
   function automatic void check_record(record_t value);
@@ -369,10 +405,31 @@
   always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;
 
   always @(negedge ring_clk) begin
-    if (ring_rst_n && ring_out_valid === 1'b1) arrivals.push_back('{frame: ring_out_data, stamp: ring_cycle});
+    if (ring_rst_n && ring_out_valid === 1'b1) begin
+      arrivals.push_back('{frame: ring_out_data, stamp: ring_cycle});
+      check_level(ring_out_data);
+    end
     if (ring_cycle >= 4 && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid unknown");
   end
 
+  // Every acknowledged LEVEL read
+  function automatic void check_level(logic [43:0] frame);
+    logic [31:0] value;
+
+    if ($isunknown(frame[43:32]) || frame[43] || !frame[42] || frame[41:38] != STATION ||
+        frame[37:32] != digest_pkg::REG_LANE_LEVEL) return;
+    value = frame[31:0];
+    level_reads++;
+    if ($isunknown(value) || value[30:8] != 0 || value[7:0] > BUFFER_CREDITS) begin
+      fail($sformatf("LEVEL reads %08h", value));
+    end else if (value[7:0] == BUFFER_CREDITS && !value[31]) begin
+      fail("LEVEL reads 128 entries without the full flag");
+    end else if (value[31] && rst_n && ring_cycle >= reset_rise_ring + LEVEL_SETTLE) begin
+      if (!full_possible) fail($sformatf("LEVEL reads %08h, but the buffer was never full", value));
+      full_read = 1;
+    end
+  endfunction
+
   task automatic ring_reset(int low_cycles);
     @(negedge ring_clk);
     ring_rst_n = 1'b0;
@@ -523,12 +580,24 @@
     end
   endtask
 
+  // A flag once read must stay until the next core reset, and a buffer that
+  // cannot have been full must read 0. Otherwise either is taken.
+  function automatic logic [31:0] idle_level(logic [31:0] value, bit known);
+    if (known) return LEVEL_FLAG;
+    if (!full_possible) return 0;
+    level_undecided++;
+    $display("LEVEL flag undecided, reads %08h", value);
+    return value === LEVEL_FLAG ? LEVEL_FLAG : 0;
+  endfunction
+
   task automatic check_status(string where);
     int          addresses [$];
     logic [31:0] values [$];
     logic [31:0] wanted;
+    bit          known;
 
     addresses = '{2, 3, 4, 5, 6, 7};
+    known     = full_read;
     ring_reads(addresses, values);
     foreach (addresses[i]) begin
       case (addresses[i])
@@ -537,7 +606,7 @@
         4:       wanted = lane_records;
         5:       wanted = lane_halvings;
         6:       wanted = lane_cut;
-        default: wanted = 0;
+        default: wanted = idle_level(values[i], known);
       endcase
       if (values[i] !== wanted) begin
         fail($sformatf("%s: register %0d reads %0d, expected %0d", where, addresses[i], values[i], wanted));
@@ -1162,6 +1231,7 @@
       "fetch":      run_fetch();
       "empty_close": run_empty_close();
       "ring_pass":  run_ring_pass();
+      "level_edge": run_level_edge();
       default:      abort($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
