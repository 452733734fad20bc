Revision 2's bench runs as sign-off takes them. A bench may list at most
twelve runs, so each revision 2 case shares a run with a revision 1 case and
follows it after both resets. The testbenches take a comma-separated list of
cases (+test=fetch,level_edge).

--- a/design.json
+++ b/design.json
@@ -67,13 +67,13 @@
       "+test=segments",
       "+test=halving",
       "+test=protocol",
-      "+test=backpressure",
+      "+test=backpressure,level_full",
       "+test=ring",
-      "+test=core_reset",
+      "+test=core_reset,level_core_reset",
       "+test=egress_reset",
-      "+test=ring_reset",
+      "+test=ring_reset,level_ring_reset",
       "+test=ring_counts",
-      "+test=ring_ready"
+      "+test=ring_ready,ident"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/digest_lane.json
+++ b/designs/digest_lane.json
@@ -66,7 +66,7 @@
       "+test=grant",
       "+test=ring",
       "+test=resets",
-      "+test=fetch",
+      "+test=fetch,level_edge",
       "+test=empty_close",
       "+test=ring_pass"
     ]
--- a/tb/cluster_tb.sv
+++ b/tb/cluster_tb.sv
@@ -2150,19 +2150,52 @@
   endtask
 
   // ===========================================================================
+  // Cases of one run
+  // ===========================================================================
+  // A run can name several cases, separated by commas. Each case after the
+  // first starts from the settings of power-up, with the traffic drained and
+  // both resets applied together.
+  function automatic void split_cases(string list, output string cases [$]);
+    int start;
+
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        cases.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  task automatic next_case(string name);
+    gap_percent   = 0;
+    send_pause    = 0;
+    ready_mode    = READY_HIGH;
+    ready_percent = 100;
+    wait_idle($sformatf("before %s", name));
+    fork
+      core_reset(12);
+      ring_reset(4);
+    join
+    $display("case %s from cycle %0d", name, cycle);
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin
     longint limit_cycles;
+    string  cases [$];
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
+    split_cases(test_name, cases);
     foreach (files[c]) files[c] = new();
     clear_model();
     foreach (sent_beats[i]) sent_beats[i] = 0;
 
-    limit_cycles = 60000;
+    limit_cycles = 60000 * cases.size();
     fork
       begin
         #(real'(limit_cycles) * period_ns);
@@ -2175,25 +2208,28 @@
     ring_rst_n       = 1'b1;
     ring_quiet_until = ring_cycle + 16;
 
-    case (test_name)
-      "workload":     run_workload();
-      "vectors":      run_vectors();
-      "segments":     run_segments();
-      "halving":      run_halving();
-      "protocol":     run_protocol();
-      "backpressure": run_backpressure();
-      "ring":         run_ring();
-      "core_reset":   run_core_reset();
-      "egress_reset": run_egress_reset();
-      "ring_reset":   run_ring_reset();
-      "ring_counts":  run_ring_counts();
-      "ring_ready":   run_ring_ready();
-      "level_full":   run_level_full();
-      "level_core_reset": run_level_core_reset();
-      "level_ring_reset": run_level_ring_reset();
-      "ident":        run_ident();
-      default:        abort($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (cases[i]) begin
+      if (i > 0) next_case(cases[i]);
+      case (cases[i])
+        "workload":         run_workload();
+        "vectors":          run_vectors();
+        "segments":         run_segments();
+        "halving":          run_halving();
+        "protocol":         run_protocol();
+        "backpressure":     run_backpressure();
+        "ring":             run_ring();
+        "core_reset":       run_core_reset();
+        "egress_reset":     run_egress_reset();
+        "ring_reset":       run_ring_reset();
+        "ring_counts":      run_ring_counts();
+        "ring_ready":       run_ring_ready();
+        "level_full":       run_level_full();
+        "level_core_reset": run_level_core_reset();
+        "level_ring_reset": run_level_ring_reset();
+        "ident":            run_ident();
+        default:            abort($sformatf("unknown test %s", cases[i]));
+      endcase
+    end
     finish_run();
   end
 
--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -1195,18 +1195,51 @@
   `include "lane_fetch_tests.svh"
 
   // ===========================================================================
+  // Cases of one run
+  // ===========================================================================
+  // A run can name several cases, separated by commas. Each case after the
+  // first starts from the settings of power-up, with the traffic drained and
+  // both resets applied together.
+  function automatic void split_cases(string list, output string cases [$]);
+    int start;
+
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        cases.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  task automatic next_case(string name);
+    gap_percent    = 0;
+    send_pause     = 0;
+    grant_percent  = 100;
+    grants_stopped = 0;
+    wait_idle($sformatf("before %s", name));
+    fork
+      core_reset(RESET_CYCLES);
+      ring_reset(17);
+    join
+    $display("case %s from cycle %0d", name, cycle);
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin
     longint limit_cycles;
+    string  cases [$];
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
+    split_cases(test_name, cases);
     foreach (files[s]) files[s] = new();
     clear_model();
 
-    limit_cycles = 100000;
+    limit_cycles = 100000 * cases.size();
     fork
       begin
         #(real'(limit_cycles) * period_ns);
@@ -1218,22 +1251,25 @@
     ring_rst_n   = 1'b1;
     ring_release = ring_cycle;
 
-    case (test_name)
-      "credits":    run_credits();
-      "records":    run_records();
-      "halving":    run_halving();
-      "reuse":      run_reuse();
-      "cut":        run_cut();
-      "throughput": run_throughput();
-      "grant":      run_grant();
-      "ring":       run_ring();
-      "resets":     run_resets();
-      "fetch":      run_fetch();
-      "empty_close": run_empty_close();
-      "ring_pass":  run_ring_pass();
-      "level_edge": run_level_edge();
-      default:      abort($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (cases[i]) begin
+      if (i > 0) next_case(cases[i]);
+      case (cases[i])
+        "credits":     run_credits();
+        "records":     run_records();
+        "halving":     run_halving();
+        "reuse":       run_reuse();
+        "cut":         run_cut();
+        "throughput":  run_throughput();
+        "grant":       run_grant();
+        "ring":        run_ring();
+        "resets":      run_resets();
+        "fetch":       run_fetch();
+        "empty_close": run_empty_close();
+        "ring_pass":   run_ring_pass();
+        "level_edge":  run_level_edge();
+        default:       abort($sformatf("unknown test %s", cases[i]));
+      endcase
+    end
     finish_run();
   end
 
