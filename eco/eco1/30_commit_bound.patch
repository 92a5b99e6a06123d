# ==============================================================================
# 30_commit_bound.patch   ECO 1: testbench holds commits to the latency bound
# ==============================================================================

diff --git a/model/gen_cases.py b/model/gen_cases.py
index f2224f4..a363b17 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -994,13 +994,11 @@ def gen_terminate(path, seed):
 
     sc.comment("a due commit of a high ray while sixteen lower rays of its slice commit and reopen")
     # Rule 8 lets a commit leave once it is due, so no other due commit may hold it
-    # back for good. The bound below stands for that over the length of this block.
+    # back for good. The testbench holds every commit here to the commit latency bound.
     sc.set("active", 1024)
     sc.set("per_life", 1)
-    sc.set("commit_wait", 500)
     commit_behind_reopens(sc, 0, 100, 16, 20)
     sc.run()
-    sc.set("commit_wait", 0)
     sc.check_counters()
     sc.write(path)
 
diff --git a/tb/ahq_bench.sv b/tb/ahq_bench.sv
index bfafda5..831da65 100644
--- a/tb/ahq_bench.sv
+++ b/tb/ahq_bench.sv
@@ -89,6 +89,25 @@ module ahq_bench (
   localparam int RULE10_DEADLINE = 8;
   localparam int RULE10_QUIET    = 12;
 
+  localparam int LIST_SLOTS        = 8;
+  localparam int STATION_SLICE     = 4;
+  localparam int RESULT_LOOKBACK   = 12;
+  localparam int INPUT_LOOKBACK    = 16;
+  localparam int ROW_WAIT          = 10;
+  localparam int ROWS_AHEAD        = 3;
+  localparam int HISTORY           = 65536;
+  localparam int EVENT_COMMIT      = 0;
+  localparam int EVENT_RESULT      = 1;
+  localparam int EVENT_INPUT       = 2;
+  localparam int EVENT_WAIT        = 3;
+  localparam int EVENT_ROW_ONLY    = 4;
+  localparam int EVENT_ALL_COMMITS = 64;
+  localparam int EVENT_STALL       = 65;
+  localparam int EVENT_ALL_RESULTS = 66;
+  localparam int EVENT_ROWS        = 67;
+  localparam int EVENT_ANY_WAIT    = 68;
+  localparam int EVENT_KINDS       = 69;
+
   typedef struct {
     int      ray;
     int      slot;
@@ -151,7 +170,6 @@ module ahq_bench (
   int      result_wait_max;
   int      count_stalled_finish;
   int      watchdog_cycles;
-  int      commit_wait;
   int      verbose;
   int      trace_ray;
 
@@ -177,7 +195,14 @@ module ahq_bench (
   int           life_cand_first [MAX_LIVES];
   int           life_cands      [MAX_LIVES];
   longint       life_next_time  [MAX_LIVES];
-  longint       life_due_at     [MAX_LIVES];
+  longint       life_finish_at  [MAX_LIVES];
+  longint       life_result_at  [MAX_LIVES];
+  bit           life_finish_past [MAX_LIVES];
+  int           life_last_results [MAX_LIVES];
+  bit           life_shown      [MAX_LIVES];
+  bit           life_open_waits [MAX_LIVES];
+  int           life_occupancy  [MAX_LIVES];
+  int           life_full_waits [MAX_LIVES];
 
   int           op_kind   [MAX_OPS];
   logic [31:0]  op_tmax   [MAX_OPS];
@@ -187,6 +212,7 @@ module ahq_bench (
   logic [127:0] cand_data       [MAX_CANDS];
   bit           cand_taken      [MAX_CANDS];
   bit           cand_dispatched [MAX_CANDS];
+  bit           cand_full_wait  [MAX_CANDS];
   longint       cand_taken_at   [MAX_CANDS];
 
   int           ray_life       [RAYS];
@@ -270,9 +296,24 @@ module ahq_bench (
   int      early_opens_stalled;
   int      early_swapped;
   int      early_opens_next;
-  int      commit_wait_longest;
   bit      commits_held;
 
+  int      event_sum [EVENT_KINDS][HISTORY];
+  int      event_now [EVENT_KINDS];
+  bit      commit_shown [2];
+  int      slice_open_waits [8];
+  int      slice_full_waits [8];
+  int      bound_checked;
+  int      bound_least;
+  string   bound_least_text;
+  int      bound_cancelled;
+  int      bound_waited;
+  int      bound_undue;
+  int      bound_by_result;
+  int      bound_by_finish;
+  bit [7:0] row_slices;
+  longint  slice_drained [8];
+
   bit      prev_dispatch_hold;
   logic [140:0] prev_dispatch_data;
   bit      prev_commit_hold [2];
@@ -423,6 +464,20 @@ module ahq_bench (
     // output stability
     check_stable(dispatch_taken, commit_taken);
 
+    // commits reaching the ports
+    for (k = 0; k < 2; k++) begin
+      if (!rst_n) begin
+        commit_shown[k] = 1'b0;
+      end else if (k == 0) begin
+        if (commit0_valid && !commit_shown[0]) show_commit(0, commit0_data);
+        commit_shown[0] = commit0_valid && !commit_taken[0];
+      end else begin
+        if (commit1_valid && !commit_shown[1]) show_commit(1, commit1_data);
+        commit_shown[1] = commit1_valid && !commit_taken[1];
+      end
+    end
+    if (rst_n && ((commit0_valid && !cr_q[0]) || (commit1_valid && !cr_q[1]))) event_now[EVENT_STALL]++;
+
     // commits, dispatches, results, rows
     for (k = 0; k < 2; k++) begin
       if (commit_taken[k]) take_commit(k == 0 ? commit0_data : commit1_data);
@@ -430,6 +485,8 @@ module ahq_bench (
     if (dispatch_taken) take_dispatch(dispatch_data);
     for (k = 0; k < 2; k++) begin
       if (result_taken[k]) begin
+        event_now[event_index(EVENT_RESULT, slice_of(res_item[k].ray))]++;
+        event_now[EVENT_ALL_RESULTS]++;
         take_result(k, result_taken[0] && result_taken[1]);
         any_result = 1'b1;
       end
@@ -477,6 +534,7 @@ module ahq_bench (
     drive_results();
     drive_readies();
 
+    close_cycle_events();
     cycle++;
   end
 
@@ -526,6 +584,13 @@ module ahq_bench (
     prev_dispatch_hold = 1'b0;
     prev_commit_hold[0] = 1'b0;
     prev_commit_hold[1] = 1'b0;
+    commit_shown[0] = 1'b0;
+    commit_shown[1] = 1'b0;
+    for (k = 0; k < 8; k++) begin
+      slice_open_waits[k] = 0;
+      slice_full_waits[k] = 0;
+      slice_drained[k] = -1;
+    end
   endtask
 
   function automatic void clear_seen();
@@ -571,6 +636,17 @@ module ahq_bench (
     return {96'b0, INFINITY};
   endfunction
 
+  // the commits of two lives of one ray may leave in either order
+  function automatic int commit_life(int ray, logic [127:0] record);
+    int life;
+    life = ray_life[ray];
+    if (ray_prev_life[ray] < 0) return life;
+    if (life >= 0 && life_finished[life] && !life_committed[life]
+        && record !== expected_commit(ray_prev_life[ray]) && record === expected_commit(life))
+      return life;
+    return ray_prev_life[ray];
+  endfunction
+
   function automatic void take_commit(logic [137:0] data);
     int ray;
     int life;
@@ -579,19 +655,9 @@ module ahq_bench (
     logic [127:0] expected;
     ray = int'(data[137:128]);
     record = data[127:0];
-    life = ray_life[ray];
-    previous = 1'b0;
-    // the commits of two lives of one ray may leave in either order
-    if (ray_prev_life[ray] >= 0) begin
-      previous = 1'b1;
-      if (life >= 0 && life_finished[life] && !life_committed[life]
-          && record !== expected_commit(ray_prev_life[ray]) && record === expected_commit(life)) begin
-        previous = 1'b0;
-        early_swapped++;
-      end else begin
-        life = ray_prev_life[ray];
-      end
-    end
+    life = commit_life(ray, record);
+    previous = ray_prev_life[ray] >= 0 && life == ray_prev_life[ray];
+    if (ray_prev_life[ray] >= 0 && !previous) early_swapped++;
     seen_commits++;
     if (ray == trace_ray) $display("trace [%0d] commit ray %0d distance %h", cycle, ray, record[31:0]);
     if (life < 0) begin
@@ -603,12 +669,6 @@ module ahq_bench (
       return;
     end
     life_committed[life] = 1'b1;
-    if (commit_wait > 0 && life_due_at[life] >= 0) begin
-      if (int'(cycle - life_due_at[life]) > commit_wait_longest) commit_wait_longest = int'(cycle - life_due_at[life]);
-      if (cycle - life_due_at[life] > longint'(commit_wait))
-        fail($sformatf("commit of ray %0d (life %0d) taken %0d cycles after it was due, bound %0d", ray, life,
-                       cycle - life_due_at[life], commit_wait));
-    end
     if (life_expect[life] == EXPECT_NONE) begin
       fail($sformatf("commit of ray %0d (life %0d), whose open was dropped", ray, life));
     end else begin
@@ -643,6 +703,225 @@ module ahq_bench (
     if (ray_life[life_ray[life]] == life) ray_life[life_ray[life]] = -1;
   endfunction
 
+  // --------------------------------------------------------------------------
+  // Commit latency bound
+  // --------------------------------------------------------------------------
+  // Port events are kept as running sums over the last HISTORY cycles, so the
+  // count in a window of cycles is the difference of two sums.
+  function automatic int event_index(int kind, int slice);
+    return slice * 8 + kind;
+  endfunction
+
+  function automatic int event_sum_at(int index, longint at);
+    if (at < 0) return 0;
+    return event_sum[index][int'(at % HISTORY)];
+  endfunction
+
+  function automatic int events_in(int index, longint first, longint last);
+    if (last < first) return 0;
+    return event_sum_at(index, last) - event_sum_at(index, first - 1);
+  endfunction
+
+  function automatic void close_cycle_events();
+    int slot;
+    slot = int'(cycle % HISTORY);
+    for (int k = 0; k < 8; k++) begin
+      if (slice_open_waits[k] > 0 || slice_full_waits[k] > 0) begin
+        event_now[event_index(EVENT_WAIT, k)]++;
+        event_now[EVENT_ANY_WAIT] = 1;
+      end
+      if (row_slices == 8'(1 << k)) event_now[event_index(EVENT_ROW_ONLY, k)]++;
+    end
+    if (row_slices != 0) event_now[EVENT_ROWS]++;
+    row_slices = '0;
+    for (int e = 0; e < EVENT_KINDS; e++) begin
+      event_sum[e][slot] = event_sum_at(e, cycle - 1) + event_now[e];
+      event_now[e] = 0;
+    end
+  endfunction
+
+  // Only an ignore surely frees a slot as seen from the ports, so the count
+  // below is an upper bound on the list's entries. A candidate that may find
+  // its list full may wait at the head of the input queue until it is inserted.
+  function automatic void note_list_entry(int life, int cand);
+    if (malformed_distance(cand_data[cand][31:0])) return;
+    if (life_has_tmax[life] && cand_data[cand][30:0] >= life_tmax[life][30:0]) return;
+    if (life_occupancy[life] >= LIST_SLOTS) begin
+      cand_full_wait[cand] = 1'b1;
+      if (life_full_waits[life] == 0) slice_full_waits[slice_of(life_ray[life])]++;
+      life_full_waits[life]++;
+    end
+    life_occupancy[life]++;
+  endfunction
+
+  function automatic void end_full_wait(int life, int count);
+    int slice;
+    if (count <= 0 || life_full_waits[life] <= 0) return;
+    slice = slice_of(life_ray[life]);
+    life_full_waits[life] -= count;
+    if (life_full_waits[life] <= 0) begin
+      life_full_waits[life] = 0;
+      if (slice_full_waits[slice] > 0) slice_full_waits[slice]--;
+    end
+  endfunction
+
+  // An open for a ray whose commit has not reached a port may wait at the head
+  // of the input queue until that commit has left the slice.
+  function automatic void note_open_behind_commit(int ray);
+    int previous;
+    previous = ray_prev_life[ray];
+    if (previous < 0 || life_shown[previous] || life_open_waits[previous]) return;
+    life_open_waits[previous] = 1'b1;
+    slice_open_waits[slice_of(ray)]++;
+  endfunction
+
+  // An undispatched candidate below t-max may have been the ray's last offer,
+  // cancelled and then dropped in the batch former in a cycle that the ports
+  // do not show.
+  function automatic bit may_hold_cancelled_offer(int life);
+    int cand;
+    for (int i = 0; i < life_cands[life]; i++) begin
+      cand = life_cand_first[life] + i;
+      if (!cand_taken[cand] || cand_dispatched[cand] || malformed_distance(cand_data[cand][31:0])) continue;
+      if (life_has_tmax[life] && cand_data[cand][30:0] >= life_tmax[life][30:0]) continue;
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void show_commit(int port, logic [137:0] data);
+    int ray;
+    int slice;
+    int life;
+    ray = int'(data[137:128]);
+    slice = slice_of(ray);
+    event_now[event_index(EVENT_COMMIT, slice)]++;
+    event_now[EVENT_ALL_COMMITS]++;
+    life = commit_life(ray, data[127:0]);
+    if (life < 0 || life_shown[life] || life_state[life] == LIFE_LOST) return;
+    life_shown[life] = 1'b1;
+    if (life_open_waits[life]) begin
+      life_open_waits[life] = 1'b0;
+      if (slice_open_waits[slice] > 0) slice_open_waits[slice]--;
+    end
+    end_full_wait(life, life_full_waits[life]);
+    check_commit_bound(port, life, data[127:0]);
+  endfunction
+
+  // Bytownite-AHQ interface, section 7.2. A commit is held to the bound of
+  // each transfer that it waits for, the ray's last result and its finish,
+  // and the larger bound applies. Every term counts port events up to the
+  // cycle before the commit is seen.
+  function automatic int result_bound(int slice, longint due, int own, output string terms);
+    bit station;
+    int a;
+    int r;
+    int c;
+    int s;
+    station = slice >= STATION_SLICE;
+    a = events_in(event_index(EVENT_COMMIT, slice), due - RESULT_LOOKBACK, cycle - 1);
+    r = events_in(event_index(EVENT_RESULT, slice), due - RESULT_LOOKBACK, cycle - 1) - own;
+    c = events_in(EVENT_ALL_COMMITS, due - RESULT_LOOKBACK, cycle - 1) - a;
+    s = events_in(EVENT_STALL, due - RESULT_LOOKBACK, cycle - 1);
+    terms = $sformatf("L %0d a %0d r %0d c %0d s %0d", station ? 16 : 15, a, r, c, s);
+    return (station ? 16 : 15) + (station ? 6 : 5) * a + 2 * r + 2 * c + s;
+  endfunction
+
+  function automatic int finish_bound(int slice, longint due, output string terms);
+    bit station;
+    int a;
+    int r;
+    int c;
+    int s;
+    int i;
+    int q;
+    int d;
+    int w;
+    station = slice >= STATION_SLICE;
+    a = events_in(event_index(EVENT_COMMIT, slice), due - RESULT_LOOKBACK, cycle - 1);
+    r = events_in(event_index(EVENT_RESULT, slice), due - RESULT_LOOKBACK, cycle - 1);
+    c = events_in(EVENT_ALL_COMMITS, due - RESULT_LOOKBACK, cycle - 1) - a;
+    s = events_in(EVENT_STALL, due - RESULT_LOOKBACK, cycle - 1);
+    i = events_in(event_index(EVENT_INPUT, slice), due - INPUT_LOOKBACK, due) - 1;
+    q = events_in(EVENT_ALL_RESULTS, due - RESULT_LOOKBACK, cycle - 1) - r;
+    d = events_in(EVENT_ROWS, due - INPUT_LOOKBACK, due - 1) -
+        events_in(event_index(EVENT_ROW_ONLY, slice), due - INPUT_LOOKBACK, due - 1);
+    if (d > ROWS_AHEAD) d = ROWS_AHEAD;
+    w = ROW_WAIT * d + q + c;
+    terms = $sformatf("L %0d a %0d r %0d c %0d s %0d i %0d w %0d", station ? 20 : 18, a, r, c, s, i, w);
+    return (station ? 20 : 18) + (station ? 6 : 5) * a + 2 * r + 2 * c + s + i + w;
+  endfunction
+
+  function automatic void check_commit_bound(int port, int life, logic [127:0] record);
+    int ray;
+    int slice;
+    bit ended;
+    bit by_finish;
+    longint due;
+    longint result_at;
+    longint finish_at;
+    int latency;
+    int bound;
+    int other;
+    string terms;
+    string other_terms;
+    ray = life_ray[life];
+    slice = slice_of(ray);
+    ended = record[49:48] == 2'd2 && record[31:0] != INFINITY;
+    result_at = life_result_at[life];
+    finish_at = ended || life_finish_past[life] ? -1 : life_finish_at[life];
+    if ((!ended && life_finish_at[life] < 0) || (result_at < 0 && finish_at < 0)) begin
+      bound_undue++;
+      return;
+    end
+    due = (result_at >= 0 && (finish_at < 0 || result_at < finish_at)) ? result_at : finish_at;
+    if (cycle - due + INPUT_LOOKBACK + 2 > HISTORY) begin
+      fail($sformatf("commit of ray %0d came %0d cycles after its due transfer, beyond the event history",
+                     ray, cycle - due));
+      return;
+    end
+
+    // cases without a bound
+    if (may_hold_cancelled_offer(life)) begin
+      bound_cancelled++;
+      return;
+    end
+    if (finish_at >= 0 && events_in(EVENT_ANY_WAIT, finish_at - INPUT_LOOKBACK, cycle - 1) > 0) begin
+      bound_waited++;
+      return;
+    end
+
+    // the larger of the two bounds
+    bound = -1;
+    by_finish = 1'b0;
+    if (result_at >= 0) bound = result_bound(slice, result_at, 1, terms);
+    if (finish_at >= 0) begin
+      other = finish_bound(slice, finish_at, other_terms);
+      if (result_at < 0 || finish_at + other > result_at + bound) begin
+        bound = other;
+        terms = other_terms;
+        by_finish = 1'b1;
+      end
+    end
+    due = by_finish ? finish_at : result_at;
+    latency = int'(cycle - due);
+    if (by_finish) bound_by_finish++;
+    else bound_by_result++;
+
+    bound_checked++;
+    if (bound - latency < bound_least) begin
+      bound_least = bound - latency;
+      bound_least_text = $sformatf("ray %0d slice %0d, %0d cycles after the %s in cycle %0d, bound %0d (%s)",
+                                   ray, slice, latency, by_finish ? "finish" : "result", due, bound, terms);
+    end
+    if (ray == trace_ray)
+      $display("trace [%0d] commit ray %0d on port %0d, %0d cycles after the %s in cycle %0d, bound %0d (%s)",
+               cycle, ray, port, latency, by_finish ? "finish" : "result", due, bound, terms);
+    if (latency > bound)
+      fail($sformatf("commit of ray %0d (life %0d, slice %0d) reached port %0d %0d cycles after the %s in cycle %0d, over the bound of %0d (%s)",
+                     ray, life, slice, port, latency, by_finish ? "finish" : "result", due, bound, terms));
+  endfunction
+
   // --------------------------------------------------------------------------
   // Dispatch and the shader model
   // --------------------------------------------------------------------------
@@ -696,6 +975,12 @@ module ahq_bench (
 
     cand_dispatched[cand] = 1'b1;
     life_dispatches[life]++;
+    if (cand_taken_at[cand] > slice_drained[slice_of(life_ray[life])])
+      slice_drained[slice_of(life_ray[life])] = cand_taken_at[cand];
+    if (cand_full_wait[cand]) begin
+      cand_full_wait[cand] = 1'b0;
+      end_full_wait(life, 1);
+    end
     if (life_waiting[life] > 0) begin
       life_waiting[life]--;
       if (life_waiting[life] == 0) lives_waiting--;
@@ -771,7 +1056,15 @@ module ahq_bench (
       return;
     end
     slot_out[item.ray*8+item.slot] = 1'b0;
-    mark_due(item.life);
+    if (life_result_at[item.life] == cycle) begin
+      life_last_results[item.life]++;
+    end else begin
+      life_result_at[item.life] = cycle;
+      life_last_results[item.life] = 1;
+    end
+    life_finish_past[item.life] = life_finish_at[item.life] >= 0 &&
+                                  slice_drained[slice_of(life_ray[item.life])] > life_finish_at[item.life];
+    if (item.kind == 0) life_occupancy[item.life]--;
     if (item.kind == 1 || item.kind == 2) begin
       cand = item.cand;
       prune.life = item.life;
@@ -801,6 +1094,9 @@ module ahq_bench (
       life = row_cand_life[k];
       cand_taken[op_cand[op]] = 1'b1;
       cand_taken_at[op_cand[op]] = cycle;
+      event_now[event_index(EVENT_INPUT, slice_of(life_ray[life]))]++;
+      row_slices[slice_of(life_ray[life])] = 1'b1;
+      note_list_entry(life, op_cand[op]);
       if (life_ray[life] == trace_ray)
         $display("trace [%0d] ingress%0d ray %0d candidate %0d distance %h kind %0d", cycle, k, life_ray[life],
                  int'(cand_data[op_cand[op]][63:50]), cand_data[op_cand[op]][31:0], cand_data[op_cand[op]][49:48]);
@@ -813,6 +1109,9 @@ module ahq_bench (
       op = row_ray_op_index;
       life = row_ray_life;
       if (!present(life_ray[life])) seen_absent_ops++;
+      event_now[event_index(EVENT_INPUT, slice_of(life_ray[life]))]++;
+      row_slices[slice_of(life_ray[life])] = 1'b1;
+      if (op_kind[op] == OP_OPEN) note_open_behind_commit(life_ray[life]);
       if (life_ray[life] == trace_ray)
         $display("trace [%0d] ray port %s ray %0d", cycle, op_kind[op] == OP_OPEN ? "open" : "finish", life_ray[life]);
       if (op_kind[op] == OP_OPEN && !life_opened[life] && legal_tmax(op_tmax[op])) begin
@@ -823,25 +1122,16 @@ module ahq_bench (
           if (commits_held) early_opens_stalled++;
         end
       end
-      if (op_kind[op] == OP_FINISH && life_opened[life]) life_finished[life] = 1'b1;
+      if (op_kind[op] == OP_FINISH && life_opened[life] && !life_finished[life]) begin
+        life_finished[life] = 1'b1;
+        life_finish_at[life] = cycle;
+      end
       note_op_taken(life);
     end
     row_pending = 1'b0;
     row_wait = 0;
   endfunction
 
-  // A life is due to commit once all its ops are taken and every dispatch the
-  // model expects has been answered. Lives whose dispatch count the model
-  // leaves open are not timed.
-  function automatic void mark_due(int life);
-    int ray;
-    if (commit_wait <= 0 || life < 0 || life_due_at[life] >= 0 || life_committed[life]) return;
-    if (life_taken[life] != life_ops[life] || life_ndisp[life] < 0 || life_dispatches[life] != life_ndisp[life]) return;
-    ray = life_ray[life];
-    for (int s = 0; s < 8; s++) if (slot_out[ray*8+s]) return;
-    life_due_at[life] = cycle;
-  endfunction
-
   function automatic void note_op_taken(int life);
     int slice;
     slice = slice_of(life_ray[life]);
@@ -849,7 +1139,6 @@ module ahq_bench (
     last_ingress[slice] = cycle;
     last_ingress_any = cycle;
     life_taken[life]++;
-    mark_due(life);
     if (life_taken[life] == life_ops[life] && life_state[life] != LIFE_LOST) begin
       if (life_committed[life] || life_expect[life] == EXPECT_NONE) finish_life(life);
       else if (early_open != 0) open_early(life);
@@ -1656,6 +1945,7 @@ module ahq_bench (
     cand_data[PROBE_CAND] = {32'h5EED_0001, 32'(PROBE_LIFE), 14'd0, 2'd0, 16'h7777, 32'h3F80_0000};
     cand_taken[PROBE_CAND] = 1'b0;
     cand_dispatched[PROBE_CAND] = 1'b0;
+    cand_full_wait[PROBE_CAND] = 1'b0;
     probe_dispatch_at = -1;
     run_block(PROBE_LIFE, PROBE_LIFE);
     latency = int'(probe_dispatch_at - cand_taken_at[PROBE_CAND]);
@@ -1677,7 +1967,14 @@ module ahq_bench (
     life_waiting[life] = 0;
     life_next_time[life] = 0;
     life_terminates[life] = 1'b0;
-    life_due_at[life] = -1;
+    life_finish_at[life] = -1;
+    life_result_at[life] = -1;
+    life_finish_past[life] = 1'b0;
+    life_last_results[life] = 0;
+    life_shown[life] = 1'b0;
+    life_open_waits[life] = 1'b0;
+    life_occupancy[life] = 0;
+    life_full_waits[life] = 0;
   endfunction
 
   // --------------------------------------------------------------------------
@@ -1740,6 +2037,7 @@ module ahq_bench (
         cand_data[cand_total] = value;
         cand_taken[cand_total] = 1'b0;
         cand_dispatched[cand_total] = 1'b0;
+        cand_full_wait[cand_total] = 1'b0;
         if (value[49:48] == 2'd2) life_terminates[id] = 1'b1;
         cand_total++;
         life_cands[id]++;
@@ -1780,7 +2078,6 @@ module ahq_bench (
       "result_wait_max":      result_wait_max = value;
       "count_stalled_finish": count_stalled_finish = value;
       "watchdog":             watchdog_cycles = value;
-      "commit_wait":          commit_wait = value;
       default: fail({"unknown knob ", name});
     endcase
   endtask
@@ -1852,7 +2149,6 @@ module ahq_bench (
     result_wait_max = 0;
     count_stalled_finish = 0;
     watchdog_cycles = 20000;
-    commit_wait = 0;
     verbose = 0;
     trace_ray = -1;
     void'($value$plusargs("verbose=%d", verbose));
@@ -1890,8 +2186,24 @@ module ahq_bench (
     early_opens_stalled = 0;
     early_swapped = 0;
     early_opens_next = 0;
-    commit_wait_longest = 0;
     commits_held = 1'b0;
+    commit_shown[0] = 1'b0;
+    commit_shown[1] = 1'b0;
+    for (k = 0; k < 8; k++) begin
+      slice_open_waits[k] = 0;
+      slice_full_waits[k] = 0;
+      slice_drained[k] = -1;
+    end
+    for (k = 0; k < EVENT_KINDS; k++) event_now[k] = 0;
+    bound_checked = 0;
+    bound_least = 1 << 30;
+    bound_least_text = "";
+    bound_cancelled = 0;
+    bound_waited = 0;
+    bound_undue = 0;
+    bound_by_result = 0;
+    bound_by_finish = 0;
+    row_slices = '0;
     prev_dispatch_hold = 1'b0;
     prev_commit_hold[0] = 1'b0;
     prev_commit_hold[1] = 1'b0;
@@ -2092,8 +2404,11 @@ module ahq_bench (
              rule10_checked, rule10_latest);
     $display("stalled rows with a last candidate and its finish: %0d, results while dispatch_ready low: %0d, stale results: %0d",
              stalled_finish_rows, results_while_low, stale_results);
-    if (commit_wait_longest > 0)
-      $display("commit wait: longest %0d cycles from due to taken", commit_wait_longest);
+    $display("commit bound: %0d commits checked (%0d after a result, %0d after a finish), not checked %0d with an undispatched candidate, %0d near an input queue wait, %0d without a due transfer",
+             bound_checked, bound_by_result, bound_by_finish, bound_cancelled, bound_waited, bound_undue);
+    if (bound_checked > 0) $display("commit bound: least margin %0d cycles, %s", bound_least, bound_least_text);
+    $display("FIGURE commit_bound_checked %0d", bound_checked);
+    if (bound_checked > 0) $display("FIGURE commit_bound_margin %0d", bound_least);
     if (early_opens > 0)
       $display("opens ahead of the commit of the life before: %0d, %0d in the cycle after its finish, %0d with commits held, %0d commits in the other order",
                early_opens, early_opens_next, early_opens_stalled, early_swapped);
diff --git a/tests/cases/terminate.txt b/tests/cases/terminate.txt
index 1555720..8f2d6a3 100644
--- a/tests/cases/terminate.txt
+++ b/tests/cases/terminate.txt
@@ -16598,7 +16598,6 @@ expect_early_opens 810 786 12
 # a due commit of a high ray while sixteen lower rays of its slice commit and reopen
 set active 1024
 set per_life 1
-set commit_wait 500
 life 3210 100 0 0 0 2
 W 40
 O 7f800000
@@ -17565,7 +17564,6 @@ life 3530 15 0 0 0 2
 O 7f800000
 F
 run
-set commit_wait 0
 snapshot
 counter 0 682
 counter 1 0
