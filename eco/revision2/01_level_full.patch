Revision 2: LEVEL bit 31 reads 1 from the first time the buffer holds 128
entries until the next core reset. Bits 30:8 stay 0.

--- a/rtl/digest_lane.sv
+++ b/rtl/digest_lane.sv
@@ -423,6 +423,22 @@
     end
   end
 
+  // The buffer holds at most 128 entries, so bit 7 of the level is set only
+  // when it is full. The flag is read ORed with that bit, so that a fetch
+  // which samples 128 entries samples the flag from the same cycle.
+  logic buffer_filled;
+  logic level_full;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      buffer_filled <= 1'b0;
+    end else if (level_seen[ENTRY_BITS]) begin
+      buffer_filled <= 1'b1;
+    end
+  end
+
+  assign level_full = buffer_filled || level_seen[ENTRY_BITS];
+
   logic [5:0]  status_addr;
   logic [31:0] status_data;
 
@@ -433,7 +449,7 @@
       REG_LANE_RECORDS  : status_data = records;
       REG_LANE_HALVINGS : status_data = halving_total;
       REG_LANE_CUT      : status_data = cuts;
-      REG_LANE_LEVEL    : status_data = 32'(level_seen);
+      REG_LANE_LEVEL    : status_data = {level_full, 31'(level_seen)};
       default           : status_data = '0;
     endcase
   end
