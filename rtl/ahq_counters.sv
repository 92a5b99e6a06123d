// ============================================================================
// ahq_counters.sv  Event counters and their snapshot
// ============================================================================

module ahq_counters
  import ahq_pkg::*;
#(
  parameter int SLICES = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Spine events
  input  logic [1:0]                     cand_taken_count,
  input  logic [1:0]                     cand_malformed_count,
  input  logic [1:0]                     ingress_absent_count,
  input  logic [1:0]                     result_taken_count,
  input  logic [1:0]                     result_invalid_count,
  input  logic [1:0]                     result_absent_count,
  input  logic                           dispatched,
  input  logic                           issue_dropped,
  input  logic                           timeout_close,

  // Slice events, slice k at bits [k*SLICE_EVENTS +: SLICE_EVENTS]
  input  logic [SLICES*SLICE_EVENTS-1:0] slice_event,

  // Snapshot and read
  input  logic                           snapshot,
  input  logic [3:0]                     read_index,
  output logic [31:0]                    read_value
);

  localparam int STEP_BITS = 4;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic [1:0]                     cand_taken_reg;
  logic [1:0]                     cand_malformed_reg;
  logic [1:0]                     ingress_absent_reg;
  logic [1:0]                     result_taken_reg;
  logic [1:0]                     result_invalid_reg;
  logic [1:0]                     result_absent_reg;
  logic                           dispatched_reg;
  logic                           issue_dropped_reg;
  logic                           timeout_close_reg;
  logic [SLICES*SLICE_EVENTS-1:0] slice_event_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_taken_reg     <= '0;
      cand_malformed_reg <= '0;
      ingress_absent_reg <= '0;
      result_taken_reg   <= '0;
      result_invalid_reg <= '0;
      result_absent_reg  <= '0;
      dispatched_reg     <= 1'b0;
      issue_dropped_reg  <= 1'b0;
      timeout_close_reg  <= 1'b0;
      slice_event_reg    <= '0;
    end else begin
      cand_taken_reg     <= cand_taken_count;
      cand_malformed_reg <= cand_malformed_count;
      ingress_absent_reg <= ingress_absent_count;
      result_taken_reg   <= result_taken_count;
      result_invalid_reg <= result_invalid_count;
      result_absent_reg  <= result_absent_count;
      dispatched_reg     <= dispatched;
      issue_dropped_reg  <= issue_dropped;
      timeout_close_reg  <= timeout_close;
      slice_event_reg    <= slice_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  logic [STEP_BITS-1:0] step_next [COUNTERS];
  logic [STEP_BITS-1:0] step      [COUNTERS];

  always_comb begin
    step_next[CNT_CAND_TAKEN]     = STEP_BITS'(cand_taken_reg);
    step_next[CNT_CAND_MALFORMED] = STEP_BITS'(cand_malformed_reg);
    step_next[CNT_ABSENT_SLICE]   = STEP_BITS'(ingress_absent_reg) + STEP_BITS'(result_absent_reg);
    step_next[CNT_RESULT_INVALID] = STEP_BITS'(result_invalid_reg);
    step_next[CNT_DISPATCHED]     = STEP_BITS'(dispatched_reg);
    step_next[CNT_ISSUE_DROPPED]  = STEP_BITS'(issue_dropped_reg);
    step_next[CNT_TIMEOUT_CLOSE]  = STEP_BITS'(timeout_close_reg);
    step_next[CNT_RESULT_TAKEN]   = STEP_BITS'(result_taken_reg);
    for (int e = 0; e < SLICE_EVENTS; e++) begin
      step_next[CNT_SLICE_BASE + e] = '0;
      for (int k = 0; k < SLICES; k++) begin
        step_next[CNT_SLICE_BASE + e] = step_next[CNT_SLICE_BASE + e]
                                      + STEP_BITS'(slice_event_reg[k*SLICE_EVENTS + e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        step[c] <= '0;
      end else begin
        step[c] <= step_next[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Each counter is split into halves. The carry out of the low half is
  // registered and added to the high half a cycle later, and the value that
  // the snapshot takes adds a pending carry, so it is exact in every cycle.
  logic [15:0] count_low   [COUNTERS];
  logic [15:0] count_high  [COUNTERS];
  logic        count_carry [COUNTERS];
  logic [31:0] count       [COUNTERS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        count_low[c]   <= '0;
        count_high[c]  <= '0;
        count_carry[c] <= 1'b0;
      end else begin
        {count_carry[c], count_low[c]} <= 17'(count_low[c]) + 17'(step[c]);
        count_high[c]                  <= count_high[c] + 16'(count_carry[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      count[c] = {count_high[c] + 16'(count_carry[c]), count_low[c]};
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  logic [31:0] frozen [COUNTERS];
  logic        snapshot_clk;

  // The gate opens during reset too, because the snapshot takes a
  // synchronous reset through it.
  ahq_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        frozen[c] <= '0;
      end else begin
        frozen[c] <= count[c];
      end
    end
  end

  assign read_value = frozen[read_index];

endmodule
