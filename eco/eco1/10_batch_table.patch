# ==============================================================================
# 10_batch_table.patch   ECO 1: displacement keeps batches free for new keys
# ==============================================================================

diff --git a/rtl/ahq_batch_table.sv b/rtl/ahq_batch_table.sv
index 4382bb5..96c5b38 100644
--- a/rtl/ahq_batch_table.sv
+++ b/rtl/ahq_batch_table.sv
@@ -7,6 +7,7 @@ module ahq_batch_table
 #(
   parameter int BATCHES       = 32,
   parameter int BATCH_SIZE    = 16,
+  parameter int RESERVE       = 8,
   parameter int ADDRESS_BITS  = 8,
   parameter int TIMEOUT_BITS  = 16
 ) (
@@ -193,20 +194,35 @@ module ahq_batch_table
 
   always_comb begin
     for (int b = 0; b < BATCHES; b++) begin
-      oldest[b] = 1'b1;
+      oldest[b] = batch_open[b];
       for (int c = 0; c < BATCHES; c++) begin
         if (c < b) begin
-          oldest[b] = oldest[b] && !older_than[pair(c, b)];
+          oldest[b] = oldest[b] && (!batch_open[c] || !older_than[pair(c, b)]);
         end else if (c > b) begin
-          oldest[b] = oldest[b] && older_than[pair(b, c)];
+          oldest[b] = oldest[b] && (!batch_open[c] || older_than[pair(b, c)]);
         end
       end
     end
   end
 
-  // The oldest open batch closes only when every batch is open. A timeout in
-  // the same cycle already closes one, so it takes precedence.
-  assign oldest_close   = move_valid && !match_hit && !any_free && (&batch_open) && !timeout_any;
+  // An offer that opens a batch while OPEN_LIMIT are open displaces the oldest
+  // in the same cycle. The batches kept out of use give the displaced ones time
+  // to issue and be freed before a new key needs them. A timeout in the same
+  // cycle already closes one, so it takes precedence.
+  localparam int OPEN_LIMIT = BATCHES - RESERVE;
+
+  logic [BATCH_BITS:0] open_count;
+  logic                open_full;
+
+  always_comb begin
+    open_count = '0;
+    for (int b = 0; b < BATCHES; b++) begin
+      open_count = open_count + (BATCH_BITS + 1)'(batch_open[b]);
+    end
+  end
+
+  assign open_full      = open_count >= (BATCH_BITS + 1)'(OPEN_LIMIT);
+  assign oldest_close   = open_new && open_full && !timeout_any;
   assign move_close     = move_full ? key_match : (oldest_close ? oldest : '0);
   assign move_close_any = move_full || oldest_close;
   assign timeout_push   = timeout_any && !(|(timeout_pick & move_close));
