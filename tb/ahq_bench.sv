// ============================================================================
// ahq_bench.sv  Stimulus, shader model and scoreboard of the top testbench
// ============================================================================

`timescale 1ns/1ps

module ahq_bench (
  input  logic [3:0]   present_slices,
  output logic         clk,
  output logic         rst_n,
  output logic         ingress0_valid,
  input  logic         ingress0_ready,
  output logic [137:0] ingress0_data,
  output logic         ingress1_valid,
  input  logic         ingress1_ready,
  output logic [137:0] ingress1_data,
  output logic         ray_valid,
  input  logic         ray_ready,
  output logic         ray_op,
  output logic [9:0]   ray_id,
  output logic [31:0]  ray_tmax,
  input  logic         commit0_valid,
  output logic         commit0_ready,
  input  logic [137:0] commit0_data,
  input  logic         commit1_valid,
  output logic         commit1_ready,
  input  logic [137:0] commit1_data,
  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [140:0] dispatch_data,
  output logic         result0_valid,
  input  logic         result0_ready,
  output logic [14:0]  result0_data,
  output logic         result1_valid,
  input  logic         result1_ready,
  output logic [14:0]  result1_data,
  output logic         apb_pclk,
  output logic         apb_presetn,
  output logic         apb_psel,
  output logic         apb_penable,
  output logic         apb_pwrite,
  output logic [11:0]  apb_paddr,
  output logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr
);

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------
  localparam int MAX_LIVES = 8192;
  localparam int MAX_CANDS = 65536;
  localparam int MAX_OPS   = 98304;
  localparam int RAYS      = 1024;
  localparam int PROBE_LIFE = MAX_LIVES - 1;
  localparam int PROBE_CAND = MAX_CANDS - 1;
  localparam int PROBE_OP   = MAX_OPS - 3;
  localparam int PROBE_RAY  = 5;

  localparam int OP_OPEN   = 0;
  localparam int OP_CAND   = 1;
  localparam int OP_FINISH = 2;

  localparam int EXPECT_INFINITY = 0;
  localparam int EXPECT_HIT      = 1;
  localparam int EXPECT_NONE     = 2;

  localparam int LIFE_IDLE     = 0;
  localparam int LIFE_SENDING  = 1;
  localparam int LIFE_WAITING  = 2;
  localparam int LIFE_DONE     = 3;
  localparam int LIFE_LOST     = 4;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CONFIG   = 12'h004;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h008;
  localparam logic [31:0] ID_VALUE      = 32'h4148_5101;
  localparam logic [31:0] INFINITY      = 32'h7F80_0000;

  localparam int CNT_CAND_TAKEN     = 0;
  localparam int CNT_ABSENT_SLICE   = 2;
  localparam int CNT_RESULT_INVALID = 3;
  localparam int CNT_DISPATCHED     = 4;
  localparam int CNT_RESULT_TAKEN   = 7;
  localparam int CNT_RESULT_DROP    = 12;
  localparam int CNT_COMMIT         = 15;

  localparam int RULE10_DEADLINE = 8;
  localparam int RULE10_QUIET    = 12;

  localparam int SPACING_MIN   = 10;
  localparam int SPACING_READY = 5;

  localparam int LIST_SLOTS        = 8;
  localparam int STATION_SLICE     = 4;
  localparam int RESULT_LOOKBACK   = 12;
  localparam int INPUT_LOOKBACK    = 16;
  localparam int ROW_WAIT          = 10;
  localparam int ROWS_AHEAD        = 3;
  localparam int HISTORY           = 65536;
  localparam int EVENT_COMMIT      = 0;
  localparam int EVENT_RESULT      = 1;
  localparam int EVENT_INPUT       = 2;
  localparam int EVENT_WAIT        = 3;
  localparam int EVENT_ROW_ONLY    = 4;
  localparam int EVENT_ALL_COMMITS = 64;
  localparam int EVENT_STALL       = 65;
  localparam int EVENT_ALL_RESULTS = 66;
  localparam int EVENT_ROWS        = 67;
  localparam int EVENT_ANY_WAIT    = 68;
  localparam int EVENT_KINDS       = 69;

  typedef struct {
    int      ray;
    int      slot;
    int      kind;
    longint  due;
    bit      tracked;
    bit      stale;
    int      cand;
    int      life;
  } result_t;

  typedef struct {
    int      life;
    int      ray;
    int      distance;
    int      index;
    longint  taken;
    bit      armed;
  } prune_t;

  // --------------------------------------------------------------------------
  // Knobs
  // --------------------------------------------------------------------------
  real     period_ns;
  string   test_name;
  string   cases_dir;
  int      seed;
  int      core_reset_min;
  int      apb_reset_min;
  int      reset_latency;
  int      reset_output_latency;
  int      apb_reset_latency;

  int      dr_pct;
  int      dr_low_start;
  int      dr_low_len;
  int      cr_pct;
  int      cr_low_start;
  int      cr_low_len;
  int      early_open;
  int      in_pct;
  int      lat_min;
  int      lat_max;
  int      per_life;
  int      gap;
  int      active_max;
  int      junk_pct;
  int      stale_pct;
  int      junk_absent;
  int      hush_pct;
  int      hold;
  int      measure_ingress;
  int      measure_dispatch;
  int      measure_result;
  string   dispatch_figure;
  int      dispatch_goal;
  int      reset_kind;
  int      reset_at;
  int      apb_background;
  int      result_wait_max;
  int      config_at;
  int      config_value;
  int      dispatch_wait_max;
  int      count_stalled_finish;
  int      finish_held;
  int      watchdog_cycles;
  int      verbose;
  int      trace_ray;

  // --------------------------------------------------------------------------
  // Scenario storage
  // --------------------------------------------------------------------------
  int           life_ray        [MAX_LIVES];
  int           life_expect     [MAX_LIVES];
  int           life_index      [MAX_LIVES];
  int           life_ndisp      [MAX_LIVES];
  int           life_first_op   [MAX_LIVES];
  int           life_ops        [MAX_LIVES];
  int           life_next       [MAX_LIVES];
  int           life_taken      [MAX_LIVES];
  int           life_state      [MAX_LIVES];
  bit           life_committed  [MAX_LIVES];
  bit           life_finished   [MAX_LIVES];
  bit           life_opened     [MAX_LIVES];
  bit           life_terminates [MAX_LIVES];
  logic [31:0]  life_tmax       [MAX_LIVES];
  bit           life_has_tmax   [MAX_LIVES];
  int           life_dispatches [MAX_LIVES];
  int           life_cand_first [MAX_LIVES];
  int           life_cands      [MAX_LIVES];
  longint       life_next_time  [MAX_LIVES];
  longint       life_finish_at  [MAX_LIVES];
  longint       life_result_at  [MAX_LIVES];
  bit           life_finish_past [MAX_LIVES];
  int           life_last_results [MAX_LIVES];
  bit           life_shown      [MAX_LIVES];
  bit           life_open_waits [MAX_LIVES];
  int           life_occupancy  [MAX_LIVES];
  int           life_full_waits [MAX_LIVES];
  longint       life_dispatch_at [MAX_LIVES];
  bit           life_dispatch_settled [MAX_LIVES];

  int           op_kind   [MAX_OPS];
  logic [31:0]  op_tmax   [MAX_OPS];
  int           op_cand   [MAX_OPS];
  int           op_start  [MAX_OPS];

  logic [127:0] cand_data       [MAX_CANDS];
  bit           cand_taken      [MAX_CANDS];
  bit           cand_dispatched [MAX_CANDS];
  bit           cand_full_wait  [MAX_CANDS];
  longint       cand_taken_at   [MAX_CANDS];
  longint       cand_dispatched_at [MAX_CANDS];
  longint       cand_taken_order [MAX_CANDS];

  int           ray_life       [RAYS];
  int           ray_prev_life  [RAYS];
  longint       ray_finish_at  [RAYS];
  longint       ray_busy_until [RAYS];
  bit           slot_out       [RAYS*8];

  int      life_total;
  int      op_total;
  int      cand_total;
  longint  cands_taken_total;
  int      block_first;
  int      block_last;
  bit      engine_on;
  int      active_q [$];
  int      ray_lives [RAYS][$];
  int      ready_rays [$];
  result_t result_q [$];
  prune_t  prune_q [$];

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  longint  cycle;
  int      errors;
  int      rng_state;
  longint  last_progress;
  longint  run_start;

  bit      row_pending;
  bit      row_cand_valid [2];
  int      row_cand_op    [2];
  int      row_cand_life  [2];
  bit      row_ray_valid;
  int      row_ray_op_index;
  int      row_ray_life;
  bit      row_has_last_pair;
  int      row_wait;
  int      rr;

  bit      dr_q;
  bit      cr_q [2];
  bit      res_valid [2];
  result_t res_item  [2];
  int      res_wait  [2];

  int      hush_state;
  result_t hush_item;
  longint  hush_taken;
  longint  hush_pending_since;
  longint  hush_blocked_until;
  bit      released;
  longint  release_cycle;
  longint  last_dispatch_cycle;

  longint  last_result_cycle;
  longint  last_ingress_any;
  longint  last_ingress [8];
  longint  last_dr_low;

  bit      core_reset_active;
  int      core_reset_cycles;
  bit      core_abandoned;

  int      seen_cands;
  int      seen_dispatches;
  int      seen_results;
  int      seen_commits;
  int      seen_invalid;
  int      seen_closed_results;
  int      seen_absent_results;
  int      seen_absent_ops;
  int      stalled_finish_rows;
  int      rule10_checked;
  int      rule10_latest;
  bit      touched [8];
  int      ray_stale [RAYS];
  int      results_while_low;
  int      stale_results;
  int      early_opens;
  int      early_opens_stalled;
  int      early_swapped;
  int      early_opens_next;
  bit      commits_held;

  int      event_sum [EVENT_KINDS][HISTORY];
  int      event_now [EVENT_KINDS];
  bit      commit_shown [2];
  int      slice_open_waits [8];
  int      slice_full_waits [8];
  int      bound_checked;
  int      bound_least;
  string   bound_least_text;
  int      bound_cancelled;
  int      bound_waited;
  int      bound_undue;
  int      bound_by_result;
  int      bound_by_finish;
  bit [7:0] row_slices;
  longint  slice_drained [8];

  bit      prev_dispatch_hold;
  logic [140:0] prev_dispatch_data;
  bit      prev_commit_hold [2];
  logic [137:0] prev_commit_data [2];

  longint  window_ingress_start;
  int      window_ingress_count;
  int      window_ingress_short;
  longint  window_dispatch_start;
  int      window_dispatch_count;
  int      window_dispatch_short;
  int      window_dispatch_gaps [5];
  int      window_dispatch_run;
  longint  window_idle_waiting;
  int      life_waiting [MAX_LIVES];
  int      lives_waiting;
  int      window_result_count;
  int      window_result_short;
  bit      window_ingress_done;
  bit      window_dispatch_done;
  bit      window_result_done;

  int      wait_checked;
  int      wait_largest;
  string   wait_largest_text;

  int      spacing_checked;
  int      spacing_least;
  string   spacing_least_text;

  logic [31:0] snapshot [16];
  logic [31:0] marked   [16];

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic int rand32();
    int x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ int'(unsigned'(x) >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1) return 0;
    return int'(unsigned'(rand32()) % unsigned'(limit));
  endfunction

  function automatic void restart_random();
    rng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR [%0d] %s", cycle, text);
  endfunction

  function automatic bit malformed_distance(logic [31:0] bits);
    return bits[31] || (bits[30:23] == 8'hFF);
  endfunction

  function automatic bit legal_tmax(logic [31:0] bits);
    return !bits[31] && !((bits[30:23] == 8'hFF) && (bits[22:0] != 0));
  endfunction

  function automatic int slice_of(int ray);
    return (ray >> 7) & 7;
  endfunction

  function automatic bit present(int ray);
    return slice_of(ray) < int'(present_slices);
  endfunction

  function automatic bit later_in_order(int cand, int distance, int index);
    int d;
    int i;
    d = int'(cand_data[cand][30:0]);
    i = int'(cand_data[cand][63:50]);
    return (d > distance) || (d == distance && i > index);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    period_ns = 0.847;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #2.5 apb_pclk = ~apb_pclk;
  end

  // --------------------------------------------------------------------------
  // Run progress: one process owns every core-domain transfer
  // --------------------------------------------------------------------------
  always @(posedge clk) begin : core_side
    bit row_taken;
    bit dispatch_taken;
    bit commit_taken [2];
    bit result_taken [2];
    bit any_result;
    int k;

    for (k = 0; k < 8; k++) touched[k] = 1'b0;
    any_result = 1'b0;

    // reset window
    if (!rst_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    core_reset_active = (core_reset_cycles > reset_latency);

    row_taken      = row_pending && ingress0_ready;
    dispatch_taken = dispatch_valid && dr_q;
    commit_taken[0] = commit0_valid && cr_q[0];
    commit_taken[1] = commit1_valid && cr_q[1];
    result_taken[0] = res_valid[0] && result0_ready;
    result_taken[1] = res_valid[1] && result1_ready;

    if (cycle > 4 && (ingress0_ready !== ingress1_ready || ingress0_ready !== ray_ready))
      fail($sformatf("south ready outputs differ: %b %b %b", ingress0_ready, ingress1_ready, ray_ready));

    if (!rst_n) begin
      if (core_reset_active && (ingress0_ready || ingress1_ready || ray_ready || result0_ready || result1_ready))
        fail("a ready output is high while the core domain is in reset");
      if (core_reset_cycles > reset_output_latency && (dispatch_taken || commit_taken[0] || commit_taken[1]))
        fail($sformatf("an output transfer is taken while the core domain is in reset (edge %0d after rst_n fell, dispatch %b commit %b%b)",
                       core_reset_cycles, dispatch_taken, commit_taken[0], commit_taken[1]));
      if (core_reset_active && !core_abandoned) abandon_core_state();
      row_taken = 1'b0;
      dispatch_taken = 1'b0;
      commit_taken[0] = 1'b0;
      commit_taken[1] = 1'b0;
      result_taken[0] = 1'b0;
      result_taken[1] = 1'b0;
    end
    if (rst_n && core_abandoned && core_reset_cycles == 0) begin
      core_abandoned = 1'b0;
      clear_seen();
    end

    // output stability
    check_stable(dispatch_taken, commit_taken);

    // commits reaching the ports
    for (k = 0; k < 2; k++) begin
      if (!rst_n) begin
        commit_shown[k] = 1'b0;
      end else if (k == 0) begin
        if (commit0_valid && !commit_shown[0]) show_commit(0, commit0_data);
        commit_shown[0] = commit0_valid && !commit_taken[0];
      end else begin
        if (commit1_valid && !commit_shown[1]) show_commit(1, commit1_data);
        commit_shown[1] = commit1_valid && !commit_taken[1];
      end
    end
    if (rst_n && ((commit0_valid && !cr_q[0]) || (commit1_valid && !cr_q[1]))) event_now[EVENT_STALL]++;

    // commits, dispatches, results, rows
    for (k = 0; k < 2; k++) begin
      if (commit_taken[k]) take_commit(k == 0 ? commit0_data : commit1_data);
    end
    if (dispatch_taken) take_dispatch(dispatch_data);
    for (k = 0; k < 2; k++) begin
      if (result_taken[k]) begin
        event_now[event_index(EVENT_RESULT, slice_of(res_item[k].ray))]++;
        event_now[EVENT_ALL_RESULTS]++;
        take_result(k, result_taken[0] && result_taken[1]);
        any_result = 1'b1;
      end
    end
    if (row_taken) take_row();
    if (row_pending && !row_taken && rst_n) row_wait++;

    // rule 10 windows
    update_prune_windows(any_result);
    if (!dr_q) last_dr_low = cycle;
    if (any_result) last_result_cycle = cycle;
    if (!dr_q && dr_low_len > 0 && any_result) results_while_low++;

    // measurement windows
    measure(row_taken, dispatch_taken, result_taken);

    // result port wait
    for (k = 0; k < 2; k++) begin
      if (res_valid[k] && !result_taken[k] && !core_reset_active && rst_n) begin
        res_wait[k]++;
        if (result_wait_max > 0 && res_wait[k] == result_wait_max)
          fail($sformatf("result port %0d waited %0d cycles", k, result_wait_max));
      end else begin
        res_wait[k] = 0;
      end
    end

    if (row_taken || dispatch_taken || commit_taken[0] || commit_taken[1] || any_result)
      last_progress = cycle;
    // a stuck run ends here, so a hang costs seconds and not the run's time limit
    if (engine_on && cycle - last_progress > longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", watchdog_cycles));
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end

    if (verbose > 0 && cycle % 1000 == 0)
      $display("status [%0d] rst_n %b engine %b active %0d row %b/%b rays %b results %0d/%b%b commits %0d dispatches %0d",
               cycle, rst_n, engine_on, active_q.size(), row_pending, ingress0_ready, ray_ready,
               result_q.size(), res_valid[0], res_valid[1], seen_commits, seen_dispatches);


    // next drives
    drive_row();
    drive_results();
    drive_readies();

    close_cycle_events();
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Reset of the core domain as seen by the testbench
  // --------------------------------------------------------------------------
  task automatic abandon_core_state();
    int k;
    core_abandoned = 1'b1;
    for (int l = block_first; l <= block_last && engine_on; l++) begin
      if (life_state[l] != LIFE_DONE) life_state[l] = LIFE_LOST;
    end
    active_q.delete();
    ready_rays.delete();
    for (k = 0; k < RAYS; k++) ray_lives[k].delete();
    row_pending = 1'b0;
    ingress0_valid <= 1'b0;
    ingress1_valid <= 1'b0;
    ray_valid <= 1'b0;
    for (k = 0; k < RAYS; k++) begin
      ray_life[k] = -1;
      ray_prev_life[k] = -1;
      for (int s = 0; s < 8; s++) slot_out[k*8+s] = 1'b0;
    end
    foreach (result_q[i]) begin
      if (result_q[i].tracked) begin
        result_q[i].tracked = 1'b0;
        result_q[i].stale = 1'b1;
        ray_stale[result_q[i].ray]++;
      end
    end
    for (k = 0; k < 2; k++) begin
      if (res_valid[k] && res_item[k].tracked) begin
        res_item[k].tracked = 1'b0;
        res_item[k].stale = 1'b1;
        ray_stale[res_item[k].ray]++;
      end
    end
    if (hush_state == 1) begin
      hush_item.tracked = 1'b0;
      hush_item.stale = 1'b1;
      ray_stale[hush_item.ray]++;
      result_q.push_front(hush_item);
    end
    hush_state = 0;
    prune_q.delete();
    prev_dispatch_hold = 1'b0;
    prev_commit_hold[0] = 1'b0;
    prev_commit_hold[1] = 1'b0;
    commit_shown[0] = 1'b0;
    commit_shown[1] = 1'b0;
    for (k = 0; k < 8; k++) begin
      slice_open_waits[k] = 0;
      slice_full_waits[k] = 0;
      slice_drained[k] = -1;
    end
  endtask

  function automatic void clear_seen();
    seen_cands = 0;
    seen_dispatches = 0;
    seen_results = 0;
    seen_commits = 0;
    seen_invalid = 0;
    seen_closed_results = 0;
    seen_absent_results = 0;
    seen_absent_ops = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Output stability while valid and not ready
  // --------------------------------------------------------------------------
  function automatic void check_stable(bit dispatch_taken, bit commit_taken [2]);
    if (core_reset_active || !rst_n) begin
      prev_dispatch_hold = 1'b0;
      prev_commit_hold[0] = 1'b0;
      prev_commit_hold[1] = 1'b0;
      return;
    end
    if (prev_dispatch_hold && (!dispatch_valid || dispatch_data !== prev_dispatch_data))
      fail("dispatch valid or data changed while waiting for ready");
    if (prev_commit_hold[0] && (!commit0_valid || commit0_data !== prev_commit_data[0]))
      fail("commit0 valid or data changed while waiting for ready");
    if (prev_commit_hold[1] && (!commit1_valid || commit1_data !== prev_commit_data[1]))
      fail("commit1 valid or data changed while waiting for ready");
    prev_dispatch_hold = dispatch_valid && !dispatch_taken;
    prev_dispatch_data = dispatch_data;
    prev_commit_hold[0] = commit0_valid && !commit_taken[0];
    prev_commit_data[0] = commit0_data;
    prev_commit_hold[1] = commit1_valid && !commit_taken[1];
    prev_commit_data[1] = commit1_data;
  endfunction

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------
  function automatic logic [127:0] expected_commit(int life);
    if (life_expect[life] == EXPECT_HIT) return cand_data[life_cand_first[life] + life_index[life]];
    return {96'b0, INFINITY};
  endfunction

  // the commits of two lives of one ray may leave in either order
  function automatic int commit_life(int ray, logic [127:0] record);
    int life;
    life = ray_life[ray];
    if (ray_prev_life[ray] < 0) return life;
    if (life >= 0 && life_finished[life] && !life_committed[life]
        && record !== expected_commit(ray_prev_life[ray]) && record === expected_commit(life))
      return life;
    return ray_prev_life[ray];
  endfunction

  function automatic void take_commit(logic [137:0] data);
    int ray;
    int life;
    bit previous;
    logic [127:0] record;
    logic [127:0] expected;
    ray = int'(data[137:128]);
    record = data[127:0];
    life = commit_life(ray, record);
    previous = ray_prev_life[ray] >= 0 && life == ray_prev_life[ray];
    if (ray_prev_life[ray] >= 0 && !previous) early_swapped++;
    seen_commits++;
    if (ray == trace_ray) $display("trace [%0d] commit ray %0d distance %h", cycle, ray, record[31:0]);
    if (life < 0) begin
      fail($sformatf("commit of ray %0d, which has no open life", ray));
      return;
    end
    if (life_committed[life]) begin
      fail($sformatf("second commit of ray %0d (life %0d)", ray, life));
      return;
    end
    life_committed[life] = 1'b1;
    if (life_expect[life] == EXPECT_NONE) begin
      fail($sformatf("commit of ray %0d (life %0d), whose open was dropped", ray, life));
    end else begin
      expected = expected_commit(life);
      if (record !== expected)
        fail($sformatf("commit of ray %0d (life %0d): record %h, expected %h", ray, life, record, expected));
    end
    if (!life_finished[life] && !life_terminates[life])
      fail($sformatf("commit of ray %0d (life %0d) before its finish", ray, life));
    // slots of a ray that was opened again belong to its next life
    for (int s = 0; s < 8 && !previous && ray_prev_life[ray] < 0; s++) begin
      if (slot_out[ray*8+s])
        fail($sformatf("commit of ray %0d while slot %0d still waits for its result", ray, s));
    end
    if (previous) ray_prev_life[ray] = -1;
    if (life_ndisp[life] >= 0 && life_dispatches[life] != life_ndisp[life])
      fail($sformatf("ray %0d (life %0d): %0d dispatches, expected %0d", ray, life,
                     life_dispatches[life], life_ndisp[life]));
    for (int i = prune_q.size() - 1; i >= 0; i--) begin
      if (prune_q[i].life == life) prune_q.delete(i);
    end
    if (life_taken[life] == life_ops[life]) finish_life(life);
  endfunction

  function automatic void finish_life(int life);
    int ray;
    ray = life_ray[life];
    if (ray_life[ray] == life && ray_lives[ray].size() > 0) ready_rays.push_back(ray);
    life_state[life] = LIFE_DONE;
    if (life_waiting[life] > 0) lives_waiting--;
    life_waiting[life] = 0;
    if (ray_life[life_ray[life]] == life) ray_life[life_ray[life]] = -1;
  endfunction

  // --------------------------------------------------------------------------
  // Commit latency bound
  // --------------------------------------------------------------------------
  // Port events are kept as running sums over the last HISTORY cycles, so the
  // count in a window of cycles is the difference of two sums.
  function automatic int event_index(int kind, int slice);
    return slice * 8 + kind;
  endfunction

  function automatic int event_sum_at(int index, longint at);
    if (at < 0) return 0;
    return event_sum[index][int'(at % HISTORY)];
  endfunction

  function automatic int events_in(int index, longint first, longint last);
    if (last < first) return 0;
    return event_sum_at(index, last) - event_sum_at(index, first - 1);
  endfunction

  function automatic void close_cycle_events();
    int slot;
    slot = int'(cycle % HISTORY);
    for (int k = 0; k < 8; k++) begin
      if (slice_open_waits[k] > 0 || slice_full_waits[k] > 0) begin
        event_now[event_index(EVENT_WAIT, k)]++;
        event_now[EVENT_ANY_WAIT] = 1;
      end
      if (row_slices == 8'(1 << k)) event_now[event_index(EVENT_ROW_ONLY, k)]++;
    end
    if (row_slices != 0) event_now[EVENT_ROWS]++;
    row_slices = '0;
    for (int e = 0; e < EVENT_KINDS; e++) begin
      event_sum[e][slot] = event_sum_at(e, cycle - 1) + event_now[e];
      event_now[e] = 0;
    end
  endfunction

  // Only an ignore surely frees a slot as seen from the ports, so the count
  // below is an upper bound on the list's entries. A candidate that may find
  // its list full may wait at the head of the input queue until it is inserted.
  function automatic void note_list_entry(int life, int cand);
    if (malformed_distance(cand_data[cand][31:0])) return;
    if (life_has_tmax[life] && cand_data[cand][30:0] >= life_tmax[life][30:0]) return;
    if (life_occupancy[life] >= LIST_SLOTS) begin
      cand_full_wait[cand] = 1'b1;
      if (life_full_waits[life] == 0) slice_full_waits[slice_of(life_ray[life])]++;
      life_full_waits[life]++;
    end
    life_occupancy[life]++;
  endfunction

  function automatic void end_full_wait(int life, int count);
    int slice;
    if (count <= 0 || life_full_waits[life] <= 0) return;
    slice = slice_of(life_ray[life]);
    life_full_waits[life] -= count;
    if (life_full_waits[life] <= 0) begin
      life_full_waits[life] = 0;
      if (slice_full_waits[slice] > 0) slice_full_waits[slice]--;
    end
  endfunction

  // An open for a ray whose commit has not reached a port may wait at the head
  // of the input queue until that commit has left the slice.
  function automatic void note_open_behind_commit(int ray);
    int previous;
    previous = ray_prev_life[ray];
    if (previous < 0 || life_shown[previous] || life_open_waits[previous]) return;
    life_open_waits[previous] = 1'b1;
    slice_open_waits[slice_of(ray)]++;
  endfunction

  // An undispatched candidate below t-max may have been the ray's last offer,
  // cancelled and then dropped in the batch former in a cycle that the ports
  // do not show.
  function automatic bit may_hold_cancelled_offer(int life);
    int cand;
    for (int i = 0; i < life_cands[life]; i++) begin
      cand = life_cand_first[life] + i;
      if (!cand_taken[cand] || cand_dispatched[cand] || malformed_distance(cand_data[cand][31:0])) continue;
      if (life_has_tmax[life] && cand_data[cand][30:0] >= life_tmax[life][30:0]) continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void show_commit(int port, logic [137:0] data);
    int ray;
    int slice;
    int life;
    ray = int'(data[137:128]);
    slice = slice_of(ray);
    event_now[event_index(EVENT_COMMIT, slice)]++;
    event_now[EVENT_ALL_COMMITS]++;
    life = commit_life(ray, data[127:0]);
    if (life < 0 || life_shown[life] || life_state[life] == LIFE_LOST) return;
    life_shown[life] = 1'b1;
    if (life_open_waits[life]) begin
      life_open_waits[life] = 1'b0;
      if (slice_open_waits[slice] > 0) slice_open_waits[slice]--;
    end
    end_full_wait(life, life_full_waits[life]);
    check_commit_bound(port, life, data[127:0]);
  endfunction

  // Bytownite-AHQ interface, section 7.2. A commit is held to the bound of
  // each transfer that it waits for, the ray's last result and its finish,
  // and the larger bound applies. Every term counts port events up to the
  // cycle before the commit is seen.
  function automatic int result_bound(int slice, longint due, int own, output string terms);
    bit station;
    int a;
    int r;
    int c;
    int s;
    station = slice >= STATION_SLICE;
    a = events_in(event_index(EVENT_COMMIT, slice), due - RESULT_LOOKBACK, cycle - 1);
    r = events_in(event_index(EVENT_RESULT, slice), due - RESULT_LOOKBACK, cycle - 1) - own;
    c = events_in(EVENT_ALL_COMMITS, due - RESULT_LOOKBACK, cycle - 1) - a;
    s = events_in(EVENT_STALL, due - RESULT_LOOKBACK, cycle - 1);
    terms = $sformatf("L %0d a %0d r %0d c %0d s %0d", station ? 16 : 15, a, r, c, s);
    return (station ? 16 : 15) + (station ? 6 : 5) * a + r + 2 * c + s;
  endfunction

  function automatic int finish_bound(int slice, longint due, output string terms);
    bit station;
    int a;
    int r;
    int c;
    int s;
    int i;
    int q;
    int d;
    int w;
    station = slice >= STATION_SLICE;
    a = events_in(event_index(EVENT_COMMIT, slice), due - RESULT_LOOKBACK, cycle - 1);
    r = events_in(event_index(EVENT_RESULT, slice), due - RESULT_LOOKBACK, cycle - 1);
    c = events_in(EVENT_ALL_COMMITS, due - RESULT_LOOKBACK, cycle - 1) - a;
    s = events_in(EVENT_STALL, due - RESULT_LOOKBACK, cycle - 1);
    i = events_in(event_index(EVENT_INPUT, slice), due - INPUT_LOOKBACK, due) - 1;
    q = events_in(EVENT_ALL_RESULTS, due - RESULT_LOOKBACK, cycle - 1) - r;
    d = events_in(EVENT_ROWS, due - INPUT_LOOKBACK, due - 1) -
        events_in(event_index(EVENT_ROW_ONLY, slice), due - INPUT_LOOKBACK, due - 1);
    if (d > ROWS_AHEAD) d = ROWS_AHEAD;
    w = ROW_WAIT * d + q + c;
    terms = $sformatf("L %0d a %0d r %0d c %0d s %0d i %0d w %0d", station ? 20 : 18, a, r, c, s, i, w);
    return (station ? 20 : 18) + (station ? 6 : 5) * a + r + 2 * c + s + i + w;
  endfunction

  function automatic void check_commit_bound(int port, int life, logic [127:0] record);
    int ray;
    int slice;
    bit ended;
    bit by_finish;
    longint due;
    longint result_at;
    longint finish_at;
    int latency;
    int bound;
    int other;
    string terms;
    string other_terms;
    ray = life_ray[life];
    slice = slice_of(ray);
    ended = record[49:48] == 2'd2 && record[31:0] != INFINITY;
    result_at = life_result_at[life];
    finish_at = ended || life_finish_past[life] ? -1 : life_finish_at[life];
    if ((!ended && life_finish_at[life] < 0) || (result_at < 0 && finish_at < 0)) begin
      bound_undue++;
      return;
    end
    due = (result_at >= 0 && (finish_at < 0 || result_at < finish_at)) ? result_at : finish_at;
    if (cycle - due + INPUT_LOOKBACK + 2 > HISTORY) begin
      fail($sformatf("commit of ray %0d came %0d cycles after its due transfer, beyond the event history",
                     ray, cycle - due));
      return;
    end

    // cases without a bound
    if (may_hold_cancelled_offer(life)) begin
      bound_cancelled++;
      return;
    end
    if (finish_at >= 0 && events_in(EVENT_ANY_WAIT, finish_at - INPUT_LOOKBACK, cycle - 1) > 0) begin
      bound_waited++;
      return;
    end

    // the larger of the two bounds
    bound = -1;
    by_finish = 1'b0;
    if (result_at >= 0) bound = result_bound(slice, result_at, 1, terms);
    if (finish_at >= 0) begin
      other = finish_bound(slice, finish_at, other_terms);
      if (result_at < 0 || finish_at + other > result_at + bound) begin
        bound = other;
        terms = other_terms;
        by_finish = 1'b1;
      end
    end
    due = by_finish ? finish_at : result_at;
    latency = int'(cycle - due);
    if (by_finish) bound_by_finish++;
    else bound_by_result++;

    bound_checked++;
    if (bound - latency < bound_least) begin
      bound_least = bound - latency;
      bound_least_text = $sformatf("ray %0d slice %0d, %0d cycles after the %s in cycle %0d, bound %0d (%s)",
                                   ray, slice, latency, by_finish ? "finish" : "result", due, bound, terms);
    end
    if (ray == trace_ray)
      $display("trace [%0d] commit ray %0d on port %0d, %0d cycles after the %s in cycle %0d, bound %0d (%s)",
               cycle, ray, port, latency, by_finish ? "finish" : "result", due, bound, terms);
    if (latency > bound)
      fail($sformatf("commit of ray %0d (life %0d, slice %0d) reached port %0d %0d cycles after the %s in cycle %0d, over the bound of %0d (%s)",
                     ray, life, slice, port, latency, by_finish ? "finish" : "result", due, bound, terms));
  endfunction

  // --------------------------------------------------------------------------
  // Dispatch and the shader model
  // --------------------------------------------------------------------------
  function automatic void take_dispatch(logic [140:0] data);
    int slot;
    int ray;
    int life;
    int index;
    int cand;
    logic [127:0] record;
    result_t item;
    slot = int'(data[140:138]);
    ray = int'(data[137:128]);
    record = data[127:0];
    life = int'(record[95:64]);
    index = int'(record[63:50]);
    seen_dispatches++;
    last_dispatch_cycle = cycle;
    if (ray == trace_ray)
      $display("trace [%0d] dispatch ray %0d slot %0d candidate %0d distance %h kind %0d", cycle, ray, slot,
               index, record[31:0], record[49:48]);
    if (window_dispatch_start < 0 && measure_dispatch > 0) window_dispatch_start = cycle;

    if (ray_life[ray] < 0 || ray_life[ray] != life || life < 0 || life >= MAX_LIVES) begin
      fail($sformatf("dispatch of ray %0d slot %0d for a closed ray or a record of another ray (life %0d)",
                     ray, slot, life));
      return;
    end
    if (life_committed[life] || life_expect[life] == EXPECT_NONE) begin
      fail($sformatf("dispatch of ray %0d slot %0d after its commit or without an open", ray, slot));
      return;
    end
    if (index >= life_cands[life]) begin
      fail($sformatf("dispatch of ray %0d carries an unknown candidate index %0d", ray, index));
      return;
    end
    cand = life_cand_first[life] + index;
    if (record !== cand_data[cand])
      fail($sformatf("dispatch of ray %0d: record %h, sent %h", ray, record, cand_data[cand]));
    if (!cand_taken[cand])
      fail($sformatf("dispatch of ray %0d candidate %0d before it was taken", ray, index));
    if (cand_dispatched[cand])
      fail($sformatf("candidate %0d of ray %0d dispatched twice", index, ray));
    if (malformed_distance(record[31:0]))
      fail($sformatf("dispatch of a malformed candidate of ray %0d", ray));
    if (record[30:0] >= life_tmax[life][30:0])
      fail($sformatf("dispatch of ray %0d candidate %0d at or beyond t-max", ray, index));
    if (slot_out[ray*8+slot])
      fail($sformatf("dispatch of ray %0d slot %0d while its previous result is outstanding", ray, slot));
    check_rule10(life, ray, cand);
    check_dispatch_wait(life, ray, cand);
    check_dispatch_spacing(life, ray, cand);

    cand_dispatched[cand] = 1'b1;
    cand_dispatched_at[cand] = cycle;
    life_dispatches[life]++;
    life_dispatch_at[life] = cycle;
    life_dispatch_settled[life] = cycle - last_dr_low > longint'(SPACING_READY);
    if (cand_taken_at[cand] > slice_drained[slice_of(life_ray[life])])
      slice_drained[slice_of(life_ray[life])] = cand_taken_at[cand];
    if (cand_full_wait[cand]) begin
      cand_full_wait[cand] = 1'b0;
      end_full_wait(life, 1);
    end
    if (life_waiting[life] > 0) begin
      life_waiting[life]--;
      if (life_waiting[life] == 0) lives_waiting--;
    end
    if (life == PROBE_LIFE) probe_dispatch_at = cycle;
    slot_out[ray*8+slot] = 1'b1;

    item.ray = ray;
    item.slot = slot;
    item.kind = int'(record[49:48]);
    if (record[103]) item.due = cycle + longint'(record[102:96]);
    else item.due = cycle + longint'(lat_min + rand_below(lat_max - lat_min + 1));
    item.tracked = 1'b1;
    item.stale = 1'b0;
    item.cand = cand;
    item.life = life;
    result_q.push_back(item);
  endfunction

  // --------------------------------------------------------------------------
  // Rule 10
  // --------------------------------------------------------------------------
  function automatic void check_rule10(int life, int ray, int cand);
    foreach (prune_q[i]) begin
      if (prune_q[i].life != life) continue;
      if (!later_in_order(cand, prune_q[i].distance, prune_q[i].index)) continue;
      if (!prune_q[i].armed) continue;
      if (cycle >= prune_q[i].taken + RULE10_DEADLINE) begin
        fail($sformatf("rule 10: ray %0d candidate %0d dispatched at t+%0d after an accept that prunes it (accept of candidate %0d taken in cycle %0d)",
                       ray, int'(cand_data[cand][63:50]), cycle - prune_q[i].taken, prune_q[i].index, prune_q[i].taken));
      end else if (int'(cycle - prune_q[i].taken) > rule10_latest) begin
        rule10_latest = int'(cycle - prune_q[i].taken);
      end
    end
  endfunction

  function automatic void update_prune_windows(bit any_result);
    foreach (prune_q[i]) begin
      if (cycle <= prune_q[i].taken || cycle > prune_q[i].taken + RULE10_DEADLINE) continue;
      if (any_result || touched[slice_of(prune_q[i].ray)] || !dr_q) prune_q[i].armed = 1'b0;
      if (cycle == prune_q[i].taken + RULE10_DEADLINE && prune_q[i].armed) rule10_checked++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Dispatch wait
  // --------------------------------------------------------------------------
  // A ray offers its next entry once the last one has issued (rule 5), so the
  // wait of a record starts at the later of its candidate's transfer and the
  // ray's previous dispatch. A candidate that may have met a full list can
  // also wait for the ray's last result to free a slot.
  function automatic void check_dispatch_wait(int life, int ray, int cand);
    longint due;
    int wait_cycles;
    string from;
    if (dispatch_wait_max <= 0) return;
    due = cand_taken_at[cand];
    from = "its candidate was taken";
    if (life_dispatch_at[life] > due) begin
      due = life_dispatch_at[life];
      from = "the ray's previous dispatch";
    end
    if (cand_full_wait[cand] && life_result_at[life] > due) begin
      due = life_result_at[life];
      from = "the ray's last result";
    end
    wait_cycles = int'(cycle - due);
    wait_checked++;
    if (wait_cycles > wait_largest) begin
      wait_largest = wait_cycles;
      wait_largest_text = $sformatf("ray %0d candidate %0d, %0d cycles after %s in cycle %0d",
                                    ray, int'(cand_data[cand][63:50]), wait_cycles, from, due);
    end
    if (wait_cycles > dispatch_wait_max)
      fail($sformatf("ray %0d candidate %0d dispatched %0d cycles after %s in cycle %0d, over the bound of %0d",
                     ray, int'(cand_data[cand][63:50]), wait_cycles, from, due, dispatch_wait_max));
  endfunction

  // --------------------------------------------------------------------------
  // Dispatch spacing of one ray
  // --------------------------------------------------------------------------
  // The ray's next record is offered only after the issued outcome of the one
  // before (rule 5). That outcome is in the slice's notification register one
  // cycle after the record enters the dispatch register or its queue, the op
  // that merges it reads it in S1 no earlier than that, the offer is on the
  // link two cycles after its S2, and the batch former needs ten more cycles to
  // the dispatch register. With dispatch_ready high in the five cycles before the
  // earlier record's transfer, that record entered the register or the queue
  // at most four cycles before it, so the next record of the ray follows it
  // by ten cycles or more.
  function automatic void check_dispatch_spacing(int life, int ray, int cand);
    int spacing;
    if (life_dispatch_at[life] < 0 || !life_dispatch_settled[life]) return;
    spacing = int'(cycle - life_dispatch_at[life]);
    spacing_checked++;
    if (spacing_least < 0 || spacing < spacing_least) begin
      spacing_least = spacing;
      spacing_least_text = $sformatf("ray %0d candidate %0d in cycle %0d", ray, int'(cand_data[cand][63:50]), cycle);
    end
    if (spacing < SPACING_MIN)
      fail($sformatf("ray %0d candidate %0d dispatched %0d cycles after the ray's record before it, in cycle %0d, so its offer did not wait for that record's outcome (rule 5, at least %0d cycles)",
                     ray, int'(cand_data[cand][63:50]), spacing, life_dispatch_at[life], SPACING_MIN));
  endfunction

  // --------------------------------------------------------------------------
  // Offer behind a stream of candidates
  // --------------------------------------------------------------------------
  function automatic void check_prompt_dispatch(int life, int stream_life, int bound);
    int cand;
    int last;
    longint latency;
    cand = life_cand_first[life];
    last = life_cand_first[stream_life] + life_cands[stream_life] - 1;
    if (life_cands[life] == 0 || life_cands[stream_life] == 0 || !cand_taken[cand] || !cand_taken[last]) begin
      fail($sformatf("offer behind a stream: candidates of life %0d or of the stream life %0d were not taken",
                     life, stream_life));
      return;
    end
    if (!cand_dispatched[cand]) begin
      fail($sformatf("offer behind a stream: ray %0d candidate taken in cycle %0d was never dispatched",
                     life_ray[life], cand_taken_at[cand]));
      return;
    end
    latency = cand_dispatched_at[cand] - cand_taken_at[cand];
    $display("offer behind a stream: ray %0d candidate taken in cycle %0d, dispatched %0d cycles later (bound %0d), last candidate of ray %0d taken in cycle %0d",
             life_ray[life], cand_taken_at[cand], latency, bound, life_ray[stream_life], cand_taken_at[last]);
    if (cand_dispatched_at[cand] >= cand_taken_at[last])
      fail($sformatf("offer behind a stream: ray %0d was dispatched %0d cycles after the stream of ray %0d ended, so its offer waited for the input queue to empty",
                     life_ray[life], cand_dispatched_at[cand] - cand_taken_at[last], life_ray[stream_life]));
    if (latency > longint'(bound))
      fail($sformatf("offer behind a stream: ray %0d dispatched %0d cycles after its candidate was taken, over the bound of %0d",
                     life_ray[life], latency, bound));
  endfunction

  // --------------------------------------------------------------------------
  // Offer order within a slice
  // --------------------------------------------------------------------------
  // Every record has a key of its own, so it is alone in its batch, batches
  // close in opening order (specification, section 4.1), and a slice's records
  // are dispatched in the order of its offers.
  //
  // A ray is ready by the first dispatch of a later-taken candidate of its
  // slice. That candidate was inserted behind the ray's first one (rule 1),
  // and its own offer and a dozen or more batch former cycles came before its
  // dispatch. A record whose ray's previous record was dispatched at or after
  // that cycle was offered later (rule 5), because the issued outcome leaves
  // at most five cycles before the dispatch and needs two more to the slice.
  function automatic void check_offer_order();
    int      slice_cands [8][$];
    int      slice_lives [8][$];
    longint  record_at [MAX_LIVES][$];
    int      first_cand [MAX_LIVES];
    longint  ready_at [MAX_LIVES];
    longint  later;
    longint  first_at;
    int      cand;
    int      life;
    int      other;
    int      records;
    int      passes;
    int      checked;
    int      most;
    int      wait_cycles;
    int      wait_longest;
    string   wait_text;
    string   cycles_text;
    string   example;

    passes = 0;
    checked = 0;
    most = 0;
    wait_longest = -1;
    wait_text = "";
    example = "";

    // candidates of each slice, and the dispatch cycles of each ray
    for (int l = block_first; l <= block_last; l++) begin
      first_cand[l] = -1;
      ready_at[l] = -1;
      if (life_cands[l] == 0) continue;
      slice_lives[slice_of(life_ray[l])].push_back(l);
      for (int i = 0; i < life_cands[l]; i++) begin
        cand = life_cand_first[l] + i;
        if (!cand_taken[cand] || !cand_dispatched[cand]) begin
          fail($sformatf("offer order: candidate %0d of ray %0d was not taken and dispatched", i, life_ray[l]));
          return;
        end
        slice_cands[slice_of(life_ray[l])].push_back(cand);
        record_at[l].push_back(cand_dispatched_at[cand]);
        if (first_cand[l] < 0 || cand_taken_order[cand] < cand_taken_order[first_cand[l]]) first_cand[l] = cand;
      end
      record_at[l].sort();
      wait_cycles = int'(record_at[l][0] - cand_taken_at[first_cand[l]]);
      if (wait_cycles > wait_longest) begin
        wait_longest = wait_cycles;
        wait_text = $sformatf("ray %0d, taken in cycle %0d", life_ray[l], cand_taken_at[first_cand[l]]);
      end
    end

    // ready points, walking each slice's candidates from the last taken
    for (int s = 0; s < 8; s++) begin
      slice_cands[s].sort() with (cand_taken_order[item]);
      later = -1;
      for (int i = slice_cands[s].size() - 1; i >= 0; i--) begin
        cand = slice_cands[s][i];
        life = int'(cand_data[cand][95:64]);
        if (cand == first_cand[life]) ready_at[life] = later;
        if (later < 0 || cand_dispatched_at[cand] < later) later = cand_dispatched_at[cand];
      end
    end

    // records of other rays offered between a ray's ready point and its first offer
    for (int s = 0; s < 8; s++) begin
      foreach (slice_lives[s][a]) begin
        life = slice_lives[s][a];
        first_at = record_at[life][0];
        if (ready_at[life] < 0 || ready_at[life] >= first_at) continue;
        checked++;
        foreach (slice_lives[s][b]) begin
          other = slice_lives[s][b];
          if (other == life) continue;
          records = 0;
          cycles_text = "";
          for (int k = 1; k < record_at[other].size(); k++) begin
            if (record_at[other][k - 1] >= ready_at[life] && record_at[other][k] < first_at) begin
              records++;
              cycles_text = {cycles_text, $sformatf(" %0d", record_at[other][k])};
            end
          end
          if (records < 2) continue;
          passes++;
          if (records > most) begin
            most = records;
            example = $sformatf("ray %0d, ready by cycle %0d and first dispatched in cycle %0d, passed %0d times by ray %0d (dispatches in cycles%s)",
                                life_ray[life], ready_at[life], first_at, records, life_ray[other], cycles_text);
          end
        end
      end
    end

    $display("offer order: %0d rays checked from their ready point, %0d passes, longest first-offer wait %0d cycles (%s)",
             checked, passes, wait_longest, wait_text);
    $display("FIGURE offer_passes %0d", passes);
    $display("FIGURE offer_first_wait %0d", wait_longest);
    if (checked == 0) fail("offer order: no ray was dispatched after its ready point");
    if (passes > 0) fail($sformatf("offer order: %0d passes of a ready ray, for example %s", passes, example));
  endfunction

  // --------------------------------------------------------------------------
  // Result transfer
  // --------------------------------------------------------------------------
  function automatic void take_result(int lane, bit both);
    result_t item;
    prune_t  prune;
    int cand;
    item = res_item[lane];
    res_valid[lane] = 1'b0;
    seen_results++;
    if (item.ray == trace_ray)
      $display("trace [%0d] result lane %0d ray %0d slot %0d kind %0d", cycle, lane, item.ray, item.slot, item.kind);
    if (hush_state == 2 && lane == 0 && item.tracked && item.cand == hush_item.cand) hush_taken = cycle;
    if (item.kind == 3) begin
      seen_invalid++;
      return;
    end
    if (!present(item.ray)) begin
      seen_absent_results++;
      return;
    end
    if (!item.tracked) begin
      seen_closed_results++;
      if (item.stale) begin
        stale_results++;
        ray_stale[item.ray]--;
        ray_busy_until[item.ray] = cycle + 64;
      end
      return;
    end
    slot_out[item.ray*8+item.slot] = 1'b0;
    if (life_result_at[item.life] == cycle) begin
      life_last_results[item.life]++;
    end else begin
      life_result_at[item.life] = cycle;
      life_last_results[item.life] = 1;
    end
    life_finish_past[item.life] = life_finish_at[item.life] >= 0 &&
                                  slice_drained[slice_of(life_ray[item.life])] > life_finish_at[item.life];
    if (item.kind == 0) life_occupancy[item.life]--;
    if (item.kind == 1 || item.kind == 2) begin
      cand = item.cand;
      prune.life = item.life;
      prune.ray = item.ray;
      prune.distance = int'(cand_data[cand][30:0]);
      prune.index = int'(cand_data[cand][63:50]);
      prune.taken = cycle;
      prune.armed = !both
                    && (cycle - last_result_cycle > longint'(RULE10_QUIET))
                    && (cycle - last_ingress[slice_of(item.ray)] > longint'(RULE10_QUIET))
                    && (cycle - last_dr_low > 2)
                    && dr_q;
      prune_q.push_back(prune);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Row transfer at the south ports
  // --------------------------------------------------------------------------
  function automatic void take_row();
    int life;
    int op;
    if (row_has_last_pair && row_wait > 0) stalled_finish_rows++;
    for (int k = 0; k < 2; k++) begin
      if (!row_cand_valid[k]) continue;
      op = row_cand_op[k];
      life = row_cand_life[k];
      cand_taken[op_cand[op]] = 1'b1;
      cand_taken_at[op_cand[op]] = cycle;
      cand_taken_order[op_cand[op]] = cands_taken_total++;
      event_now[event_index(EVENT_INPUT, slice_of(life_ray[life]))]++;
      row_slices[slice_of(life_ray[life])] = 1'b1;
      note_list_entry(life, op_cand[op]);
      if (life_ray[life] == trace_ray)
        $display("trace [%0d] ingress%0d ray %0d candidate %0d distance %h kind %0d", cycle, k, life_ray[life],
                 int'(cand_data[op_cand[op]][63:50]), cand_data[op_cand[op]][31:0], cand_data[op_cand[op]][49:48]);
      if (life_waiting[life] == 0) lives_waiting++;
      life_waiting[life]++;
      seen_cands++;
      note_op_taken(life);
    end
    if (row_ray_valid) begin
      op = row_ray_op_index;
      life = row_ray_life;
      if (!present(life_ray[life])) seen_absent_ops++;
      event_now[event_index(EVENT_INPUT, slice_of(life_ray[life]))]++;
      row_slices[slice_of(life_ray[life])] = 1'b1;
      if (op_kind[op] == OP_OPEN) note_open_behind_commit(life_ray[life]);
      if (life_ray[life] == trace_ray)
        $display("trace [%0d] ray port %s ray %0d", cycle, op_kind[op] == OP_OPEN ? "open" : "finish", life_ray[life]);
      if (op_kind[op] == OP_OPEN && !life_opened[life] && legal_tmax(op_tmax[op])) begin
        life_opened[life] = 1'b1;
        if (ray_prev_life[life_ray[life]] >= 0) begin
          early_opens++;
          if (ray_finish_at[life_ray[life]] == cycle - 1) early_opens_next++;
          if (commits_held) early_opens_stalled++;
        end
      end
      if (op_kind[op] == OP_FINISH && life_opened[life] && !life_finished[life]) begin
        life_finished[life] = 1'b1;
        life_finish_at[life] = cycle;
      end
      note_op_taken(life);
    end
    row_pending = 1'b0;
    row_wait = 0;
  endfunction

  function automatic void note_op_taken(int life);
    int slice;
    slice = slice_of(life_ray[life]);
    touched[slice] = 1'b1;
    last_ingress[slice] = cycle;
    last_ingress_any = cycle;
    life_taken[life]++;
    if (life_taken[life] == life_ops[life] && life_state[life] != LIFE_LOST) begin
      if (life_committed[life] || life_expect[life] == EXPECT_NONE) finish_life(life);
      else if (early_open != 0) open_early(life);
    end
  endfunction

  // The next life of a finished ray may open before the commit of this one has
  // been taken, provided no result of this life is still out.
  function automatic void open_early(int life);
    int ray;
    ray = life_ray[life];
    if (!life_finished[life] || life_terminates[life] || ray_prev_life[ray] >= 0 || ray_life[ray] != life
        || ray_lives[ray].size() == 0)
      return;
    for (int s = 0; s < 8; s++) begin
      if (slot_out[ray*8+s]) begin
        fail($sformatf("early open of ray %0d (life %0d) while slot %0d still waits for its result", ray, life, s));
        return;
      end
    end
    ray_prev_life[ray] = life;
    ray_finish_at[ray] = cycle;
    ray_life[ray] = -1;
    ready_rays.push_back(ray);
  endfunction

  // --------------------------------------------------------------------------
  // Row building
  // --------------------------------------------------------------------------
  function automatic void activate_lives();
    int ray;
    int l;
    int count;
    count = ready_rays.size();
    for (int i = 0; i < count && active_q.size() < active_max; i++) begin
      ray = ready_rays.pop_front();
      if (ray_life[ray] >= 0 || ray_lives[ray].size() == 0) continue;
      if (ray_busy_until[ray] > cycle || ray_stale[ray] > 0) begin
        ready_rays.push_back(ray);
        continue;
      end
      l = ray_lives[ray].pop_front();
      ray_life[ray] = l;
      life_state[l] = LIFE_SENDING;
      life_next_time[l] = cycle;
      active_q.push_back(l);
    end
  endfunction

  function automatic void drive_row();
    int count;
    int life;
    int op;
    int cands;
    int placed;
    bit placed_any;
    bit ray_used;
    bit pair_candidate [2];
    int start;

    if (row_pending) return;
    ingress0_valid <= 1'b0;
    ingress1_valid <= 1'b0;
    ray_valid <= 1'b0;
    if (!engine_on || core_reset_cycles > 0 || hush_state != 0) return;
    activate_lives();
    count = active_q.size();
    if (count == 0 || !chance(in_pct)) return;

    row_cand_valid[0] = 1'b0;
    row_cand_valid[1] = 1'b0;
    row_ray_valid = 1'b0;
    row_has_last_pair = 1'b0;
    cands = 0;
    ray_used = 1'b0;
    start = rr % count;
    rr++;
    for (int i = 0; i < count && (cands < 2 || !ray_used); i++) begin
      life = active_q[(start + i) % count];
      if (life_next_time[life] > cycle) continue;
      placed = 0;
      placed_any = 1'b0;
      pair_candidate[0] = 1'b0;
      while (life_next[life] < life_ops[life]) begin
        op = life_first_op[life] + life_next[life];
        if (cycle - run_start < longint'(op_start[op])) break;
        if (op_kind[op] == OP_OPEN) begin
          if (ray_used || placed_any) break;
          row_ray_valid = 1'b1;
          row_ray_op_index = op;
          row_ray_life = life;
          ray_used = 1'b1;
        end else if (op_kind[op] == OP_CAND) begin
          if (cands == 2 || placed == per_life) break;
          row_cand_valid[cands] = 1'b1;
          row_cand_op[cands] = op;
          row_cand_life[cands] = life;
          cands++;
          placed++;
          pair_candidate[0] = 1'b1;
        end else begin
          if (ray_used || (finish_held != 0 && !released)) break;
          row_ray_valid = 1'b1;
          row_ray_op_index = op;
          row_ray_life = life;
          ray_used = 1'b1;
          life_next[life]++;
          placed_any = 1'b1;
          if (pair_candidate[0] && count_stalled_finish != 0) row_has_last_pair = 1'b1;
          break;
        end
        life_next[life]++;
        placed_any = 1'b1;
      end
      if (placed_any) life_next_time[life] = cycle + 1 + longint'(gap);
    end

    for (int i = active_q.size() - 1; i >= 0; i--) begin
      life = active_q[i];
      if (life_next[life] == life_ops[life]) begin
        active_q.delete(i);
        if (life_state[life] == LIFE_SENDING) life_state[life] = LIFE_WAITING;
      end
    end

    if (cands == 0 && !ray_used) return;
    row_pending = 1'b1;
    row_wait = 0;
    if (row_cand_valid[0]) begin
      op = row_cand_op[0];
      ingress0_valid <= 1'b1;
      ingress0_data <= {10'(life_ray[row_cand_life[0]]), cand_data[op_cand[op]]};
    end
    if (row_cand_valid[1]) begin
      op = row_cand_op[1];
      ingress1_valid <= 1'b1;
      ingress1_data <= {10'(life_ray[row_cand_life[1]]), cand_data[op_cand[op]]};
    end
    if (row_ray_valid) begin
      op = row_ray_op_index;
      ray_valid <= 1'b1;
      ray_op <= (op_kind[op] == OP_FINISH);
      ray_id <= 10'(life_ray[row_ray_life]);
      ray_tmax <= (op_kind[op] == OP_OPEN) ? op_tmax[op] : 32'h0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Result lanes
  // --------------------------------------------------------------------------
  function automatic int pick_result();
    int best;
    longint best_due;
    best = -1;
    best_due = 0;
    foreach (result_q[i]) begin
      if (result_q[i].due > cycle + 1) continue;
      if (result_q[i].tracked && rst_n == 1'b0) continue;
      if (best < 0 || result_q[i].due < best_due) begin
        best = i;
        best_due = result_q[i].due;
      end
    end
    return best;
  endfunction

  function automatic result_t extra_result(int kind_select);
    result_t item;
    item.tracked = 1'b0;
    item.stale = 1'b0;
    item.cand = -1;
    item.life = -1;
    item.due = cycle;
    item.slot = rand_below(8);
    if (kind_select == 0) begin
      item.ray = rand_below(int'(present_slices)) * 128 + rand_below(128);
      item.kind = 3;
    end else if (kind_select == 1) begin
      item.ray = rand_below(int'(present_slices)) * 128 + 127;
      item.kind = rand_below(3);
    end else begin
      item.ray = (int'(present_slices) + rand_below(8 - int'(present_slices))) * 128 + rand_below(128);
      item.kind = rand_below(4);
    end
    return item;
  endfunction

  function automatic void put_lane(int lane, result_t item);
    res_valid[lane] = 1'b1;
    res_item[lane] = item;
    res_wait[lane] = 0;
  endfunction

  function automatic void drive_results();
    int pick;
    int lanes;
    int pending;

    if (hold > 0 && !released) begin
      pending = 0;
      foreach (result_q[i]) if (result_q[i].tracked) pending++;
      if (pending >= hold) begin
        released = 1'b1;
        release_cycle = cycle + 1;
      end else if (pending > 0 && cycle - last_dispatch_cycle > 400) begin
        fail($sformatf("result burst: only %0d results pending, %0d wanted", pending, hold));
        released = 1'b1;
        release_cycle = cycle + 1;
      end
    end

    if (hush_state == 1) begin
      if (!row_pending && !res_valid[0] && !res_valid[1]
          && cycle - last_result_cycle > longint'(RULE10_QUIET)
          && cycle - last_ingress_any > longint'(RULE10_QUIET)
          && cycle - last_dr_low > 3) begin
        put_lane(0, hush_item);
        hush_state = 2;
        hush_taken = -1;
      end else if (cycle - hush_pending_since > 200) begin
        result_q.push_front(hush_item);
        hush_state = 0;
        hush_blocked_until = cycle + 300;
      end
    end else if (hush_state == 2) begin
      if (hush_taken >= 0 && cycle >= hush_taken + RULE10_DEADLINE + 1) hush_state = 0;
    end

    lanes = 2;
    for (int lane = 0; lane < lanes; lane++) begin
      if (res_valid[lane] || hush_state != 0) continue;
      if (core_reset_cycles > 0) continue;
      if (hold > 0 && !released) continue;
      if (engine_on && junk_pct > 0 && chance(junk_pct)) begin
        put_lane(lane, extra_result(0));
        continue;
      end
      if (engine_on && stale_pct > 0 && chance(stale_pct)) begin
        put_lane(lane, extra_result(1));
        continue;
      end
      if (engine_on && junk_absent != 0 && present_slices < 8 && chance(5)) begin
        put_lane(lane, extra_result(2));
        continue;
      end
      pick = pick_result();
      if (pick < 0) continue;
      if (hush_pct > 0 && result_q[pick].tracked && (result_q[pick].kind == 1 || result_q[pick].kind == 2)
          && cycle >= hush_blocked_until && chance(hush_pct)) begin
        hush_item = result_q[pick];
        result_q.delete(pick);
        hush_state = 1;
        hush_pending_since = cycle;
        break;
      end
      put_lane(lane, result_q[pick]);
      result_q.delete(pick);
    end

    result0_valid <= res_valid[0];
    result0_data  <= {2'(res_item[0].kind), 3'(res_item[0].slot), 10'(res_item[0].ray)};
    result1_valid <= res_valid[1];
    result1_data  <= {2'(res_item[1].kind), 3'(res_item[1].slot), 10'(res_item[1].ray)};
  endfunction

  function automatic void drive_readies();
    bit dr;
    longint since;
    since = cycle + 1 - run_start;
    if (hush_state != 0) dr = 1'b1;
    else if (engine_on && dr_low_len > 0 && since >= dr_low_start && since < dr_low_start + dr_low_len) dr = 1'b0;
    else dr = chance(dr_pct);
    dr_q = dr;
    cr_q[0] = chance(cr_pct);
    cr_q[1] = chance(cr_pct);
    commits_held = engine_on && cr_low_len > 0 && since >= cr_low_start && since < cr_low_start + cr_low_len;
    if (commits_held) begin
      cr_q[0] = 1'b0;
      cr_q[1] = 1'b0;
    end
    dispatch_ready <= dr;
    commit0_ready <= cr_q[0];
    commit1_ready <= cr_q[1];
  endfunction

  // --------------------------------------------------------------------------
  // Throughput windows
  // --------------------------------------------------------------------------
  function automatic void measure(bit row_taken, bit dispatch_taken, bit result_taken [2]);
    int cands;
    cands = 0;
    if (row_taken) cands = int'(row_cand_valid[0]) + int'(row_cand_valid[1]);

    if (measure_ingress > 0 && engine_on && !window_ingress_done && cycle >= window_ingress_start) begin
      window_ingress_count += cands;
      if (!(ingress0_valid && ingress1_valid)) window_ingress_short++;
      if (cycle == window_ingress_start + measure_ingress - 1) begin
        window_ingress_done = 1'b1;
        report_rate("ingress_rate", window_ingress_count, measure_ingress, 1900, window_ingress_short);
      end
    end

    if (measure_dispatch > 0 && window_dispatch_start >= 0 && !window_dispatch_done) begin
      if (dispatch_taken) begin
        window_dispatch_count++;
        if (window_dispatch_run > 0) window_dispatch_gaps[window_dispatch_run > 4 ? 4 : window_dispatch_run - 1]++;
        window_dispatch_run = 0;
      end else begin
        window_dispatch_run++;
        window_idle_waiting += lives_waiting;
      end
      if (!(ingress0_valid && ingress1_valid) || !dr_q) begin
        window_dispatch_short++;
        if (verbose > 2)
          $display("short [%0d] row %b valids %b%b active %0d dr %b", cycle, row_pending, ingress0_valid,
                   ingress1_valid, active_q.size(), dr_q);
      end
      if (cycle == window_dispatch_start + measure_dispatch - 1) begin
        window_dispatch_done = 1'b1;
        report_rate(dispatch_figure, window_dispatch_count, measure_dispatch, dispatch_goal, window_dispatch_short);
        $display("%s: idle runs of 1, 2, 3, 4, 5+ cycles: %0d %0d %0d %0d %0d",
                 dispatch_figure, window_dispatch_gaps[0], window_dispatch_gaps[1], window_dispatch_gaps[2],
                 window_dispatch_gaps[3], window_dispatch_gaps[4]);
        if (measure_dispatch > window_dispatch_count)
          $display("%s: rays holding taken, undispatched candidates in idle cycles: %0d on average",
                   dispatch_figure, window_idle_waiting / (measure_dispatch - window_dispatch_count));
      end
    end

    if (measure_result > 0 && released && cycle >= release_cycle && !window_result_done) begin
      window_result_count += int'(result_taken[0]) + int'(result_taken[1]);
      if (!(res_valid[0] || result_taken[0]) || !(res_valid[1] || result_taken[1])) window_result_short++;
      if (cycle == release_cycle + measure_result - 1) begin
        window_result_done = 1'b1;
        report_rate("result_rate", window_result_count, measure_result, 1900, window_result_short);
      end
    end
  endfunction

  function automatic void report_rate(string name, int count, int cycles, int goal, int short_cycles);
    int rate;
    rate = (count * 1000) / cycles;
    $display("FIGURE %s %0d", name, rate);
    $display("%s: %0d transfers in %0d cycles, goal %0d per 1000, window not loaded in %0d cycles",
             name, count, cycles, goal, short_cycles);
    // the ports may go unloaded for a few cycles where every ray still waits for its commit
    if (short_cycles * 20 > cycles)
      fail($sformatf("%s window not loaded in %0d of %0d cycles", name, short_cycles, cycles));
    if (rate < goal) fail($sformatf("%s %0d is below the goal of %0d", name, rate, goal));
  endfunction

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  bit          apb_request;
  bit          apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_data;
  bit          apb_busy;
  bit          apb_started;
  bit          apb_done;
  bit          apb_abandoned;
  bit          apb_error;
  logic [31:0] apb_rdata;
  int          apb_length;
  int          apb_state;
  int          apb_reset_cycles;
  bit          apb_bg_active;
  bit          apb_hold_in_reset;
  bit          apb_direct;
  int          apb_bg_count;
  int          apb_chain;
  int          apb_chain_errors;

  always @(posedge apb_pclk) begin : apb_side
    if (!apb_presetn) apb_reset_cycles++;
    else apb_reset_cycles = 0;
    if (apb_reset_cycles > apb_reset_latency && apb_pready)
      fail("apb_pready is high while the APB domain is in reset");

    if (!apb_presetn && !apb_hold_in_reset && !apb_direct) begin
      if (apb_state != 0) begin
        apb_abandoned = 1'b1;
        apb_done = 1'b1;
        apb_busy = 1'b0;
        apb_bg_active = 1'b0;
      end
      apb_state = 0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      case (apb_state)
        0: begin
          if (apb_request || (apb_background != 0 && engine_on)) begin
            apb_bg_active = !apb_request;
            if (apb_request) begin
              apb_psel <= 1'b1;
              apb_pwrite <= apb_req_write;
              apb_paddr <= apb_req_addr;
              apb_pwdata <= apb_req_data;
            end else begin
              apb_psel <= 1'b1;
              apb_pwrite <= 1'b0;
              apb_paddr <= (apb_bg_count % 2 == 0) ? ADDR_ID : ADDR_CONFIG;
              apb_pwdata <= 32'h0;
            end
            apb_request = 1'b0;
            apb_penable <= 1'b0;
            apb_busy = 1'b1;
            apb_started = 1'b1;
            apb_done = 1'b0;
            apb_abandoned = 1'b0;
            apb_length = 1;
            apb_state = 1;
          end
        end
        1: begin
          apb_penable <= 1'b1;
          apb_length++;
          apb_state = 2;
        end
        default: begin
          apb_length++;
          if (apb_pready && apb_chain > 0) begin
            // the next ID read starts in the cycle after this one completes, with psel held high
            if (apb_pslverr ? apb_prdata !== 32'h0 : apb_prdata !== ID_VALUE)
              fail($sformatf("back-to-back read of ID returned %h, pslverr %0d", apb_prdata, apb_pslverr));
            if (apb_pslverr) apb_chain_errors++;
            apb_chain--;
            apb_penable <= 1'b0;
            apb_pwrite <= 1'b0;
            apb_paddr <= ADDR_ID;
            apb_length = 1;
            apb_state = 1;
          end else if (apb_pready) begin
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_rdata = apb_prdata;
            apb_error = apb_pslverr;
            apb_state = 0;
            if (apb_bg_active) begin
              if (!apb_pslverr && apb_paddr == ADDR_ID && apb_prdata !== ID_VALUE)
                fail($sformatf("background read of ID returned %h", apb_prdata));
              apb_bg_count++;
              apb_bg_active = 1'b0;
            end else begin
              apb_done = 1'b1;
            end
            apb_busy = 1'b0;
          end else if (apb_length > 400) begin
            fail("APB access never completes");
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = 0;
            apb_abandoned = 1'b1;
            apb_done = 1'b1;
            apb_busy = 1'b0;
          end
        end
      endcase
    end
  end

  task automatic apb_start(bit write, logic [11:0] address, logic [31:0] data);
    while (apb_busy || apb_request) @(negedge apb_pclk);
    apb_req_write = write;
    apb_req_addr = address;
    apb_req_data = data;
    apb_started = 1'b0;
    apb_done = 1'b0;
    apb_request = 1'b1;
  endtask

  task automatic apb_wait(output bit ok, output bit error, output logic [31:0] rdata);
    while (!apb_done) @(negedge apb_pclk);
    ok = !apb_abandoned;
    error = apb_error;
    rdata = apb_rdata;
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output bit error, output logic [31:0] rdata);
    bit ok;
    apb_start(write, address, data);
    apb_wait(ok, error, rdata);
    if (!ok) fail($sformatf("APB access to %h abandoned", address));
  endtask

  task automatic apb_check(bit write, logic [11:0] address, logic [31:0] data, bit expect_error);
    bit error;
    logic [31:0] rdata;
    apb_access(write, address, write ? data : 32'h0, error, rdata);
    if (error !== expect_error)
      fail($sformatf("APB %s %h: pslverr %0d, expected %0d", write ? "write" : "read", address, error, expect_error));
    if (!write && !error && rdata !== data)
      fail($sformatf("APB read %h: %h, expected %h", address, rdata, data));
  endtask

  task automatic take_snapshot(int only = -1);
    bit error;
    logic [31:0] rdata;
    apb_access(1'b1, ADDR_SNAPSHOT, 32'h1, error, rdata);
    if (error) fail("snapshot write ended with pslverr");
    for (int k = 0; k < 16; k++) begin
      if (only >= 0 && k != only) continue;
      apb_access(1'b0, 12'h100 + 12'(4 * k), 32'h0, error, rdata);
      if (error) fail($sformatf("counter %0d read ended with pslverr", k));
      snapshot[k] = rdata;
    end
    if (only >= 0) return;
    check_seen_counter(CNT_CAND_TAKEN, seen_cands, "candidates taken");
    check_seen_counter(CNT_RESULT_INVALID, seen_invalid, "kind 3 results");
    check_seen_counter(CNT_DISPATCHED, seen_dispatches, "dispatches");
    check_seen_counter(CNT_RESULT_TAKEN, seen_results, "results taken");
    check_seen_counter(CNT_COMMIT, seen_commits, "commits");
  endtask

  function automatic void check_seen_counter(int k, int seen, string what);
    if (snapshot[k] !== 32'(seen))
      fail($sformatf("counter %0d (%s) is %0d, the ports saw %0d", k, what, snapshot[k], seen));
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic pulse_core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int length);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (length) @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  task automatic pulse_reset(string which, int length, bit settle = 1'b1);
    int core_length;
    int apb_length_cycles;
    core_length = (length > 0) ? length : core_reset_min;
    apb_length_cycles = (length > 0) ? length : apb_reset_min;
    if (which == "core") pulse_core_reset(core_length);
    else if (which == "apb") pulse_apb_reset(apb_length_cycles);
    else begin
      fork
        pulse_core_reset(core_length);
        pulse_apb_reset(apb_length_cycles);
      join
    end
    // an APB access that starts within 4 APB cycles of the core reset may still fail
    if (!settle) return;
    repeat (2) @(negedge clk);
    if (which != "apb") repeat (5) @(negedge apb_pclk);
  endtask

  // --------------------------------------------------------------------------
  // Resets at every cycle of an APB access
  // --------------------------------------------------------------------------
  task automatic sweep(string which, string kind);
    bit ok;
    bit error;
    bit write;
    bit chain;
    bit error_after;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] again;
    int length;
    int steps;
    int core_steps_per_apb;
    write = (kind == "write");
    chain = (kind == "chain");
    apb_access(1'b1, ADDR_CONFIG, 32'h0011, error, rdata);
    length = apb_length;
    core_steps_per_apb = int'($ceil(5.0 / period_ns));
    // core-cycle steps only where the core handshake is swept on its own
    if (which == "core" && write) steps = (length + 2) * core_steps_per_apb;
    else if (chain) steps = 2 * length + 4;
    else steps = length + 2;
    $display("sweep %s reset over an APB %s: %0d steps, access length %0d APB cycles",
             which, kind, steps, length);
    for (int step = 0; step < steps; step++) begin
      old_value = 32'h0100 + 32'(step);
      apb_access(1'b1, ADDR_CONFIG, old_value, error, rdata);
      if (error) fail("sweep: set-up write ended with pslverr");
      apb_chain = chain ? 1 : 0;
      apb_start(write, write ? ADDR_CONFIG : ADDR_ID, 32'h0200 + 32'(step));
      while (!apb_started) @(negedge apb_pclk);
      fork
        begin
          if (which == "apb") begin
            repeat (step) @(negedge apb_pclk);
            pulse_apb_reset(apb_reset_min);
          end else begin
            if (which == "core" && write) repeat (step) @(negedge clk);
            else repeat (step) @(negedge apb_pclk);
            if (which == "both") begin
              fork
                begin
                  rst_n = 1'b0;
                  repeat (core_reset_min) @(negedge clk);
                  rst_n = 1'b1;
                end
                begin
                  apb_presetn = 1'b0;
                  repeat (apb_reset_min) @(negedge apb_pclk);
                  apb_presetn = 1'b1;
                end
              join
            end else begin
              rst_n = 1'b0;
              repeat (core_reset_min) @(negedge clk);
              rst_n = 1'b1;
            end
          end
        end
        apb_wait(ok, error, rdata);
      join
      apb_chain = 0;

      if (ok && !write && !error && rdata !== ID_VALUE)
        fail($sformatf("sweep %s step %0d: ID read returned %h", which, step, rdata));
      if (ok && which == "apb" && error)
        fail($sformatf("sweep apb step %0d: access ended with pslverr without a core reset", step));
      if (which == "core" && step == 0 && !chain && (!ok || !error))
        fail("sweep core step 0: an access pending at the core reset must end with pslverr");
      if (which == "core" && ok && error && rdata !== 32'h0)
        fail($sformatf("sweep core step %0d: failed access returned data %h", step, rdata));

      // access in the first APB cycle after the reset
      read_config_after_reset(which != "apb", value);

      if (which == "apb") begin
        if (write && ok && !error && value !== 32'h0200 + 32'(step))
          fail($sformatf("sweep apb step %0d: CONFIG %h after a finished write", step, value));
        if (write && value !== old_value && value !== 32'h0200 + 32'(step))
          fail($sformatf("sweep apb step %0d: CONFIG %h is neither old nor new", step, value));
        if (!write && value !== old_value)
          fail($sformatf("sweep apb step %0d: CONFIG changed to %h during a read", step, value));
      end else begin
        if (write && value !== 32'd64 && value !== 32'h0200 + 32'(step))
          fail($sformatf("sweep %s step %0d: CONFIG %h after a core reset", which, step, value));
        if (!write && value !== 32'd64)
          fail($sformatf("sweep %s step %0d: CONFIG %h after a core reset", which, step, value));
      end

      repeat (30) @(negedge clk);
      apb_access(1'b0, ADDR_CONFIG, 32'h0, error_after, again);
      if (error_after || again !== value)
        fail($sformatf("sweep %s step %0d: CONFIG moved from %h to %h with nothing pending", which, step, value, again));
    end
  endtask

  // --------------------------------------------------------------------------
  // Access set up while the APB domain is still in reset
  // --------------------------------------------------------------------------
  task automatic held_sweep();
    bit ok;
    bit error;
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] again;
    int length;
    apb_access(1'b1, ADDR_CONFIG, 32'h0011, error, rdata);
    length = apb_length;
    $display("held access: %0d steps", length + 2);
    for (int step = 0; step < length + 2; step++) begin
      old_value = 32'h0300 + 32'(step);
      new_value = 32'h0400 + 32'(step);
      apb_access(1'b1, ADDR_CONFIG, old_value, error, rdata);
      apb_start(1'b1, ADDR_CONFIG, new_value);
      while (!apb_started) @(negedge apb_pclk);
      repeat (step) @(negedge apb_pclk);
      apb_presetn = 1'b0;
      repeat (2) @(negedge apb_pclk);
      while (apb_busy) @(negedge apb_pclk);
      // the slave must hold this access with wait states until it has left reset
      apb_hold_in_reset = 1'b1;
      apb_start(1'b0, ADDR_CONFIG, 32'h0);
      repeat (apb_reset_min - 2) @(negedge apb_pclk);
      apb_presetn = 1'b1;
      apb_wait(ok, error, rdata);
      apb_hold_in_reset = 1'b0;
      if (!ok || error)
        fail($sformatf("held access step %0d: read set up in reset ended with pslverr %0d", step, error));
      else if (rdata !== old_value && rdata !== new_value)
        fail($sformatf("held access step %0d: CONFIG %h is neither old nor new", step, rdata));
      repeat (30) @(negedge clk);
      apb_access(1'b0, ADDR_CONFIG, 32'h0, error, again);
      if (error || again !== rdata)
        fail($sformatf("held access step %0d: CONFIG moved from %h to %h", step, rdata, again));
    end
  endtask

  // --------------------------------------------------------------------------
  // Access abandoned by the APB reset, then a new access in the reset
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_COUNTER0  = 12'h100;
  localparam logic [31:0] ABANDON_WRITE  = 32'd41;
  localparam logic [31:0] ABANDON_OLD    = 32'd17;
  localparam logic [31:0] NEW_WRITE      = 32'd208;
  localparam int          ABANDON_EDGES  = 40;

  int abandon_cases;
  int abandon_failed;
  int abandon_writes;
  int abandon_applied;

  // The master's outputs for a rising edge of apb_pclk are set at the falling
  // edge before it, and the slave's outputs are read there as that rising edge
  // will sample them, since they change only at rising edges.
  task automatic apb_set_pins(bit select, bit enable, bit write, logic [11:0] address, logic [31:0] data);
    apb_psel    <= select;
    apb_penable <= enable;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
  endtask

  task automatic abandon_case(int a_kind, bit chained, int waits, int spacing, bit late, bit b_write);
    bit          a_write;
    logic [11:0] a_address;
    logic [31:0] old_value;
    bit          error;
    bit          b_done;
    bit          b_error;
    logic [31:0] b_data;
    logic [31:0] rdata;
    realtime     edge_time;
    int          edges;
    int          errors_before;
    string       a_name;
    string       b_name;
    string       abandon_at;
    string       name;

    errors_before = errors;
    a_write = a_kind == 0;
    a_address = (a_kind == 1) ? ADDR_COUNTER0 : (a_kind == 2) ? ADDR_ID : ADDR_CONFIG;
    old_value = a_write ? ABANDON_OLD : ABANDON_WRITE;
    case (a_kind)
      0:       a_name = "write of 41 to CONFIG";
      1:       a_name = "read of COUNTER 0";
      2:       a_name = "read of ID";
      default: a_name = "read of CONFIG (41)";
    endcase
    if (chained) a_name = {a_name, " set up back-to-back"};
    b_name = b_write ? "write of 208 to CONFIG" : "read of ID";
    if (waits == 0) abandon_at = "in its setup phase";
    else if (waits == 1) abandon_at = "after 1 wait state";
    else abandon_at = $sformatf("after %0d wait states", waits);
    name = $sformatf("case: A %s, abandoned %s, B %s set up at edge %0d after the fall, fall %s",
                     a_name, abandon_at, b_name, spacing,
                     late ? "late in the APB cycle just before a core edge" : "early in the APB cycle just after a core edge");

    apb_access(1'b1, ADDR_CONFIG, old_value, error, rdata);
    if (error) fail({"abandon sweep: set-up write ended with pslverr, ", name});
    apb_direct = 1'b1;
    @(negedge apb_pclk);
    if (!chained) repeat (2) @(negedge apb_pclk);

    // a read just ahead, so that A is set up while that read's acknowledge is still high
    if (chained) begin
      apb_set_pins(1'b1, 1'b0, 1'b0, ADDR_ID, 32'h0);
      @(negedge apb_pclk);
      apb_penable <= 1'b1;
      edges = 0;
      while (!apb_pready && edges < ABANDON_EDGES) begin
        @(negedge apb_pclk);
        edges++;
      end
      if (!apb_pready) fail({"abandon sweep: the read ahead of A did not complete, ", name});
      @(negedge apb_pclk);
    end

    // access A up to the edge of the abandon
    apb_set_pins(1'b1, 1'b0, a_write, a_address, ABANDON_WRITE);
    for (int k = 1; k <= waits; k++) begin
      @(negedge apb_pclk);
      apb_penable <= 1'b1;
      if (apb_pready) begin
        fail({"abandon sweep: A ended before the abandon, ", name});
        @(negedge apb_pclk);
        apb_set_pins(1'b0, 1'b0, 1'b0, 12'h0, 32'h0);
        apb_direct = 1'b0;
        return;
      end
    end
    @(posedge apb_pclk);
    edge_time = $realtime;

    // reset falls and the master drops A before the next edge
    #(late ? 3.2 : 0.2);
    @(posedge clk);
    #((late ? 0.88 : 0.06) * period_ns);
    if ($realtime - edge_time >= 5.0) fail({"abandon sweep: the reset fell after the next APB edge, ", name});
    apb_presetn = 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    b_done = 1'b0;
    b_error = 1'b0;
    b_data = 32'h0;
    fork
      begin
        #(4.0 * 5.0 + 2.0 * period_ns);
        apb_presetn = 1'b1;
      end
      begin
        repeat (spacing) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_set_pins(1'b1, 1'b0, b_write, b_write ? ADDR_CONFIG : ADDR_ID, NEW_WRITE);
        @(negedge apb_pclk);
        apb_penable <= 1'b1;
        edges = 0;
        while (!b_done && edges < ABANDON_EDGES) begin
          if (apb_pready) begin
            if (!apb_presetn)
              fail({"abandon sweep: apb_pready high at an access-phase edge of B while apb_presetn is low, ", name});
            b_done = 1'b1;
            b_data = apb_prdata;
            b_error = apb_pslverr;
          end else begin
            @(negedge apb_pclk);
            edges++;
          end
        end
        @(negedge apb_pclk);
        apb_set_pins(1'b0, 1'b0, 1'b0, 12'h0, 32'h0);
      end
    join
    apb_direct = 1'b0;

    // B completes as a normal access, then CONFIG shows what was applied
    if (!b_done)
      fail($sformatf("abandon sweep: B did not complete within %0d APB edges, %s", ABANDON_EDGES, name));
    else if (b_error)
      fail({"abandon sweep: B ended with pslverr, ", name});
    else if (!b_write && b_data !== ID_VALUE)
      fail($sformatf("abandon sweep: B's read of ID returned %h, %s", b_data, name));
    apb_access(1'b0, ADDR_CONFIG, 32'h0, error, rdata);
    if (error)
      fail({"abandon sweep: read-back of CONFIG ended with pslverr, ", name});
    else if (b_write && rdata !== NEW_WRITE)
      fail($sformatf("abandon sweep: CONFIG reads %0d after B's write of 208, %s", rdata, name));
    else if (!b_write && a_write && rdata !== old_value && rdata !== ABANDON_WRITE)
      fail($sformatf("abandon sweep: CONFIG reads %0d, neither the old value nor A's write, %s", rdata, name));
    else if (!b_write && !a_write && rdata !== old_value)
      fail($sformatf("abandon sweep: CONFIG moved from %0d to %0d with a read abandoned, %s", old_value, rdata, name));
    if (a_write && !b_write) begin
      abandon_writes++;
      if (rdata === ABANDON_WRITE) abandon_applied++;
    end

    abandon_cases++;
    if (errors > errors_before) abandon_failed++;
  endtask

  task automatic abandon_sweep();
    abandon_cases = 0;
    abandon_failed = 0;
    abandon_writes = 0;
    abandon_applied = 0;
    for (int a_kind = 0; a_kind < 4; a_kind++)
      for (int chained = 0; chained < 2; chained++)
        for (int waits = 0; waits < 4; waits++)
          for (int spacing = 1; spacing <= 3; spacing++)
            for (int late = 0; late < 2; late++)
              for (int b_write = 0; b_write < 2; b_write++)
                abandon_case(a_kind, chained != 0, waits, spacing, late != 0, b_write != 0);
    $display("abandon sweep: %0d combinations, %0d failed, abandoned write applied in %0d of %0d",
             abandon_cases, abandon_failed, abandon_applied, abandon_writes);
  endtask

  task automatic read_config_after_reset(bit core_involved, output logic [31:0] value);
    bit ok;
    bit error;
    logic [31:0] rdata;
    int tries;
    tries = 0;
    forever begin
      apb_start(1'b0, ADDR_CONFIG, 32'h0);
      apb_wait(ok, error, rdata);
      tries++;
      if (ok && !error) break;
      if (!ok || !core_involved || tries > 8) begin
        fail($sformatf("first access after a reset failed (abandoned %0d, pslverr %0d)", !ok, error));
        break;
      end
    end
    value = rdata;
  endtask

  // --------------------------------------------------------------------------
  // Blocks of ray lives
  // --------------------------------------------------------------------------
  task automatic run_block(int first, int last);
    longint reset_cycle;
    longint config_cycle;
    bit config_ok;
    bit config_error;
    logic [31:0] config_data;
    @(negedge clk);
    block_first = first;
    block_last = last;
    for (int l = first; l <= last; l++) begin
      if (ray_lives[life_ray[l]].size() == 0) ready_rays.push_back(life_ray[l]);
      ray_lives[life_ray[l]].push_back(l);
    end
    run_start = cycle;
    last_progress = cycle;
    released = 1'b0;
    window_ingress_start = cycle;
    window_ingress_count = 0;
    window_ingress_short = 0;
    window_ingress_done = 1'b0;
    window_dispatch_start = -1;
    window_dispatch_count = 0;
    window_dispatch_short = 0;
    window_dispatch_done = 1'b0;
    window_dispatch_run = 0;
    window_idle_waiting = 0;
    for (int k = 0; k < 5; k++) window_dispatch_gaps[k] = 0;
    window_result_count = 0;
    window_result_short = 0;
    window_result_done = 1'b0;
    wait_checked = 0;
    wait_largest = -1;
    wait_largest_text = "";
    engine_on = 1'b1;
    reset_cycle = cycle + longint'(reset_at);
    config_cycle = config_at > 0 ? cycle + longint'(config_at) : -1;
    forever begin
      @(negedge clk);
      if (cycle == config_cycle) begin
        apb_start(1'b1, ADDR_CONFIG, 32'(config_value));
        $display("CONFIG write of %0d started in cycle %0d of the block", config_value, cycle - run_start);
      end
      if (reset_kind != 0 && cycle == reset_cycle) begin
        // no settling time, so the next block and the stale results meet the first cycles
        if (reset_kind == 1) pulse_reset("core", 0, 1'b0);
        else if (reset_kind == 2) pulse_reset("apb", 0, 1'b0);
        else pulse_reset("both", 0, 1'b0);
        if (reset_kind != 2) break;
      end
      if (block_done()) break;
      if (errors > 30) break;
    end
    engine_on = 1'b0;
    if (config_cycle >= 0) begin
      if (cycle <= config_cycle) begin
        fail($sformatf("the block ended before the CONFIG write in cycle %0d of it", config_at));
      end else begin
        apb_wait(config_ok, config_error, config_data);
        if (!config_ok || config_error) fail("CONFIG write in mid-traffic failed");
      end
    end
    if (dispatch_wait_max > 0) begin
      $display("dispatch wait: %0d records checked, largest wait %0d cycles (%s), bound %0d",
               wait_checked, wait_largest, wait_largest_text, dispatch_wait_max);
      if (wait_checked == 0) fail("dispatch wait: no record was checked");
    end
    if (measure_ingress > 0 && !window_ingress_done) fail("ingress window did not complete");
    if (measure_dispatch > 0 && !window_dispatch_done) fail("dispatch window did not complete");
    if (measure_result > 0 && !window_result_done) fail("result window did not complete");
  endtask

  function automatic bit block_done();
    for (int l = block_first; l <= block_last; l++) begin
      if (life_state[l] != LIFE_DONE && life_state[l] != LIFE_LOST) return 1'b0;
    end
    if (row_pending || res_valid[0] || res_valid[1] || hush_state != 0) return 1'b0;
    foreach (result_q[i]) if (result_q[i].tracked) return 1'b0;
    return (cycle - last_progress > 24);
  endfunction

  // --------------------------------------------------------------------------
  // Timeout probe
  // --------------------------------------------------------------------------
  int probe_base;
  longint probe_dispatch_at;

  task automatic probe(int timeout, int delta);
    bit error;
    logic [31:0] rdata;
    int latency;
    apb_access(1'b1, ADDR_CONFIG, 32'(timeout), error, rdata);
    if (error) fail("probe: CONFIG write ended with pslverr");
    life_ray[PROBE_LIFE] = PROBE_RAY;
    life_expect[PROBE_LIFE] = EXPECT_INFINITY;
    life_index[PROBE_LIFE] = 0;
    life_ndisp[PROBE_LIFE] = 1;
    life_first_op[PROBE_LIFE] = PROBE_OP;
    life_ops[PROBE_LIFE] = 3;
    life_cand_first[PROBE_LIFE] = PROBE_CAND;
    life_cands[PROBE_LIFE] = 1;
    reset_life(PROBE_LIFE);
    life_tmax[PROBE_LIFE] = INFINITY;
    op_kind[PROBE_OP] = OP_OPEN;
    op_tmax[PROBE_OP] = INFINITY;
    op_kind[PROBE_OP+1] = OP_CAND;
    op_cand[PROBE_OP+1] = PROBE_CAND;
    op_kind[PROBE_OP+2] = OP_FINISH;
    for (int k = PROBE_OP; k < PROBE_OP + 3; k++) op_start[k] = 0;
    cand_data[PROBE_CAND] = {32'h5EED_0001, 32'(PROBE_LIFE), 14'd0, 2'd0, 16'h7777, 32'h3F80_0000};
    cand_taken[PROBE_CAND] = 1'b0;
    cand_dispatched[PROBE_CAND] = 1'b0;
    cand_full_wait[PROBE_CAND] = 1'b0;
    probe_dispatch_at = -1;
    run_block(PROBE_LIFE, PROBE_LIFE);
    latency = int'(probe_dispatch_at - cand_taken_at[PROBE_CAND]);
    $display("probe: batch timeout %0d, candidate to dispatch %0d cycles", timeout, latency);
    if (delta == 0 && timeout == 1) probe_base = latency;
    else if (latency < probe_base + delta - 1 || latency > probe_base + delta + 1)
      fail($sformatf("probe: timeout %0d gives %0d cycles, expected %0d", timeout, latency, probe_base + delta));
  endtask


  function automatic void reset_life(int life);
    life_next[life] = 0;
    life_taken[life] = 0;
    life_state[life] = LIFE_IDLE;
    life_committed[life] = 1'b0;
    life_finished[life] = 1'b0;
    life_opened[life] = 1'b0;
    life_dispatches[life] = 0;
    life_waiting[life] = 0;
    life_next_time[life] = 0;
    life_terminates[life] = 1'b0;
    life_finish_at[life] = -1;
    life_result_at[life] = -1;
    life_finish_past[life] = 1'b0;
    life_last_results[life] = 0;
    life_shown[life] = 1'b0;
    life_open_waits[life] = 1'b0;
    life_occupancy[life] = 0;
    life_full_waits[life] = 0;
    life_dispatch_at[life] = -1;
    life_dispatch_settled[life] = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Scenario reader and sequencer
  // --------------------------------------------------------------------------
  int    file;
  string line;
  string word;
  int    block_begin;

  task automatic read_life(string line_text);
    int id;
    int ray;
    int expect_kind;
    int index;
    int ndisp;
    int ops;
    string op_word;
    logic [127:0] value;
    int start;
    int read;
    void'($sscanf(line_text, "%s %d %d %d %d %d %d", word, id, ray, expect_kind, index, ndisp, ops));
    if (id >= PROBE_LIFE || op_total + ops >= PROBE_OP) begin
      fail("scenario too large for the testbench tables");
      $finish;
    end
    life_ray[id] = ray;
    life_expect[id] = expect_kind;
    life_index[id] = index;
    life_ndisp[id] = ndisp;
    life_first_op[id] = op_total;
    life_ops[id] = ops;
    life_cand_first[id] = cand_total;
    life_cands[id] = 0;
    reset_life(id);
    life_has_tmax[id] = 1'b0;
    life_tmax[id] = 32'h0;
    // a line "W n" holds the ops after it until n cycles after the start of the block
    start = 0;
    read = 0;
    while (read < ops) begin
      void'($fgets(line, file));
      void'($sscanf(line, "%s %h", op_word, value));
      if (op_word == "W") begin
        void'($sscanf(line, "%s %d", op_word, start));
        continue;
      end
      op_start[op_total] = start;
      read++;
      if (op_word == "O") begin
        op_kind[op_total] = OP_OPEN;
        op_tmax[op_total] = value[31:0];
        if (!life_has_tmax[id] && legal_tmax(value[31:0])) begin
          life_has_tmax[id] = 1'b1;
          life_tmax[id] = value[31:0];
        end
      end else if (op_word == "C") begin
        op_kind[op_total] = OP_CAND;
        op_cand[op_total] = cand_total;
        cand_data[cand_total] = value;
        cand_taken[cand_total] = 1'b0;
        cand_dispatched[cand_total] = 1'b0;
        cand_full_wait[cand_total] = 1'b0;
        if (value[49:48] == 2'd2) life_terminates[id] = 1'b1;
        cand_total++;
        life_cands[id]++;
      end else begin
        op_kind[op_total] = OP_FINISH;
      end
      op_total++;
    end
    if (life_total <= id) life_total = id + 1;
  endtask

  task automatic set_knob(string name, int value);
    case (name)
      "dr_pct":               dr_pct = value;
      "dr_low_start":         dr_low_start = value;
      "dr_low_len":           dr_low_len = value;
      "cr_pct":               cr_pct = value;
      "cr_low_start":         cr_low_start = value;
      "cr_low_len":           cr_low_len = value;
      "early_open":           early_open = value;
      "in_pct":               in_pct = value;
      "lat_min":              lat_min = value;
      "lat_max":              lat_max = value;
      "per_life":             per_life = value;
      "gap":                  gap = value;
      "active":               active_max = value;
      "junk_pct":             junk_pct = value;
      "stale_pct":            stale_pct = value;
      "junk_absent":          junk_absent = value;
      "hush_pct":             hush_pct = value;
      "hold":                 hold = value;
      "measure_ingress":      measure_ingress = value;
      "measure_dispatch":     measure_dispatch = value;
      "measure_result":       measure_result = value;
      "reset_kind":           reset_kind = value;
      "reset_at":             reset_at = value;
      "apb_background":       apb_background = value;
      "result_wait_max":      result_wait_max = value;
      "config_at":            config_at = value;
      "config_value":         config_value = value;
      "dispatch_wait_max":    dispatch_wait_max = value;
      "count_stalled_finish": count_stalled_finish = value;
      "finish_held":          finish_held = value;
      "watchdog":             watchdog_cycles = value;
      default: fail({"unknown knob ", name});
    endcase
  endtask

  task automatic check_counter(int k, int value);
    int expected;
    expected = value;
    if (k == CNT_ABSENT_SLICE) expected += seen_absent_results;
    if (k == CNT_RESULT_DROP) expected += seen_closed_results;
    if (snapshot[k] !== 32'(expected))
      fail($sformatf("counter %0d is %0d, expected %0d", k, snapshot[k], expected));
  endtask

  task automatic settle_apb();
    while (apb_busy || apb_request) @(negedge apb_pclk);
  endtask

  initial begin : sequencer
    real core_period;
    bit error;
    logic [31:0] rdata;
    int k;
    int value;
    string name;
    string which;

    // defaults
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    restart_random();
    // reset lengths (4 Ta + 2 Tc) and handshake edges, Bytownite-AHQ interface, section 6
    core_period = 0.847;
    void'($value$plusargs("period_ns=%f", core_period));
    core_reset_min = int'($ceil((4.0 * 5.0 + 2.0 * core_period) / core_period));
    apb_reset_min = int'($ceil((4.0 * 5.0 + 2.0 * core_period) / 5.0));
    reset_latency = 3;
    reset_output_latency = 7;
    apb_reset_latency = 4;
    void'($value$plusargs("core_reset_min=%d", core_reset_min));
    void'($value$plusargs("apb_reset_min=%d", apb_reset_min));
    dr_pct = 100;
    dr_low_start = 0;
    dr_low_len = 0;
    cr_pct = 100;
    cr_low_start = 0;
    cr_low_len = 0;
    early_open = 0;
    in_pct = 100;
    lat_min = 2;
    lat_max = 20;
    per_life = 1;
    gap = 0;
    active_max = 64;
    junk_pct = 0;
    stale_pct = 0;
    junk_absent = 0;
    hush_pct = 0;
    hold = 0;
    measure_ingress = 0;
    measure_dispatch = 0;
    measure_result = 0;
    dispatch_figure = "dispatch_rate";
    dispatch_goal = 950;
    reset_kind = 0;
    reset_at = 0;
    apb_background = 0;
    result_wait_max = 0;
    config_at = 0;
    config_value = 0;
    dispatch_wait_max = 0;
    count_stalled_finish = 0;
    finish_held = 0;
    watchdog_cycles = 20000;
    verbose = 0;
    trace_ray = -1;
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("trace_ray=%d", trace_ray));

    cycle = 0;
    errors = 0;
    life_total = 0;
    op_total = 0;
    cand_total = 0;
    cands_taken_total = 0;
    engine_on = 1'b0;
    block_first = 0;
    block_last = -1;
    row_pending = 1'b0;
    rr = 0;
    hush_state = 0;
    hush_blocked_until = 0;
    released = 1'b0;
    last_dispatch_cycle = 0;
    last_result_cycle = -100;
    last_ingress_any = -100;
    for (k = 0; k < 8; k++) last_ingress[k] = -100;
    last_dr_low = -100;
    core_reset_cycles = 0;
    core_reset_active = 1'b0;
    core_abandoned = 1'b0;
    clear_seen();
    lives_waiting = 0;
    stalled_finish_rows = 0;
    rule10_checked = 0;
    rule10_latest = 0;
    spacing_checked = 0;
    spacing_least = -1;
    spacing_least_text = "";
    results_while_low = 0;
    stale_results = 0;
    early_opens = 0;
    early_opens_stalled = 0;
    early_swapped = 0;
    early_opens_next = 0;
    commits_held = 1'b0;
    commit_shown[0] = 1'b0;
    commit_shown[1] = 1'b0;
    for (k = 0; k < 8; k++) begin
      slice_open_waits[k] = 0;
      slice_full_waits[k] = 0;
      slice_drained[k] = -1;
    end
    for (k = 0; k < EVENT_KINDS; k++) event_now[k] = 0;
    bound_checked = 0;
    bound_least = 1 << 30;
    bound_least_text = "";
    bound_cancelled = 0;
    bound_waited = 0;
    bound_undue = 0;
    bound_by_result = 0;
    bound_by_finish = 0;
    row_slices = '0;
    prev_dispatch_hold = 1'b0;
    prev_commit_hold[0] = 1'b0;
    prev_commit_hold[1] = 1'b0;
    res_valid[0] = 1'b0;
    res_valid[1] = 1'b0;
    res_wait[0] = 0;
    res_wait[1] = 0;
    dr_q = 1'b0;
    cr_q[0] = 1'b0;
    cr_q[1] = 1'b0;
    probe_base = 0;
    probe_dispatch_at = -1;
    apb_request = 1'b0;
    apb_busy = 1'b0;
    apb_started = 1'b0;
    apb_done = 1'b0;
    apb_abandoned = 1'b0;
    apb_error = 1'b0;
    apb_state = 0;
    apb_reset_cycles = 0;
    apb_bg_active = 1'b0;
    apb_hold_in_reset = 1'b0;
    apb_direct = 1'b0;
    apb_bg_count = 0;
    apb_chain = 0;
    apb_chain_errors = 0;
    for (k = 0; k < RAYS; k++) begin
      ray_life[k] = -1;
      ray_prev_life[k] = -1;
      ray_finish_at[k] = 0;
      ray_busy_until[k] = 0;
      ray_stale[k] = 0;
    end
    for (k = 0; k < RAYS * 8; k++) slot_out[k] = 1'b0;
    for (k = 0; k < MAX_LIVES; k++) begin
      life_state[k] = LIFE_IDLE;
    end

    // port defaults and power-up reset of both domains
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    ingress0_valid = 1'b0;
    ingress1_valid = 1'b0;
    ingress0_data = '0;
    ingress1_data = '0;
    ray_valid = 1'b0;
    ray_op = 1'b0;
    ray_id = '0;
    ray_tmax = '0;
    dispatch_ready = 1'b0;
    commit0_ready = 1'b0;
    commit1_ready = 1'b0;
    result0_valid = 1'b0;
    result1_valid = 1'b0;
    result0_data = '0;
    result1_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    $display("minimum reset lengths: rst_n %0d clk cycles, apb_presetn %0d apb_pclk cycles", core_reset_min, apb_reset_min);
    cases_dir = "tests/cases";
    void'($value$plusargs("cases=%s", cases_dir));
    file = $fopen({cases_dir, "/", test_name, ".txt"}, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s/%s.txt", cases_dir, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    fork
      begin
        repeat (core_reset_min) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_reset_min) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    repeat (4) @(negedge clk);

    block_begin = 0;
    while (!$feof(file) && errors <= 30) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#" || line.substr(0, 0) == "\n") continue;
      word = "";
      void'($sscanf(line, "%s", word));
      if (word == "set") begin
        void'($sscanf(line, "%s %s %d", word, name, value));
        set_knob(name, value);
      end else if (word == "life") begin
        read_life(line);
      end else if (word == "run") begin
        if (life_total > block_begin) run_block(block_begin, life_total - 1);
        block_begin = life_total;
      end else if (word == "snapshot") begin
        settle_apb();
        take_snapshot();
      end else if (word == "counter") begin
        void'($sscanf(line, "%s %d %d", word, k, value));
        check_counter(k, value);
      end else if (word == "mark") begin
        void'($sscanf(line, "%s %d", word, k));
        take_snapshot(k);
        marked[k] = snapshot[k];
      end else if (word == "delta") begin
        void'($sscanf(line, "%s %d %d", word, k, value));
        take_snapshot(k);
        if (snapshot[k] - marked[k] !== 32'(value))
          fail($sformatf("counter %0d moved by %0d, expected %0d", k, snapshot[k] - marked[k], value));
      end else if (word == "delta_min") begin
        void'($sscanf(line, "%s %d %d", word, k, value));
        take_snapshot(k);
        $display("counter %0d moved by %0d, at least %0d wanted", k, snapshot[k] - marked[k], value);
        if (snapshot[k] - marked[k] < 32'(value))
          fail($sformatf("counter %0d moved by %0d, at least %0d wanted", k, snapshot[k] - marked[k], value));
      end else if (word == "snapshot_hold") begin
        for (k = 0; k < 16; k++) begin
          apb_access(1'b0, 12'h100 + 12'(4 * k), 32'h0, error, rdata);
          if (error || rdata !== snapshot[k]) fail($sformatf("counter %0d changed without a snapshot", k));
        end
      end else if (word == "restart_schedule") begin
        // The random stream and the row rotation start again, so that a phase of a run
        // schedules its rows much as a run of its own would.
        restart_random();
        rr = 0;
      end else if (word == "dispatch_figure") begin
        void'($sscanf(line, "%s %s %d", word, name, value));
        dispatch_figure = name;
        dispatch_goal = value;
      end else if (word == "apb_write" || word == "apb_read") begin
        logic [31:0] data_word;
        int address;
        int expect_error;
        void'($sscanf(line, "%s %d %d %d", word, address, data_word, expect_error));
        apb_check(word == "apb_write", 12'(address), data_word, expect_error != 0);
      end else if (word == "apb_chain") begin
        void'($sscanf(line, "%s %d", word, value));
        settle_apb();
        apb_chain = value - 1;
        apb_chain_errors = 0;
        apb_check(1'b0, ADDR_ID, ID_VALUE, 1'b0);
        if (apb_chain != 0) fail($sformatf("%0d back-to-back reads were not made", apb_chain));
        if (apb_chain_errors != 0) fail($sformatf("%0d back-to-back reads ended with pslverr", apb_chain_errors));
        apb_chain = 0;
      end else if (word == "reset") begin
        void'($sscanf(line, "%s %s %d", word, which, value));
        settle_apb();
        pulse_reset(which, value);
      end else if (word == "idle") begin
        void'($sscanf(line, "%s %d", word, value));
        repeat (value) @(negedge clk);
      end else if (word == "sweep") begin
        void'($sscanf(line, "%s %s %s", word, which, name));
        sweep(which, name);
      end else if (word == "held_sweep") begin
        held_sweep();
      end else if (word == "probe") begin
        void'($sscanf(line, "%s %d %d", word, k, value));
        probe(k, value);
      end else if (word == "expect_rule10") begin
        void'($sscanf(line, "%s %d", word, value));
        if (rule10_checked < value)
          fail($sformatf("rule 10 checked after %0d accepts, at least %0d wanted", rule10_checked, value));
      end else if (word == "expect_stalled_finish") begin
        void'($sscanf(line, "%s %d", word, value));
        if (stalled_finish_rows < value)
          fail($sformatf("%0d stalled rows held a last candidate and its finish, %0d wanted",
                         stalled_finish_rows, value));
      end else if (word == "expect_results_while_low") begin
        void'($sscanf(line, "%s %d", word, value));
        if (results_while_low < value)
          fail($sformatf("%0d results taken while dispatch_ready was low, %0d wanted", results_while_low, value));
      end else if (word == "expect_early_opens") begin
        int next;
        int stalled;
        void'($sscanf(line, "%s %d %d %d", word, value, next, stalled));
        if (early_opens < value || early_opens_next < next || early_opens_stalled < stalled)
          fail($sformatf("opens ahead of the commit of the life before: %0d, %0d in the cycle after its finish, %0d with commits held; %0d, %0d and %0d wanted",
                         early_opens, early_opens_next, early_opens_stalled, value, next, stalled));
      end else if (word == "expect_prompt_dispatch") begin
        int stream_life;
        void'($sscanf(line, "%s %d %d %d", word, k, stream_life, value));
        check_prompt_dispatch(k, stream_life, value);
      end else if (word == "expect_offer_order") begin
        check_offer_order();
      end else if (word == "abandon_sweep") begin
        settle_apb();
        abandon_sweep();
      end else if (word == "expect_stale") begin
        void'($sscanf(line, "%s %d", word, value));
        if (stale_results < value)
          fail($sformatf("%0d results for entries dispatched before a core reset came back, %0d wanted",
                         stale_results, value));
      end else if (word == "end") begin
        break;
      end else begin
        fail({"unknown scenario command: ", line});
      end
    end
    $fclose(file);

    $display("rule 10: checked after %0d accepts in idle windows, latest pruned dispatch at t+%0d",
             rule10_checked, rule10_latest);
    if (spacing_checked > 0)
      $display("dispatch spacing: %0d records checked against the ray's record before, closest %0d cycles (%s), bound %0d",
               spacing_checked, spacing_least, spacing_least_text, SPACING_MIN);
    else
      $display("dispatch spacing: no record checked");
    $display("stalled rows with a last candidate and its finish: %0d, results while dispatch_ready low: %0d, stale results: %0d",
             stalled_finish_rows, results_while_low, stale_results);
    $display("commit bound: %0d commits checked (%0d after a result, %0d after a finish), not checked %0d with an undispatched candidate, %0d near an input queue wait, %0d without a due transfer",
             bound_checked, bound_by_result, bound_by_finish, bound_cancelled, bound_waited, bound_undue);
    if (bound_checked > 0) $display("commit bound: least margin %0d cycles, %s", bound_least, bound_least_text);
    $display("FIGURE commit_bound_checked %0d", bound_checked);
    if (bound_checked > 0) $display("FIGURE commit_bound_margin %0d", bound_least);
    if (early_opens > 0)
      $display("opens ahead of the commit of the life before: %0d, %0d in the cycle after its finish, %0d with commits held, %0d commits in the other order",
               early_opens, early_opens_next, early_opens_stalled, early_swapped);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
