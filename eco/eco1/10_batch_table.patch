# ==============================================================================
# 10_batch_table.patch   ECO 1: displacement keeps batches free for new keys
# ==============================================================================

diff --git a/rtl/ahq_batch_table.sv b/rtl/ahq_batch_table.sv
index 4382bb5..6daa8db 100644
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
@@ -182,7 +183,6 @@ module ahq_batch_table
   logic                  move_close_any;
   logic                  timeout_push;
   logic [BATCHES-1:0]    close_now;
-  logic [BATCH_BITS-1:0] move_close_index;
   logic [BATCH_BITS-1:0] oldest_index;
   logic [BATCH_BITS-1:0] timeout_index;
 
@@ -193,23 +193,44 @@ module ahq_batch_table
 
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
+  // cycle already closes one, so it takes precedence. A displacement therefore
+  // never meets a timeout, and the queue's push logic below is written without
+  // the displacement, which keeps the match stage off those paths.
+  localparam int OPEN_LIMIT = BATCHES - RESERVE;
+
+  logic [BATCH_BITS:0] open_count;
+  logic                open_full;
+
+  // The open batches are counted in a register, one up for each opening and
+  // one down for each close, because adding up the open bits ahead of the
+  // match stage's decision left no time for the closing logic.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      open_count <= '0;
+    end else begin
+      open_count <= open_count + (BATCH_BITS + 1)'(open_new) - (BATCH_BITS + 1)'(move_close_any) - (BATCH_BITS + 1)'(timeout_push);
+    end
+  end
+
+  assign open_full      = open_count >= (BATCH_BITS + 1)'(OPEN_LIMIT);
+  assign oldest_close   = open_new && open_full && !timeout_any;
   assign move_close     = move_full ? key_match : (oldest_close ? oldest : '0);
   assign move_close_any = move_full || oldest_close;
-  assign timeout_push   = timeout_any && !(|(timeout_pick & move_close));
+  assign timeout_push   = timeout_any && !(move_full && |(timeout_pick & key_match));
   assign close_now      = move_close | timeout_pick;
 
   always_comb begin
@@ -221,8 +242,6 @@ module ahq_batch_table
     end
   end
 
-  assign move_close_index = move_full ? held_index : oldest_index;
-
   // ---------------------------------------------------------------------------
   // Closed batches in closing order
   // ---------------------------------------------------------------------------
@@ -245,12 +264,12 @@ module ahq_batch_table
       push_second <= 1'b0;
     end else begin
       push_first  <= move_close_any || timeout_push;
-      push_second <= move_close_any && timeout_push;
+      push_second <= move_full && timeout_push;
     end
   end
 
   always_ff @(posedge clk) begin
-    push_first_index  <= move_close_any ? move_close_index : timeout_index;
+    push_first_index  <= move_full ? held_index : (timeout_any ? timeout_index : oldest_index);
     push_second_index <= timeout_index;
   end
 
