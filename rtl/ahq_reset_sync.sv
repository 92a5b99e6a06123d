// ============================================================================
// ahq_reset_sync.sv  Asynchronous reset to synchronous reset
// ============================================================================

module ahq_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  // Both edges of the port reset are synchronized, so every register behind
  // this takes a plain synchronous reset and the clock must run during reset.
  ahq_sync #(
    .STAGES (STAGES)
  ) u_sync (
    .clk      (clk),
    .async_in (async_reset_n),
    .sync_out (sync_reset_n)
  );

endmodule
