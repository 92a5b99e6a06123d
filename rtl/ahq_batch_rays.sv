// ============================================================================
// ahq_batch_rays.sv  Cancel bits of every ray
// ============================================================================

module ahq_batch_rays
  import ahq_pkg::*;
#(
  parameter int SLICES      = 8,
  parameter int LOOKUP_LOW  = 32,
  parameter int LOOKUP_HIGH = SLICES * RAYS_PER_SLICE / LOOKUP_LOW
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Upstream input registers
  input  logic [SLICES-1:0]                offer_valid,
  input  logic [SLICES-1:0]                cancel_valid,
  input  logic [SLICES*LOCAL_RAY_BITS-1:0] up_ray,

  // Cancel lookup for the issue pipeline, ray ID in two one-hot halves
  input  logic [LOOKUP_HIGH-1:0]           lookup_high,
  input  logic [LOOKUP_LOW-1:0]            lookup_low,
  output logic                             lookup_cancel
);

  localparam int RAYS = SLICES * RAYS_PER_SLICE;

  logic [RAYS-1:0] cancel;
  logic [RAYS-1:0] ray_offer;
  logic [RAYS-1:0] ray_cancel;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < RAYS_PER_SLICE; r++) begin
        ray_offer[s*RAYS_PER_SLICE+r]  = offer_valid[s] && up_ray[s*LOCAL_RAY_BITS +: LOCAL_RAY_BITS] == LOCAL_RAY_BITS'(r);
        ray_cancel[s*RAYS_PER_SLICE+r] = cancel_valid[s] && up_ray[s*LOCAL_RAY_BITS +: LOCAL_RAY_BITS] == LOCAL_RAY_BITS'(r);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bits
  // ---------------------------------------------------------------------------
  // No present bit is kept. A cancel always sets the bit and the ray's next
  // offer clears it, and the bit is read only while the ray's entry is held,
  // so a cancel without an entry, or one that meets its entry leaving the last
  // issue stage, can never drop a later entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel <= '0;
    end else begin
      cancel <= ~ray_offer & (cancel | ray_cancel);
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  logic [RAYS-1:0] lookup_select;

  always_comb begin
    for (int i = 0; i < RAYS; i++) begin
      lookup_select[i] = lookup_high[i / LOOKUP_LOW] && lookup_low[i % LOOKUP_LOW];
    end
  end

  assign lookup_cancel = |(cancel & lookup_select);

endmodule
