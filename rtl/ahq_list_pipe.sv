// ============================================================================
// ahq_list_pipe.sv  List pipeline S0 to S4 with its six macros
// ============================================================================

module ahq_list_pipe
  import ahq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Result queue head
  input  logic                       res_head_valid,
  input  logic [LANE_RES_BITS-1:0]   res_head_data,
  output logic                       res_pop,

  // Input queue head
  input  logic                       in_head_valid,
  input  logic                       in_head_open,
  input  logic                       in_head_candidate,
  input  logic                       in_head_finish,
  input  logic [LOCAL_RAY_BITS-1:0]  in_head_ray,
  input  logic [RECORD_BITS-1:0]     in_head_payload,
  output logic                       in_pop,

  // Ray state lookups and picks
  input  logic                       head_room,
  input  logic                       head_commit_ready,
  input  logic                       offer_ready,
  input  logic                       offer_for_note,
  input  logic [LOCAL_RAY_BITS-1:0]  offer_ray,
  input  logic                       commit_ready,
  input  logic [LOCAL_RAY_BITS-1:0]  commit_ray,
  input  logic                       landing_available,
  input  logic                       commit_available,
  input  logic                       result_wants_offer,

  // Ops by stage
  output logic                       s0_candidate,
  output logic                       s0_offer,
  output logic                       s0_commit,
  output logic                       s0_credit,
  output logic                       s1_candidate,
  output logic                       s1_offer,
  output logic                       s1_commit,
  output logic [LOCAL_RAY_BITS-1:0]  s1_ray,
  output logic                       s2_valid,
  output logic                       s2_candidate,
  output logic                       s2_offer,
  output logic                       s2_commit,
  output logic                       s2_note_consumed,
  output logic [LOCAL_RAY_BITS-1:0]  s2_ray,

  // S1 reads of the ray flops
  input  logic                       s1_open,
  input  logic                       s1_note_valid,
  input  logic                       s1_note_dropped,
  input  logic [SLOT_BITS-1:0]       s1_note_slot,

  // Summary of the word in S3
  output logic                       s3_valid,
  output logic [LOCAL_RAY_BITS-1:0]  s3_ray,
  output logic                       s3_open,
  output logic [3:0]                 s3_candidate_room,
  output logic                       s3_want_offer,
  output logic                       s3_commit_pending,
  output logic                       s3_note_consumed,

  // Messages from S2
  output logic                       s2_offer_valid,
  output logic [SLOT_BITS-1:0]       s2_offer_slot,
  output logic                       s2_cancel_valid,
  output logic                       s2_offer_squash,
  output logic                       s2_offer_unused,
  output logic                       s2_commit_unused,

  // Record access in S3
  output logic                       record_valid,
  output logic                       record_write,
  output logic [LOCAL_RAY_BITS-1:0]  record_ray,
  output logic [SLOT_BITS-1:0]       record_slot,
  output logic [RECORD_BITS-1:0]     record_data,

  // Commit in S4
  output logic                       s4_commit_valid,
  output logic [LOCAL_RAY_BITS-1:0]  s4_commit_ray,
  output logic                       s4_commit_hit,

  // Events of the op in S3
  output logic                       ev_insert,
  output logic                       ev_cull,
  output logic                       ev_cand_closed,
  output logic                       ev_ray_op_drop,
  output logic                       ev_result_drop,
  output logic                       ev_accept,
  output logic                       ev_commit,
  output logic                       ev_prune
);

  // ---------------------------------------------------------------------------
  // List word
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [SLOTS-1:0][30:0] distance;
    logic [30:0]            bound;
    logic [SLOTS-1:0][2:0]  state;
    logic [27:0]            order;
    logic                   open;
    logic                   finished;
    logic                   terminated;
    logic                   held_terminate;
    logic                   awaiting_note;
  } word_t;

  typedef struct packed {
    logic                      open;
    logic                      candidate;
    logic                      finish;
    logic                      result;
    logic                      offer;
    logic                      commit;
    logic                      credit;
  } op_t;

  // ---------------------------------------------------------------------------
  // S0 op select
  // ---------------------------------------------------------------------------
  // A result goes first, then a due commit (one per ray life, so it starves
  // nothing), then the input queue head, then an offer. A result also offers
  // for its ray when the ray asks for an offer and a landing credit is free, so
  // offers need no slot of their own while results flow. An offer that the
  // queue head has passed OFFER_WAIT times goes ahead of the head, because a
  // stream of candidates can keep the head able in every cycle. A candidate
  // waits for a free slot, and an open waits while its ray has a commit due or
  // an op in S1 to S3, so that it never meets a ray whose commit is still to
  // leave.
  logic                      s1_valid;
  logic                      s3_valid_q;
  logic [LOCAL_RAY_BITS-1:0] s3_ray_q;
  logic                      head_busy;
  logic                      head_able;
  logic                      offer_able;
  logic                      commit_able;
  logic                      head_go;
  logic                      offer_go;
  logic                      commit_go;
  logic                      offer_first;
  op_t                       s0_op;
  logic [LOCAL_RAY_BITS-1:0] s0_ray;
  logic                      s0_valid;
  logic [RECORD_BITS-1:0]    s0_payload;

  assign head_busy = (s1_valid && s1_ray == in_head_ray) ||
                     (s2_valid && s2_ray == in_head_ray) ||
                     (s3_valid_q && s3_ray_q == in_head_ray);

  assign head_able   = in_head_valid &&
                       (in_head_finish || (in_head_candidate && head_room) ||
                        (in_head_open && !head_commit_ready && !head_busy));
  // An op that only merges a notification needs no landing credit, so that a
  // ray waiting for its notification never waits for the batch former too
  assign offer_able  = offer_ready && (landing_available || offer_for_note);
  assign commit_able = commit_ready && commit_available;

  assign commit_go = !res_head_valid && commit_able;
  assign head_go   = !res_head_valid && !commit_able && head_able && !(offer_first && offer_able);
  assign offer_go  = !res_head_valid && !commit_able && offer_able && (!head_able || offer_first);

  // Offer wait count
  localparam int OFFER_WAIT = 12;

  logic [3:0] offer_passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_passed <= '0;
    end else if (offer_go) begin
      offer_passed <= '0;
    end else if (head_go && offer_able) begin
      offer_passed <= offer_passed + 4'd1;
    end
  end

  assign offer_first = offer_passed == 4'(OFFER_WAIT);

  assign res_pop = res_head_valid;
  assign in_pop  = head_go;

  always_comb begin
    s0_op           = '0;
    s0_op.result    = res_head_valid;
    s0_op.open      = head_go && in_head_open;
    s0_op.candidate = head_go && in_head_candidate;
    s0_op.finish    = head_go && in_head_finish;
    s0_op.offer     = offer_go;
    s0_op.commit    = commit_go;
    s0_op.credit    = landing_available && (offer_go || (res_head_valid && result_wants_offer));
    s0_valid        = res_head_valid || head_go || offer_go || commit_go;
    if (res_head_valid) begin
      s0_ray     = res_head_data[LOCAL_RAY_BITS-1:0];
      s0_payload = {{(RECORD_BITS - LANE_RES_BITS){1'b0}}, res_head_data};
    end else if (head_go) begin
      s0_ray     = in_head_ray;
      s0_payload = in_head_payload;
    end else if (offer_go) begin
      s0_ray     = offer_ray;
      s0_payload = '0;
    end else begin
      s0_ray     = commit_ray;
      s0_payload = '0;
    end
  end

  assign s0_candidate = s0_op.candidate;
  assign s0_offer     = s0_op.offer;
  assign s0_commit    = s0_op.commit;
  assign s0_credit    = s0_op.credit;

  // ---------------------------------------------------------------------------
  // List macros
  // ---------------------------------------------------------------------------
  logic [5:0][63:0] macro_read;
  logic [5:0][63:0] macro_write;
  logic [5:0]       macro_write_enable;
  word_t            s3_word;
  logic             s3_insert;
  logic [1:0]       s3_insert_pair;

  for (genvar m = 0; m < 6; m++) begin : g_macro
    ahq_sram_1r1w_128x64 u_list (
      .clk           (clk),
      .read_enable   (s0_valid),
      .read_address  (s0_ray),
      .read_data     (macro_read[m]),
      .write_enable  (macro_write_enable[m]),
      .write_address (s3_ray_q),
      .write_data    (macro_write[m])
    );
  end

  // Distances sit two to a macro and change only on insert
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_write[m] = {1'b0, s3_word.distance[2 * m + 1], 1'b0, s3_word.distance[2 * m]};
      macro_write_enable[m] = s3_valid_q && s3_insert && s3_insert_pair == m[1:0];
    end
    macro_write[4] = {4'd0, s3_word.awaiting_note, s3_word.open, s3_word.finished,
                      s3_word.terminated, s3_word.held_terminate, s3_word.state, s3_word.bound};
    macro_write[5] = {36'd0, s3_word.order};
    macro_write_enable[4] = s3_valid_q;
    macro_write_enable[5] = s3_valid_q;
  end

  // ---------------------------------------------------------------------------
  // S1 macro read and forwarding from S3 and S4
  // ---------------------------------------------------------------------------
  // A read and a write of one address at one edge return the old word, so the
  // three words written after this op's read are taken from S2 to S4 instead.
  // S3 and S4 are selected here and the S2 output when loading S2.
  op_t                       s1_op;
  logic [RECORD_BITS-1:0]    s1_payload;
  word_t                     macro_word;
  word_t                     s1_word;
  word_t                     s4_word;
  logic                      s4_valid;
  logic [LOCAL_RAY_BITS-1:0] s4_ray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_op    <= '0;
      s1_ray   <= '0;
    end else begin
      s1_valid <= s0_valid;
      s1_op    <= s0_op;
      s1_ray   <= s0_ray;
    end
  end

  // The payload is loaded whenever a queue has a head, which is early in the
  // cycle; without a valid op in S1 it is not read.
  logic payload_clk;

  ahq_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (res_head_valid || in_head_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    s1_payload <= s0_payload;
  end

  assign s1_candidate = s1_valid && s1_op.candidate;
  assign s1_offer     = s1_valid && s1_op.credit;
  assign s1_commit    = s1_valid && s1_op.commit;

  // Bits above the fields of the last two macros are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][63:0] macro_read_unused;
  assign macro_read_unused = macro_read;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_word.distance[2 * m]     = macro_read[m][30:0];
      macro_word.distance[2 * m + 1] = macro_read[m][62:32];
    end
    macro_word.bound          = macro_read[4][30:0];
    macro_word.state          = macro_read[4][54:31];
    macro_word.held_terminate = macro_read[4][55];
    macro_word.terminated     = macro_read[4][56];
    macro_word.finished       = macro_read[4][57];
    macro_word.open           = macro_read[4][58];
    macro_word.awaiting_note  = macro_read[4][59];
    macro_word.order          = macro_read[5][27:0];
  end

  // The macros keep their contents through a reset and power up unknown, so a
  // ray that the flops hold closed reads as an empty word.
  always_comb begin
    if (s3_valid_q && s3_ray_q == s1_ray) begin
      s1_word = s3_word;
    end else if (s4_valid && s4_ray == s1_ray) begin
      s1_word = s4_word;
    end else if (s1_open) begin
      s1_word = macro_word;
    end else begin
      s1_word = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // S1 op decode
  // ---------------------------------------------------------------------------
  logic s1_tmax_bad;

  assign s1_tmax_bad = s1_payload[31] || (s1_payload[30:23] == 8'hFF && s1_payload[22:0] != '0);

  // ---------------------------------------------------------------------------
  // S2 registers
  // ---------------------------------------------------------------------------
  op_t                    s2_op;
  word_t                  s2_word;
  word_t                  word_in;
  word_t                  word_out;
  logic                   s2_tmax_bad;
  logic [RECORD_BITS-1:0] s2_payload;
  logic                   s2_note_valid;
  logic                   s2_note_dropped;
  logic [SLOT_BITS-1:0]   s2_note_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_op         <= '0;
      s2_ray        <= '0;
      s2_note_valid <= 1'b0;
    end else begin
      s2_valid      <= s1_valid;
      s2_op         <= s1_op;
      s2_ray        <= s1_ray;
      s2_note_valid <= s1_valid && s1_note_valid;
    end
  end

  // The op now in S2 writes the newest word of the ray, so an op behind it on
  // the same ray takes that word straight from the S2 output.
  logic s1_forward;

  assign s1_forward = s2_valid && s2_ray == s1_ray;

  logic s2_clk;

  ahq_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_word         <= s1_forward ? word_out : s1_word;
    s2_tmax_bad     <= s1_tmax_bad;
    s2_note_dropped <= s1_note_dropped;
    s2_note_slot    <= s1_note_slot;
    s2_payload      <= s1_payload;
  end

  assign s2_candidate     = s2_op.candidate;
  assign s2_offer         = s2_op.credit;
  assign s2_commit        = s2_op.commit;
  assign s2_note_consumed = s2_note_valid;

  // ---------------------------------------------------------------------------
  // S2 update
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]     free_out;
  logic [SLOTS-1:0]     queued_out;
  logic [SLOTS-1:0]     outstanding_out;
  logic [SLOTS-1:0]     busy_out;
  logic                 insert_valid;
  logic [SLOT_BITS-1:0] insert_slot;
  logic                 commit_valid;
  logic                 commit_hit;
  logic [SLOT_BITS-1:0] commit_slot;
  logic                 note_consumed;
  logic                 update_insert;
  logic                 update_cull;
  logic                 update_cand_closed;
  logic                 update_ray_op_drop;
  logic                 update_result_drop;
  logic                 update_accept;
  logic                 update_commit;
  logic                 update_prune;
  logic                 offer_valid;
  logic                 cancel_valid;
  logic                 offer_squash;
  logic                 offer_unsent;
  logic                 offer_unused;
  logic                 commit_unused;

  // The payload holds the candidate record, the t-max or the result fields
  logic [30:0]          s2_distance;
  logic [KIND_BITS-1:0] s2_kind;
  logic [SLOT_BITS-1:0] s2_slot;

  assign word_in     = s2_word;
  assign s2_distance = s2_payload[30:0];
  assign s2_kind     = s2_payload[LANE_RES_BITS-1 -: KIND_BITS];
  assign s2_slot     = s2_payload[LOCAL_RAY_BITS +: SLOT_BITS];

  ahq_list_update u_update (
    .op_open            (s2_valid && s2_op.open),
    .op_candidate       (s2_valid && s2_op.candidate),
    .op_finish          (s2_valid && s2_op.finish),
    .op_result          (s2_valid && s2_op.result),
    .op_offer           (s2_valid && s2_op.offer),
    .op_commit          (s2_valid && s2_op.commit),
    .op_credit          (s2_valid && s2_op.credit),
    .op_distance        (s2_distance),
    .op_tmax_bad        (s2_tmax_bad),
    .op_kind            (s2_kind),
    .op_slot            (s2_slot),
    .offer_unsent       (offer_unsent),
    .note_valid         (s2_note_valid),
    .note_dropped       (s2_note_dropped),
    .note_slot          (s2_note_slot),
    .dist_in            (word_in.distance),
    .bound_in           (word_in.bound),
    .state_in           (word_in.state),
    .order_in           (word_in.order),
    .open_in            (word_in.open),
    .finished_in        (word_in.finished),
    .terminated_in      (word_in.terminated),
    .held_terminate_in  (word_in.held_terminate),
    .awaiting_note_in   (word_in.awaiting_note),
    .dist_out           (word_out.distance),
    .bound_out          (word_out.bound),
    .state_out          (word_out.state),
    .order_out          (word_out.order),
    .open_out           (word_out.open),
    .finished_out       (word_out.finished),
    .terminated_out     (word_out.terminated),
    .held_terminate_out (word_out.held_terminate),
    .awaiting_note_out  (word_out.awaiting_note),
    .free_out           (free_out),
    .queued_out         (queued_out),
    .outstanding_out    (outstanding_out),
    .busy_out           (busy_out),
    .insert_valid       (insert_valid),
    .insert_slot        (insert_slot),
    .offer_valid        (offer_valid),
    .offer_slot         (s2_offer_slot),
    .offer_unused       (offer_unused),
    .cancel_valid       (cancel_valid),
    .offer_squash       (offer_squash),
    .commit_valid       (commit_valid),
    .commit_hit         (commit_hit),
    .commit_slot        (commit_slot),
    .commit_unused      (commit_unused),
    .note_consumed      (note_consumed),
    .ev_insert          (update_insert),
    .ev_cull            (update_cull),
    .ev_cand_closed     (update_cand_closed),
    .ev_ray_op_drop     (update_ray_op_drop),
    .ev_result_drop     (update_result_drop),
    .ev_accept          (update_accept),
    .ev_commit          (update_commit),
    .ev_prune           (update_prune)
  );

  // The ray's outstanding offer has not left the slice while the op that made
  // it is in S3 or S4
  assign offer_unsent = (s3_valid_q && s3_offer && s3_ray_q == s2_ray) ||
                        (s4_valid && s4_offer && s4_ray == s2_ray);

  assign s2_offer_valid   = offer_valid;
  assign s2_cancel_valid  = cancel_valid;
  assign s2_offer_squash  = offer_squash;
  assign s2_offer_unused  = offer_unused;
  assign s2_commit_unused = commit_unused;

  // ---------------------------------------------------------------------------
  // S3 registers
  // ---------------------------------------------------------------------------
  logic                   s3_read;
  logic                   s3_offer;
  logic                   s4_offer;
  logic [SLOT_BITS-1:0]   s3_access_slot;
  logic                   s3_commit;
  logic                   s3_commit_hit;
  logic [RECORD_BITS-1:0] s3_record;
  logic [SLOTS-1:0]       s3_free;
  logic [SLOTS-1:0]       s3_queued;
  logic [SLOTS-1:0]       s3_outstanding;
  logic [SLOTS-1:0]       s3_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q        <= 1'b0;
      s3_ray_q          <= '0;
      s3_insert         <= 1'b0;
      s3_read           <= 1'b0;
      s3_offer          <= 1'b0;
      s3_commit         <= 1'b0;
      s3_note_consumed  <= 1'b0;
      ev_insert         <= 1'b0;
      ev_cull           <= 1'b0;
      ev_cand_closed    <= 1'b0;
      ev_ray_op_drop    <= 1'b0;
      ev_result_drop    <= 1'b0;
      ev_accept         <= 1'b0;
      ev_commit         <= 1'b0;
      ev_prune          <= 1'b0;
    end else begin
      s3_valid_q        <= s2_valid;
      s3_ray_q          <= s2_ray;
      s3_insert         <= insert_valid;
      s3_read           <= offer_valid || (commit_valid && commit_hit);
      s3_offer          <= offer_valid;
      s3_commit         <= commit_valid;
      s3_note_consumed  <= s2_valid && note_consumed;
      ev_insert         <= update_insert;
      ev_cull           <= update_cull;
      ev_cand_closed    <= update_cand_closed;
      ev_ray_op_drop    <= update_ray_op_drop;
      ev_result_drop    <= update_result_drop;
      ev_accept         <= update_accept;
      ev_commit         <= update_commit;
      ev_prune          <= update_prune;
    end
  end

  logic s3_clk;

  ahq_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_word        <= word_out;
    s3_free        <= free_out;
    s3_queued      <= queued_out;
    s3_outstanding <= outstanding_out;
    s3_busy        <= busy_out;
    s3_commit_hit  <= commit_hit;
    s3_insert_pair <= insert_slot[2:1];
    s3_access_slot <= insert_valid ? insert_slot : offer_valid ? s2_offer_slot : commit_slot;
    s3_record      <= s2_payload;
  end

  assign s3_valid = s3_valid_q;
  assign s3_ray   = s3_ray_q;
  assign s3_open  = s3_word.open;

  // ---------------------------------------------------------------------------
  // S3 summary for the ray flops
  // ---------------------------------------------------------------------------
  // A ray that drops candidates reports room for all eight, so that a
  // candidate for it never waits at the queue head.
  logic [3:0] s3_free_count;

  always_comb begin
    s3_free_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      s3_free_count = s3_free_count + {3'd0, s3_free[s]};
    end
  end

  assign s3_commit_pending = s3_word.open & (s3_word.finished | s3_word.terminated) & ~|s3_busy &
                             ~s3_word.awaiting_note;
  assign s3_want_offer     = s3_word.open & |s3_queued & ~|s3_outstanding & ~s3_word.awaiting_note;
  assign s3_candidate_room = (s3_word.open & ~s3_word.terminated & ~s3_commit_pending) ?
                             s3_free_count : 4'd8;

  // ---------------------------------------------------------------------------
  // S3 record access
  // ---------------------------------------------------------------------------
  assign record_valid = s3_insert || s3_read;
  assign record_write = s3_insert;
  assign record_ray   = s3_ray_q;
  assign record_slot  = s3_access_slot;
  assign record_data  = s3_record;

  // ---------------------------------------------------------------------------
  // S4 registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid        <= 1'b0;
      s4_ray          <= '0;
      s4_commit_valid <= 1'b0;
      s4_offer        <= 1'b0;
    end else begin
      s4_valid        <= s3_valid_q;
      s4_ray          <= s3_ray_q;
      s4_commit_valid <= s3_commit;
      s4_offer        <= s3_offer;
    end
  end

  logic s4_clk;

  ahq_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_word       <= s3_word;
    s4_commit_hit <= s3_commit_hit;
  end

  assign s4_commit_ray = s4_ray;

endmodule
