// ============================================================================
// ahq_slice.sv  Slice partition of 128 rays
// ============================================================================

module ahq_slice
  import ahq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Input lanes
  input  logic                       row_ray_valid,
  input  logic                       row_ray_op,
  input  logic [LOCAL_RAY_BITS-1:0]  row_ray_id,
  input  logic [DIST_BITS-1:0]       row_ray_tmax,
  input  logic                       row_cand0_valid,
  input  logic [LANE_CAND_BITS-1:0]  row_cand0_data,
  input  logic                       row_cand1_valid,
  input  logic [LANE_CAND_BITS-1:0]  row_cand1_data,
  output logic                       row_credit,

  // Result lanes
  input  logic                       res0_valid,
  input  logic [LANE_RES_BITS-1:0]   res0_data,
  input  logic                       res1_valid,
  input  logic [LANE_RES_BITS-1:0]   res1_data,
  output logic                       res_credit,

  // Upstream link
  output logic                       up_valid,
  output logic                       up_cancel,
  output logic [LOCAL_RAY_BITS-1:0]  up_ray,
  output logic [SLOT_BITS-1:0]       up_slot,
  output logic [RECORD_BITS-1:0]     up_record,
  input  logic                       up_credit,

  // Outcome notifications
  input  logic                       note_valid,
  input  logic                       note_dropped,
  input  logic [LOCAL_RAY_BITS-1:0]  note_ray,
  input  logic [SLOT_BITS-1:0]       note_slot,

  // Commit link
  output logic                       commit_valid,
  output logic [LOCAL_RAY_BITS-1:0]  commit_ray,
  output logic [RECORD_BITS-1:0]     commit_record,
  input  logic                       commit_credit,

  // Events
  output logic [SLICE_EVENTS-1:0]    event_pulse,

  // Scan
  input  logic                       scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------
  // Two stages, matched by the spine, so that the reset reaches every corner
  // of the slice from a register.
  logic reset_stage;
  logic slice_rst_n;

  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
    slice_rst_n <= reset_stage;
  end

  // ---------------------------------------------------------------------------
  // Notification port register
  // ---------------------------------------------------------------------------
  logic                      note_valid_q;
  logic                      note_dropped_q;
  logic [LOCAL_RAY_BITS-1:0] note_ray_q;
  logic [SLOT_BITS-1:0]      note_slot_q;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      note_valid_q <= 1'b0;
    end else begin
      note_valid_q <= note_valid;
    end
  end

  always_ff @(posedge clk) begin
    note_dropped_q <= note_dropped;
    note_ray_q     <= note_ray;
    note_slot_q    <= note_slot;
  end

  // ---------------------------------------------------------------------------
  // Input and result queues
  // ---------------------------------------------------------------------------
  logic                      in_head_valid;
  logic                      in_head_open;
  logic                      in_head_candidate;
  logic                      in_head_finish;
  logic [LOCAL_RAY_BITS-1:0] in_head_ray;
  logic [RECORD_BITS-1:0]    in_head_payload;
  logic                      in_pop;
  logic                      res_head_valid;
  logic [LANE_RES_BITS-1:0]  res_head_data;
  logic                      res_pop;

  ahq_slice_input u_input (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .row_ray_valid     (row_ray_valid),
    .row_ray_op        (row_ray_op),
    .row_ray_id        (row_ray_id),
    .row_ray_tmax      (row_ray_tmax),
    .row_cand0_valid   (row_cand0_valid),
    .row_cand0_data    (row_cand0_data),
    .row_cand1_valid   (row_cand1_valid),
    .row_cand1_data    (row_cand1_data),
    .row_credit        (row_credit),
    .res0_valid        (res0_valid),
    .res0_data         (res0_data),
    .res1_valid        (res1_valid),
    .res1_data         (res1_data),
    .res_credit        (res_credit),
    .in_head_valid     (in_head_valid),
    .in_head_open      (in_head_open),
    .in_head_candidate (in_head_candidate),
    .in_head_finish    (in_head_finish),
    .in_head_ray       (in_head_ray),
    .in_head_payload   (in_head_payload),
    .in_pop            (in_pop),
    .res_head_valid    (res_head_valid),
    .res_head_data     (res_head_data),
    .res_pop           (res_pop)
  );

  // ---------------------------------------------------------------------------
  // List pipeline
  // ---------------------------------------------------------------------------
  logic                      head_room;
  logic                      head_commit_ready;
  logic                      offer_ready;
  logic                      offer_for_note;
  logic [LOCAL_RAY_BITS-1:0] offer_ray;
  logic                      commit_ready;
  logic [LOCAL_RAY_BITS-1:0] commit_pick_ray;
  logic                      landing_available;
  logic                      commit_available;
  logic                      s0_candidate;
  logic                      s0_offer;
  logic                      s0_commit;
  logic                      s0_credit;
  logic                      result_wants_offer;
  logic                      s1_candidate;
  logic                      s1_offer;
  logic                      s1_commit;
  logic [LOCAL_RAY_BITS-1:0] s1_ray;
  logic                      s2_valid;
  logic                      s2_candidate;
  logic                      s2_offer;
  logic                      s2_commit;
  logic                      s2_note_consumed;
  logic [LOCAL_RAY_BITS-1:0] s2_ray;
  logic                      s1_open;
  logic                      s1_note_valid;
  logic                      s1_note_dropped;
  logic [SLOT_BITS-1:0]      s1_note_slot;
  logic                      s3_valid;
  logic [LOCAL_RAY_BITS-1:0] s3_ray;
  logic                      s3_open;
  logic [3:0]                s3_candidate_room;
  logic                      s3_want_offer;
  logic                      s3_commit_pending;
  logic                      s3_note_consumed;
  logic                      s2_offer_valid;
  logic [SLOT_BITS-1:0]      s2_offer_slot;
  logic                      s2_cancel_valid;
  logic                      s2_offer_squash;
  logic                      s2_offer_unused;
  logic                      s2_commit_unused;
  logic                      record_valid;
  logic                      record_write;
  logic [LOCAL_RAY_BITS-1:0] record_ray;
  logic [SLOT_BITS-1:0]      record_slot;
  logic [RECORD_BITS-1:0]    record_data;
  logic [RECORD_BITS-1:0]    read_data;
  logic                      s4_commit_valid;
  logic [LOCAL_RAY_BITS-1:0] s4_commit_ray;
  logic                      s4_commit_hit;
  logic                      ev_insert;
  logic                      ev_cull;
  logic                      ev_cand_closed;
  logic                      ev_ray_op_drop;
  logic                      ev_result_drop;
  logic                      ev_accept;
  logic                      ev_commit;
  logic                      ev_prune;

  ahq_list_pipe u_pipe (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .res_head_valid    (res_head_valid),
    .res_head_data     (res_head_data),
    .res_pop           (res_pop),
    .in_head_valid     (in_head_valid),
    .in_head_open      (in_head_open),
    .in_head_candidate (in_head_candidate),
    .in_head_finish    (in_head_finish),
    .in_head_ray       (in_head_ray),
    .in_head_payload   (in_head_payload),
    .in_pop            (in_pop),
    .head_room         (head_room),
    .head_commit_ready (head_commit_ready),
    .offer_ready       (offer_ready),
    .offer_for_note    (offer_for_note),
    .offer_ray         (offer_ray),
    .commit_ready      (commit_ready),
    .commit_ray        (commit_pick_ray),
    .landing_available (landing_available),
    .commit_available  (commit_available),
    .result_wants_offer(result_wants_offer),
    .s0_candidate      (s0_candidate),
    .s0_offer          (s0_offer),
    .s0_commit         (s0_commit),
    .s0_credit         (s0_credit),
    .s1_candidate      (s1_candidate),
    .s1_offer          (s1_offer),
    .s1_commit         (s1_commit),
    .s1_ray            (s1_ray),
    .s2_valid          (s2_valid),
    .s2_candidate      (s2_candidate),
    .s2_offer          (s2_offer),
    .s2_commit         (s2_commit),
    .s2_note_consumed  (s2_note_consumed),
    .s2_ray            (s2_ray),
    .s1_open           (s1_open),
    .s1_note_valid     (s1_note_valid),
    .s1_note_dropped   (s1_note_dropped),
    .s1_note_slot      (s1_note_slot),
    .s3_valid          (s3_valid),
    .s3_ray            (s3_ray),
    .s3_open           (s3_open),
    .s3_candidate_room (s3_candidate_room),
    .s3_want_offer     (s3_want_offer),
    .s3_commit_pending (s3_commit_pending),
    .s3_note_consumed  (s3_note_consumed),
    .s2_offer_valid    (s2_offer_valid),
    .s2_offer_slot     (s2_offer_slot),
    .s2_cancel_valid   (s2_cancel_valid),
    .s2_offer_squash   (s2_offer_squash),
    .s2_offer_unused   (s2_offer_unused),
    .s2_commit_unused  (s2_commit_unused),
    .record_valid      (record_valid),
    .record_write      (record_write),
    .record_ray        (record_ray),
    .record_slot       (record_slot),
    .record_data       (record_data),
    .s4_commit_valid   (s4_commit_valid),
    .s4_commit_ray     (s4_commit_ray),
    .s4_commit_hit     (s4_commit_hit),
    .ev_insert         (ev_insert),
    .ev_cull           (ev_cull),
    .ev_cand_closed    (ev_cand_closed),
    .ev_ray_op_drop    (ev_ray_op_drop),
    .ev_result_drop    (ev_result_drop),
    .ev_accept         (ev_accept),
    .ev_commit         (ev_commit),
    .ev_prune          (ev_prune)
  );

  // ---------------------------------------------------------------------------
  // Ray state flops
  // ---------------------------------------------------------------------------
  ahq_offer_sched u_sched (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .head_ray          (in_head_ray),
    .head_room         (head_room),
    .head_commit_ready (head_commit_ready),
    .result_ray        (res_head_data[LOCAL_RAY_BITS-1:0]),
    .result_wants_offer(result_wants_offer),
    .s0_candidate      (s0_candidate),
    .s0_offer          (s0_offer),
    .s0_commit         (s0_commit),
    .s1_candidate      (s1_candidate),
    .s1_offer          (s1_offer),
    .s1_commit         (s1_commit),
    .s1_ray            (s1_ray),
    .s2_valid          (s2_valid),
    .s2_candidate      (s2_candidate),
    .s2_offer          (s2_offer),
    .s2_commit         (s2_commit),
    .s2_note_consumed  (s2_note_consumed),
    .s2_ray            (s2_ray),
    .s3_valid          (s3_valid),
    .s3_ray            (s3_ray),
    .s3_open           (s3_open),
    .s3_candidate_room (s3_candidate_room),
    .s3_want_offer     (s3_want_offer),
    .s3_commit_pending (s3_commit_pending),
    .s3_note_consumed  (s3_note_consumed),
    .note_valid        (note_valid_q),
    .note_dropped      (note_dropped_q),
    .note_ray          (note_ray_q),
    .note_slot         (note_slot_q),
    .s1_open           (s1_open),
    .s1_note_valid     (s1_note_valid),
    .s1_note_dropped   (s1_note_dropped),
    .s1_note_slot      (s1_note_slot),
    .offer_ready       (offer_ready),
    .offer_for_note    (offer_for_note),
    .offer_ray         (offer_ray),
    .commit_ready      (commit_ready),
    .commit_ray        (commit_pick_ray)
  );

  // ---------------------------------------------------------------------------
  // Record banks
  // ---------------------------------------------------------------------------
  ahq_record_store u_records (
    .clk          (clk),
    .rst_n        (slice_rst_n),
    .access_valid (record_valid),
    .access_write (record_write),
    .access_ray   (record_ray),
    .access_slot  (record_slot),
    .write_data   (record_data),
    .read_data    (read_data)
  );

  // ---------------------------------------------------------------------------
  // Upstream and commit links
  // ---------------------------------------------------------------------------
  ahq_slice_output u_output (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .s0_credit         (s0_credit),
    .s0_commit         (s0_commit),
    .landing_available (landing_available),
    .commit_available  (commit_available),
    .s2_ray            (s2_ray),
    .s2_offer_valid    (s2_offer_valid),
    .s2_offer_slot     (s2_offer_slot),
    .s2_cancel_valid   (s2_cancel_valid),
    .s2_offer_squash   (s2_offer_squash),
    .s2_offer_unused   (s2_offer_unused),
    .s2_commit_unused  (s2_commit_unused),
    .s4_commit_valid   (s4_commit_valid),
    .s4_commit_ray     (s4_commit_ray),
    .s4_commit_hit     (s4_commit_hit),
    .read_data         (read_data),
    .up_valid          (up_valid),
    .up_cancel         (up_cancel),
    .up_ray            (up_ray),
    .up_slot           (up_slot),
    .up_record         (up_record),
    .up_credit         (up_credit),
    .commit_valid      (commit_valid),
    .commit_ray        (commit_ray),
    .commit_record     (commit_record),
    .commit_credit     (commit_credit)
  );

  // ---------------------------------------------------------------------------
  // Event pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse[EV_INSERT]      <= ev_insert;
      event_pulse[EV_CULL]        <= ev_cull;
      event_pulse[EV_CAND_CLOSED] <= ev_cand_closed;
      event_pulse[EV_RAY_OP_DROP] <= ev_ray_op_drop;
      event_pulse[EV_RESULT_DROP] <= ev_result_drop;
      event_pulse[EV_PRUNE]       <= ev_prune;
      event_pulse[EV_ACCEPT]      <= ev_accept;
      event_pulse[EV_COMMIT]      <= ev_commit;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after synthesis, so the RTL leaves the outputs low
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICE_SCAN_CHAINS-1:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

endmodule
