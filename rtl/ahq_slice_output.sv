// ============================================================================
// ahq_slice_output.sv  Upstream and commit links with their credits
// ============================================================================

module ahq_slice_output
  import ahq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Credit reservations in S0
  input  logic                       s0_credit,
  input  logic                       s0_commit,
  output logic                       landing_available,
  output logic                       commit_available,

  // Messages from S2
  input  logic [LOCAL_RAY_BITS-1:0]  s2_ray,
  input  logic                       s2_offer_valid,
  input  logic [SLOT_BITS-1:0]       s2_offer_slot,
  input  logic                       s2_cancel_valid,
  input  logic                       s2_offer_squash,
  input  logic                       s2_offer_unused,
  input  logic                       s2_commit_unused,

  // Commit in S4
  input  logic                       s4_commit_valid,
  input  logic [LOCAL_RAY_BITS-1:0]  s4_commit_ray,
  input  logic                       s4_commit_hit,
  input  logic [RECORD_BITS-1:0]     read_data,

  // Upstream link
  output logic                       up_valid,
  output logic                       up_cancel,
  output logic [LOCAL_RAY_BITS-1:0]  up_ray,
  output logic [SLOT_BITS-1:0]       up_slot,
  output logic [RECORD_BITS-1:0]     up_record,
  input  logic                       up_credit,

  // Commit link
  output logic                       commit_valid,
  output logic [LOCAL_RAY_BITS-1:0]  commit_ray,
  output logic [RECORD_BITS-1:0]     commit_record,
  input  logic                       commit_credit
);

  localparam int LANDING_BITS = $clog2(LANDING_DEPTH + 1);
  localparam int COMMIT_BITS  = $clog2(COMMIT_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Credit inputs
  // ---------------------------------------------------------------------------
  // Credits left unused in S2 come back one cycle later, off the S2 path
  logic up_credit_q;
  logic commit_credit_q;
  logic offer_return;
  logic squash_return;
  logic commit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_credit_q     <= 1'b0;
      commit_credit_q <= 1'b0;
      offer_return    <= 1'b0;
      squash_return   <= 1'b0;
      commit_return   <= 1'b0;
    end else begin
      up_credit_q     <= up_credit;
      commit_credit_q <= commit_credit;
      offer_return    <= s2_offer_unused;
      squash_return   <= s2_offer_squash;
      commit_return   <= s2_commit_unused;
    end
  end

  // ---------------------------------------------------------------------------
  // Landing and commit credits
  // ---------------------------------------------------------------------------
  logic [LANDING_BITS-1:0] landing_credits;
  logic [COMMIT_BITS-1:0]  commit_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_credits <= LANDING_DEPTH[LANDING_BITS-1:0];
      commit_credits  <= COMMIT_DEPTH[COMMIT_BITS-1:0];
    end else begin
      landing_credits <= landing_credits + {{(LANDING_BITS - 1){1'b0}}, up_credit_q} +
                         {{(LANDING_BITS - 1){1'b0}}, offer_return} +
                         {{(LANDING_BITS - 1){1'b0}}, squash_return} -
                         {{(LANDING_BITS - 1){1'b0}}, s0_credit};
      commit_credits  <= commit_credits + {{(COMMIT_BITS - 1){1'b0}}, commit_credit_q} +
                         {{(COMMIT_BITS - 1){1'b0}}, commit_return} -
                         {{(COMMIT_BITS - 1){1'b0}}, s0_commit};
    end
  end

  assign landing_available = landing_credits != '0;
  assign commit_available  = commit_credits != '0;

  // ---------------------------------------------------------------------------
  // Upstream order
  // ---------------------------------------------------------------------------
  // An offer leaves exactly two cycles after its S2, once its record is read.
  // A cancel takes the first free position. An older offer of its own ray is
  // never still here, because S2 withdraws such an offer instead of cancelling
  // it, so the order of each ray's messages holds. Position 0 loads the link
  // register at the end of this cycle, position 1 one cycle later and
  // position 2 two cycles later.
  typedef struct packed {
    logic                      valid;
    logic                      cancel;
    logic [LOCAL_RAY_BITS-1:0] ray;
    logic [SLOT_BITS-1:0]      slot;
  } message_t;

  message_t due_now;
  message_t due_next;
  message_t new_message;
  message_t position0;
  message_t position1;
  message_t position2;

  always_comb begin
    new_message = '{valid: s2_offer_valid | s2_cancel_valid, cancel: s2_cancel_valid,
                    ray: s2_ray, slot: s2_offer_slot};
    position0 = due_now;
    position1 = due_next;
    position2 = '0;
    if (s2_offer_squash && !due_now.cancel && due_now.ray == s2_ray) begin
      position0.valid = 1'b0;
    end
    if (s2_offer_squash && !due_next.cancel && due_next.ray == s2_ray) begin
      position1.valid = 1'b0;
    end
    if (s2_offer_valid || (due_now.valid && due_next.valid)) begin
      position2 = new_message;
    end else if (due_now.valid) begin
      position1 = new_message;
    end else begin
      position0 = new_message;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_now  <= '0;
      due_next <= '0;
      up_valid <= 1'b0;
    end else begin
      due_now  <= position1;
      due_next <= position2;
      up_valid <= position0.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_cancel <= 1'b0;
      up_ray    <= '0;
      up_slot   <= '0;
    end else if (position0.valid) begin
      up_cancel <= position0.cancel;
      up_ray    <= position0.ray;
      up_slot   <= position0.slot;
    end
  end

  // Offers reach position 0 only from the due register, so the record
  // register is enabled from flops
  logic record_clk;

  ahq_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (due_now.valid && !due_now.cancel),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    up_record <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Commit link
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= s4_commit_valid;
    end
  end

  logic commit_clk;

  ahq_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (s4_commit_valid),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_ray    <= s4_commit_ray;
    commit_record <= s4_commit_hit ? read_data :
                     {{(RECORD_BITS - DIST_BITS){1'b0}}, DIST_INFINITY};
  end

endmodule
