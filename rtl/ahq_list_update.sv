// ============================================================================
// ahq_list_update.sv  One-cycle update of a ray's list word
// ============================================================================

module ahq_list_update
  import ahq_pkg::*;
(
  // Operation
  input  logic                       op_open,
  input  logic                       op_candidate,
  input  logic                       op_finish,
  input  logic                       op_result,
  input  logic                       op_offer,
  input  logic                       op_commit,
  input  logic                       op_credit,
  input  logic [DIST_BITS-2:0]       op_distance,
  input  logic                       op_tmax_bad,
  input  logic [KIND_BITS-1:0]       op_kind,
  input  logic [SLOT_BITS-1:0]       op_slot,
  input  logic                       offer_unsent,

  // Outcome notification
  input  logic                       note_valid,
  input  logic                       note_dropped,
  input  logic [SLOT_BITS-1:0]       note_slot,

  // List word in
  input  logic [SLOTS-1:0][30:0]     dist_in,
  input  logic [30:0]                bound_in,
  input  logic [SLOTS-1:0][2:0]      state_in,
  input  logic [27:0]                order_in,
  input  logic                       open_in,
  input  logic                       finished_in,
  input  logic                       terminated_in,
  input  logic                       held_terminate_in,
  input  logic                       awaiting_note_in,

  // List word out
  output logic [SLOTS-1:0][30:0]     dist_out,
  output logic [30:0]                bound_out,
  output logic [SLOTS-1:0][2:0]      state_out,
  output logic [27:0]                order_out,
  output logic                       open_out,
  output logic                       finished_out,
  output logic                       terminated_out,
  output logic                       held_terminate_out,
  output logic                       awaiting_note_out,

  // Slot classes of the new word
  output logic [SLOTS-1:0]           free_out,
  output logic [SLOTS-1:0]           queued_out,
  output logic [SLOTS-1:0]           outstanding_out,
  output logic [SLOTS-1:0]           busy_out,

  // Record access and messages
  output logic                       insert_valid,
  output logic [SLOT_BITS-1:0]       insert_slot,
  output logic                       offer_valid,
  output logic [SLOT_BITS-1:0]       offer_slot,
  output logic                       offer_unused,
  output logic                       cancel_valid,
  output logic                       offer_squash,
  output logic                       commit_valid,
  output logic                       commit_hit,
  output logic [SLOT_BITS-1:0]       commit_slot,
  output logic                       commit_unused,
  output logic                       note_consumed,

  // Events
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
  // Slot states
  // ---------------------------------------------------------------------------
  // Codes chosen so that busy is |code[1:0] and offered or cancelled is
  // code[2:1] == 2'b01
  localparam logic [2:0] FREE       = 3'd0;
  localparam logic [2:0] QUEUED     = 3'd1;
  localparam logic [2:0] OFFERED    = 3'd2;
  localparam logic [2:0] CANCELLED  = 3'd3;
  localparam logic [2:0] COMMITTED  = 3'd4;
  localparam logic [2:0] DISPATCHED = 3'd5;
  localparam logic [2:0] HELD       = 3'd6;
  localparam logic [2:0] PRUNED     = 3'd7;

  // Order bit of the pair (a, b), a < b, set when a comes first
  function automatic int pair_index(int a, int b);
    return a * 7 - (a * (a - 1)) / 2 + (b - a - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Pairwise list order
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][SLOTS-1:0] precedes;

  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = 0; b < SLOTS; b++) begin
        if (a < b) begin
          precedes[a][b] = order_in[pair_index(a, b)];
        end else if (a > b) begin
          precedes[a][b] = ~order_in[pair_index(b, a)];
        end else begin
          precedes[a][b] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Distance compares
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] at_or_below;
  logic [SLOTS-1:0] beyond_bound;
  logic             below_bound;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      at_or_below[s]  = dist_in[s] <= op_distance;
      beyond_bound[s] = dist_in[s] >= bound_in;
    end
  end

  assign below_bound = op_distance < bound_in;

  // ---------------------------------------------------------------------------
  // Notification merge
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][2:0] state_merged;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      state_merged[s] = state_in[s];
      if (note_valid && note_slot == s[SLOT_BITS-1:0]) begin
        if (state_in[s] == OFFERED) begin
          state_merged[s] = note_dropped ? QUEUED : DISPATCHED;
        end else if (state_in[s] == CANCELLED) begin
          state_merged[s] = note_dropped ? FREE : PRUNED;
        end
      end
    end
  end

  // A result that overtook its notification leaves the offer outstanding until
  // the notification arrives. No slot is offered meanwhile, so the slot merge
  // above finds nothing and the notification only ends the wait.
  logic awaiting_merged;

  assign awaiting_merged = awaiting_note_in & ~note_valid;
  assign note_consumed   = note_valid;

  // ---------------------------------------------------------------------------
  // State classes after the merge
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] free_merged;
  logic [SLOTS-1:0] queued_merged;
  logic [SLOTS-1:0] outstanding_merged;
  logic [SLOTS-1:0] live_merged;
  logic [SLOTS-1:0] held_merged;
  logic [SLOTS-1:0] busy_merged;
  logic [SLOTS-1:0] committed_merged;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_merged[s]        = state_merged[s] == FREE;
      queued_merged[s]      = state_merged[s] == QUEUED;
      outstanding_merged[s] = state_merged[s][2:1] == 2'b01;
      held_merged[s]        = state_merged[s] == HELD;
      committed_merged[s]   = state_merged[s] == COMMITTED;
      live_merged[s]        = state_merged[s] == QUEUED || state_merged[s] == OFFERED ||
                              state_merged[s] == DISPATCHED || state_merged[s] == HELD;
      busy_merged[s]        = |state_merged[s][1:0];
    end
  end

  // A notification never frees a live entry, so it cannot leave a held entry
  // ready to commit ahead of the op that merges it.
  logic pending_merged;

  assign pending_merged = (finished_in | terminated_in) & ~|busy_merged & ~awaiting_merged;

  // ---------------------------------------------------------------------------
  // Open and finish
  // ---------------------------------------------------------------------------
  logic open_go;
  logic finish_go;

  assign open_go   = op_open & ~open_in & ~op_tmax_bad;
  assign finish_go = op_finish & open_in & ~terminated_in & ~finished_in;

  // ---------------------------------------------------------------------------
  // Candidate insert
  // ---------------------------------------------------------------------------
  logic                 cand_closed;
  logic                 cand_culled;
  logic                 insert_go;
  logic [SLOTS-1:0]     free_first;
  logic [SLOT_BITS-1:0] free_slot;

  always_comb begin
    free_first = '0;
    free_slot  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_merged[s]) begin
        free_first = '0;
        free_first[s] = 1'b1;
        free_slot = s[SLOT_BITS-1:0];
      end
    end
  end

  // A held entry bounds the ray like its bound, and a tie with it counts as beyond.
  assign cand_closed = op_candidate & (~open_in | terminated_in | pending_merged);
  assign cand_culled = op_candidate & ~cand_closed &
                       (~below_bound | |(held_merged & at_or_below) | ~|free_merged);
  assign insert_go   = op_candidate & ~cand_closed & ~cand_culled;

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  logic [2:0]       result_state;
  logic             result_live;
  logic             result_pruned;
  logic             result_free;
  logic             result_accept;
  logic [SLOTS-1:0] result_onehot;
  logic [SLOTS-1:0] later;
  logic [SLOTS-1:0] prune;

  assign result_state  = state_merged[op_slot];
  assign result_live   = result_state == OFFERED || result_state == DISPATCHED;
  assign result_pruned = result_state == CANCELLED || result_state == PRUNED;
  assign result_free   = op_result & open_in &
                         (result_pruned | (result_live & (op_kind == KIND_IGNORE | beyond_bound[op_slot])));
  assign result_accept = op_result & open_in & result_live &
                         op_kind != KIND_IGNORE & ~beyond_bound[op_slot];

  always_comb begin
    result_onehot = '0;
    result_onehot[op_slot] = 1'b1;
    later = precedes[op_slot] & ~result_onehot;
  end

  assign prune = later & live_merged & {SLOTS{result_accept}};

  // ---------------------------------------------------------------------------
  // Offer head
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]     head;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 offer_go;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head[s] = queued_merged[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && queued_merged[t] && precedes[t][s]) begin
          head[s] = 1'b0;
        end
      end
    end
    head_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head[s]) begin
        head_slot = head_slot | s[SLOT_BITS-1:0];
      end
    end
  end

  // An offer op, or a result op holding a landing credit, offers the nearest
  // queued entry. An accept prunes the whole queue when it prunes the nearest
  // queued entry, and no other op changes the queue, so the head found before
  // the result stands.
  assign offer_go = op_credit & (op_offer | op_result) & open_in & ~|outstanding_merged &
                    ~awaiting_merged & |(head & ~prune);

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------
  logic                 commit_go;
  logic [SLOT_BITS-1:0] committed_slot;

  always_comb begin
    committed_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (committed_merged[s]) begin
        committed_slot = committed_slot | s[SLOT_BITS-1:0];
      end
    end
  end

  assign commit_go = op_commit & open_in & pending_merged;

  // ---------------------------------------------------------------------------
  // Slot states after the operation
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][2:0] state_op;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      state_op[s] = state_merged[s];
      if (open_go || commit_go) begin
        state_op[s] = FREE;
      end
      if (insert_go && free_first[s]) begin
        state_op[s] = QUEUED;
      end
      if (offer_go && head[s]) begin
        state_op[s] = OFFERED;
      end
      if (result_onehot[s] && result_free) begin
        state_op[s] = FREE;
      end
      if (result_onehot[s] && result_accept) begin
        state_op[s] = HELD;
      end
      // An offer still inside the slice is withdrawn instead of cancelled
      if (prune[s]) begin
        case (state_merged[s])
          OFFERED:    state_op[s] = offer_unsent ? FREE : CANCELLED;
          DISPATCHED: state_op[s] = PRUNED;
          default:    state_op[s] = FREE;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resolve held entry
  // ---------------------------------------------------------------------------
  // Every live entry lies before a held one, so the held entry is first in
  // list order exactly when no other entry is queued, offered or dispatched.
  // Only a result can get there: one that frees the last such entry, or an
  // accept with none before it. Both are found from the merged states, in
  // parallel with the result itself.
  logic [SLOTS-1:0] waiting_merged;
  logic             resolve_free;
  logic             resolve_accept;
  logic             resolve;
  logic [SLOTS-1:0] resolved;
  logic [30:0]      held_distance;
  logic [30:0]      result_distance;
  logic             held_terminate;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      waiting_merged[s] = state_merged[s] == QUEUED || state_merged[s] == OFFERED ||
                          state_merged[s] == DISPATCHED;
    end
    held_distance = '0;
    for (int s = 0; s < SLOTS; s++) begin
      held_distance = held_distance | (dist_in[s] & {31{held_merged[s]}});
    end
  end

  assign result_distance = dist_in[op_slot];
  assign resolve_free    = result_free & |held_merged & ~|(waiting_merged & ~result_onehot);
  assign resolve_accept  = result_accept & ~|(waiting_merged & ~later & ~result_onehot);
  assign resolve         = resolve_free | resolve_accept;
  assign resolved        = result_accept ? result_onehot : held_merged;
  assign held_terminate  = result_accept ? op_kind == KIND_TERMINATE : held_terminate_in;

  // ---------------------------------------------------------------------------
  // New word
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      state_out[s] = state_op[s];
      if (resolve) begin
        if (committed_merged[s]) begin
          state_out[s] = FREE;
        end
        if (resolved[s]) begin
          state_out[s] = COMMITTED;
        end
      end
    end
  end

  always_comb begin
    dist_out  = dist_in;
    order_out = order_in;
    // A culled or dropped candidate leaves its values in a slot that stays free
    if (op_candidate) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (free_first[s]) begin
          dist_out[s] = op_distance;
        end
      end
      for (int a = 0; a < SLOTS; a++) begin
        for (int b = a + 1; b < SLOTS; b++) begin
          if (free_first[b]) begin
            order_out[pair_index(a, b)] = at_or_below[a];
          end else if (free_first[a]) begin
            order_out[pair_index(a, b)] = ~at_or_below[b];
          end
        end
      end
    end
  end

  always_comb begin
    bound_out = bound_in;
    if (open_go) begin
      bound_out = op_distance;
    end else if (resolve) begin
      bound_out = result_accept ? result_distance : held_distance;
    end
  end

  assign open_out           = open_go | (open_in & ~commit_go);
  assign finished_out       = ~open_go & ~commit_go & (finished_in | finish_go);
  assign terminated_out     = ~open_go & ~commit_go & (terminated_in | (resolve & held_terminate));
  assign held_terminate_out = ~open_go & ~commit_go & held_terminate;
  assign awaiting_note_out  = ~open_go & ~commit_go &
                              (awaiting_merged | (op_result & open_in & outstanding_merged[op_slot]));

  // ---------------------------------------------------------------------------
  // Slot classes of the new word
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_out[s]        = state_out[s] == FREE;
      queued_out[s]      = state_out[s] == QUEUED;
      outstanding_out[s] = state_out[s][2:1] == 2'b01;
      busy_out[s]        = |state_out[s][1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Record access and messages
  // ---------------------------------------------------------------------------
  assign insert_valid  = insert_go;
  assign insert_slot   = free_slot;
  assign offer_valid   = offer_go;
  assign offer_slot    = head_slot;
  assign offer_unused  = op_credit & ~offer_go;
  assign cancel_valid  = |(prune & outstanding_merged) & ~offer_unsent;
  assign offer_squash  = |(prune & outstanding_merged) & offer_unsent;
  assign commit_valid  = commit_go;
  assign commit_hit    = |committed_merged;
  assign commit_slot   = committed_slot;
  assign commit_unused = op_commit & ~commit_go;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  assign ev_insert      = insert_go;
  assign ev_cull        = cand_culled;
  assign ev_cand_closed = cand_closed;
  assign ev_ray_op_drop = (op_open & ~open_go) | (op_finish & ~finish_go);
  assign ev_result_drop = op_result & ~result_free & ~result_accept;
  assign ev_accept      = resolve;
  assign ev_commit      = commit_go;
  assign ev_prune       = |prune;

endmodule
