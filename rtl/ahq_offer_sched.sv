// ============================================================================
// ahq_offer_sched.sv  Per-ray state flops and offer selection
// ============================================================================

module ahq_offer_sched
  import ahq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // S0 lookups for the input queue head and the result queue head
  input  logic [LOCAL_RAY_BITS-1:0]  head_ray,
  output logic                       head_room,
  output logic                       head_commit_ready,
  input  logic [LOCAL_RAY_BITS-1:0]  result_ray,
  output logic                       result_wants_offer,

  // Ops in S0, S1 and S2
  input  logic                       s0_candidate,
  input  logic                       s0_offer,
  input  logic                       s0_commit,
  input  logic                       s1_candidate,
  input  logic                       s1_offer,
  input  logic                       s1_commit,
  input  logic [LOCAL_RAY_BITS-1:0]  s1_ray,
  input  logic                       s2_valid,
  input  logic                       s2_candidate,
  input  logic                       s2_offer,
  input  logic                       s2_commit,
  input  logic                       s2_note_consumed,
  input  logic [LOCAL_RAY_BITS-1:0]  s2_ray,

  // Summary of the word written in S3
  input  logic                       s3_valid,
  input  logic [LOCAL_RAY_BITS-1:0]  s3_ray,
  input  logic                       s3_open,
  input  logic [3:0]                 s3_candidate_room,
  input  logic                       s3_want_offer,
  input  logic                       s3_commit_pending,
  input  logic                       s3_note_consumed,

  // Outcome notifications
  input  logic                       note_valid,
  input  logic                       note_dropped,
  input  logic [LOCAL_RAY_BITS-1:0]  note_ray,
  input  logic [SLOT_BITS-1:0]       note_slot,

  // S1 reads
  output logic                       s1_open,
  output logic                       s1_note_valid,
  output logic                       s1_note_dropped,
  output logic [SLOT_BITS-1:0]       s1_note_slot,

  // Next rays to offer and to commit
  output logic                       offer_ready,
  output logic                       offer_for_note,
  output logic [LOCAL_RAY_BITS-1:0]  offer_ray,
  output logic                       commit_ready,
  output logic [LOCAL_RAY_BITS-1:0]  commit_ray
);

  localparam int RAYS = RAYS_PER_SLICE;

  // ---------------------------------------------------------------------------
  // Per-ray flops
  // ---------------------------------------------------------------------------
  logic [RAYS-1:0]                ray_open;
  logic [RAYS-1:0][3:0]           ray_room;
  logic [RAYS-1:0]                ray_offer_request;
  logic [RAYS-1:0]                ray_note_request;
  logic [RAYS-1:0]                ray_commit_request;
  logic [RAYS-1:0]                ray_note_valid;
  logic [RAYS-1:0]                ray_note_dropped;
  logic [RAYS-1:0][SLOT_BITS-1:0] ray_note_slot;

  // ---------------------------------------------------------------------------
  // Ray decodes
  // ---------------------------------------------------------------------------
  logic [RAYS-1:0] s0_candidate_hit;
  logic [RAYS-1:0] s0_offer_hit;
  logic [RAYS-1:0] s0_commit_hit;
  logic [RAYS-1:0] s1_offer_hit;
  logic [RAYS-1:0] s1_commit_hit;
  logic [RAYS-1:0] s2_offer_hit;
  logic [RAYS-1:0] s2_commit_hit;
  logic [RAYS-1:0] s3_hit;
  logic [RAYS-1:0] note_hit;

  // S0 takes candidates from the queue head and offers and commits from the
  // picks, so their rays are decoded from registers and only the late issue
  // bit gates them.
  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      s0_candidate_hit[r] = s0_candidate && head_ray == r[LOCAL_RAY_BITS-1:0];
      s0_offer_hit[r]     = s0_offer && offer_ray == r[LOCAL_RAY_BITS-1:0];
      s0_commit_hit[r]    = s0_commit && commit_ray == r[LOCAL_RAY_BITS-1:0];
      s1_offer_hit[r]     = s1_offer && s1_ray == r[LOCAL_RAY_BITS-1:0];
      s1_commit_hit[r]    = s1_commit && s1_ray == r[LOCAL_RAY_BITS-1:0];
      s2_offer_hit[r]     = s2_valid && s2_offer && s2_ray == r[LOCAL_RAY_BITS-1:0];
      s2_commit_hit[r]    = s2_valid && s2_commit && s2_ray == r[LOCAL_RAY_BITS-1:0];
      s3_hit[r]           = s3_valid && s3_ray == r[LOCAL_RAY_BITS-1:0];
      note_hit[r]         = note_valid && note_ray == r[LOCAL_RAY_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Flop updates
  // ---------------------------------------------------------------------------
  // The word in S3 leaves out the ops in S2, S1 and S0, so their slot
  // reservations are taken off again and their own requests are not raised.
  // The late S0 issue bit only picks between values shared by all rays: the
  // S3 ray's new room, with or without the S0 candidate, and the head ray's
  // room less one.
  logic [3:0] s3_room_base;
  logic [3:0] s3_room_less;
  logic [3:0] head_room_less;

  assign s3_room_base   = s3_candidate_room -
                          {3'd0, s2_valid && s2_candidate && s2_ray == s3_ray} -
                          {3'd0, s1_candidate && s1_ray == s3_ray};
  assign s3_room_less   = s3_room_base - 4'd1;
  assign head_room_less = ray_room[head_ray] - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_open           <= '0;
      ray_room           <= {RAYS{4'd8}};
      ray_offer_request  <= '0;
      ray_note_request   <= '0;
      ray_commit_request <= '0;
      ray_note_valid     <= '0;
    end else begin
      for (int r = 0; r < RAYS; r++) begin
        if (s3_hit[r]) begin
          ray_open[r] <= s3_open;
          ray_room[r] <= s0_candidate_hit[r] ? s3_room_less : s3_room_base;
          ray_offer_request[r]  <= s3_want_offer & ~s2_offer_hit[r] & ~s1_offer_hit[r] & ~s0_offer_hit[r];
          ray_commit_request[r] <= s3_commit_pending & ~s2_commit_hit[r] & ~s1_commit_hit[r] &
                                   ~s0_commit_hit[r];
        end else begin
          if (s0_candidate_hit[r]) begin
            ray_room[r] <= head_room_less;
          end
          if (s0_offer_hit[r]) begin
            ray_offer_request[r] <= 1'b0;
          end
          if (s0_commit_hit[r]) begin
            ray_commit_request[r] <= 1'b0;
          end
        end

        // A notification asks for one op that reads it, whatever S3 recomputes
        if (note_hit[r]) begin
          ray_note_request[r] <= 1'b1;
        end else if (s0_offer_hit[r]) begin
          ray_note_request[r] <= 1'b0;
        end

        if (note_hit[r]) begin
          ray_note_valid[r] <= 1'b1;
        end else if (s3_hit[r] && s3_note_consumed) begin
          ray_note_valid[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RAYS; r++) begin
      if (note_hit[r]) begin
        ray_note_dropped[r] <= note_dropped;
        ray_note_slot[r]    <= note_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S0 lookups
  // ---------------------------------------------------------------------------
  assign head_room         = ray_room[head_ray] != 4'd0;
  assign head_commit_ready  = ray_commit_request[head_ray];
  assign result_wants_offer = ray_offer_request[result_ray] || ray_note_request[result_ray];

  // ---------------------------------------------------------------------------
  // S1 reads
  // ---------------------------------------------------------------------------
  // An older op on the ray in S2 or S3 that read a notification has merged it,
  // and the flop clears only after S3, so the copy for S1 is dropped here.
  logic s1_note_arriving;
  logic s1_note_merged;

  assign s1_note_arriving = note_valid && note_ray == s1_ray;
  assign s1_note_merged   = (s2_valid && s2_note_consumed && s2_ray == s1_ray) ||
                            (s3_valid && s3_note_consumed && s3_ray == s1_ray);

  assign s1_open         = ray_open[s1_ray];
  assign s1_note_valid   = (ray_note_valid[s1_ray] || s1_note_arriving) && !s1_note_merged;
  assign s1_note_dropped = s1_note_arriving ? note_dropped : ray_note_dropped[s1_ray];
  assign s1_note_slot    = s1_note_arriving ? note_slot : ray_note_slot[s1_ray];

  // ---------------------------------------------------------------------------
  // Round-robin selection
  // ---------------------------------------------------------------------------
  // The winner is registered for the next cycle's S0, and the search starts
  // after the current pick. A pick that S0 does not issue is held while its
  // ray still asks, so that a ray keeps its turn while landing credits are
  // scarce. The current pick is masked out of the requests, because S0 may be
  // issuing it in this cycle and its request clears only at the end of the
  // cycle.

  // Lowest set bit as {found, index}, by a tree of seven levels
  function automatic logic [LOCAL_RAY_BITS:0] first_set(logic [RAYS-1:0] request);
    logic [RAYS-1:0]                     found;
    logic [RAYS-1:0][LOCAL_RAY_BITS-1:0] index;
    found = request;
    index = '0;
    for (int level = 0; level < LOCAL_RAY_BITS; level++) begin
      for (int i = 0; i < (RAYS >> (level + 1)); i++) begin
        index[i] = found[2 * i] ? index[2 * i] : index[2 * i + 1] | LOCAL_RAY_BITS'(1 << level);
        found[i] = found[2 * i] | found[2 * i + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic logic [LOCAL_RAY_BITS:0] round_robin(logic [RAYS-1:0] request,
                                                          logic [LOCAL_RAY_BITS-1:0] last);
    logic [LOCAL_RAY_BITS:0] upper;
    logic [LOCAL_RAY_BITS:0] any;
    upper = first_set(request & (({RAYS{1'b1}} << last) << 1));
    any   = first_set(request);
    return upper[LOCAL_RAY_BITS] ? upper : any;
  endfunction

  logic [RAYS-1:0]           offer_request;
  logic [RAYS-1:0]           commit_request;
  logic [LOCAL_RAY_BITS:0]   offer_winner;
  logic [LOCAL_RAY_BITS:0]   commit_winner;
  logic                      offer_pick;
  logic                      commit_pick;
  logic                      offer_hold;
  logic                      commit_hold;

  logic [RAYS-1:0] offer_pick_hit;
  logic [RAYS-1:0] commit_pick_hit;

  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      offer_pick_hit[r]  = offer_pick && offer_ray == r[LOCAL_RAY_BITS-1:0];
      commit_pick_hit[r] = commit_pick && commit_ray == r[LOCAL_RAY_BITS-1:0];
    end
  end

  assign offer_request  = (ray_offer_request | ray_note_request) & ~offer_pick_hit;
  assign commit_request = ray_commit_request & ~commit_pick_hit;
  assign offer_winner   = round_robin(offer_request, offer_ray);
  assign commit_winner  = round_robin(commit_request, commit_ray);
  assign offer_hold     = offer_ready && !s0_offer;
  assign commit_hold    = commit_ready && !s0_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_pick  <= 1'b0;
      offer_ray   <= '0;
      commit_pick <= 1'b0;
      commit_ray  <= '0;
    end else begin
      if (!offer_hold) begin
        offer_pick <= offer_winner[LOCAL_RAY_BITS];
      end
      if (!offer_hold && offer_winner[LOCAL_RAY_BITS]) begin
        offer_ray <= offer_winner[LOCAL_RAY_BITS-1:0];
      end
      if (!commit_hold) begin
        commit_pick <= commit_winner[LOCAL_RAY_BITS];
      end
      if (!commit_hold && commit_winner[LOCAL_RAY_BITS]) begin
        commit_ray <= commit_winner[LOCAL_RAY_BITS-1:0];
      end
    end
  end

  // A pick goes stale when S3 withdraws its request
  assign offer_ready    = offer_pick && (ray_offer_request[offer_ray] || ray_note_request[offer_ray]);
  assign offer_for_note = ray_note_request[offer_ray];
  assign commit_ready = commit_pick && ray_commit_request[commit_ray];

endmodule
