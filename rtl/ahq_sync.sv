// ============================================================================
// ahq_sync.sv  Multi-stage bit synchronizer
// ============================================================================

module ahq_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // No reset on the chain, so nothing but the foreign signal reaches its
  // first stage. The chain flushes within STAGES edges of its clock.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], async_in};
  end

  assign sync_out = stage[STAGES-1];

endmodule
