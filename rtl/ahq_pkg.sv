// ============================================================================
// ahq_pkg.sv  Shared widths, codes and event indices
// ============================================================================

package ahq_pkg;

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------
  localparam int RAY_BITS       = 10;
  localparam int LOCAL_RAY_BITS = 7;
  localparam int SLICE_BITS     = 3;
  localparam int SLOT_BITS      = 3;
  localparam int SLOTS          = 8;
  localparam int RAYS_PER_SLICE = 128;
  localparam int RECORD_BITS    = 128;
  localparam int DIST_BITS      = 32;
  localparam int KEY_LSB        = 32;
  localparam int KEY_BITS       = 16;
  localparam int KIND_BITS      = 2;
  localparam int INGRESS_BITS   = RAY_BITS + RECORD_BITS;
  localparam int DISPATCH_BITS  = SLOT_BITS + RAY_BITS + RECORD_BITS;
  localparam int RESULT_BITS    = KIND_BITS + SLOT_BITS + RAY_BITS;
  localparam int LANE_CAND_BITS = LOCAL_RAY_BITS + RECORD_BITS;
  localparam int LANE_RES_BITS  = KIND_BITS + SLOT_BITS + LOCAL_RAY_BITS;

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------
  localparam logic       RAY_OPEN        = 1'b0;
  localparam logic       RAY_FINISH      = 1'b1;
  localparam logic [1:0] KIND_IGNORE     = 2'd0;
  localparam logic [1:0] KIND_ACCEPT     = 2'd1;
  localparam logic [1:0] KIND_TERMINATE  = 2'd2;
  localparam logic [1:0] KIND_INVALID    = 2'd3;
  localparam logic [31:0] DIST_INFINITY  = 32'h7F80_0000;

  // ---------------------------------------------------------------------------
  // Slice event pulses
  // ---------------------------------------------------------------------------
  localparam int SLICE_EVENTS       = 8;
  localparam int EV_INSERT          = 0;
  localparam int EV_CULL            = 1;
  localparam int EV_CAND_CLOSED     = 2;
  localparam int EV_RAY_OP_DROP     = 3;
  localparam int EV_RESULT_DROP     = 4;
  localparam int EV_PRUNE           = 5;
  localparam int EV_ACCEPT          = 6;
  localparam int EV_COMMIT          = 7;

  // ---------------------------------------------------------------------------
  // Queue depths and credits
  // ---------------------------------------------------------------------------
  localparam int IN_QUEUE_DEPTH     = 12;
  localparam int RES_QUEUE_DEPTH    = 8;
  localparam int LANDING_DEPTH      = 4;
  localparam int COMMIT_DEPTH       = 2;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  localparam int COUNTERS           = 16;
  localparam int CNT_CAND_TAKEN     = 0;
  localparam int CNT_CAND_MALFORMED = 1;
  localparam int CNT_ABSENT_SLICE   = 2;
  localparam int CNT_RESULT_INVALID = 3;
  localparam int CNT_DISPATCHED     = 4;
  localparam int CNT_ISSUE_DROPPED  = 5;
  localparam int CNT_TIMEOUT_CLOSE  = 6;
  localparam int CNT_RESULT_TAKEN   = 7;
  localparam int CNT_SLICE_BASE     = 8;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  localparam int SLICE_SCAN_CHAINS  = 4;
  localparam int SPINE_SCAN_CHAINS  = 10;

endpackage
