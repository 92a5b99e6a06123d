// ============================================================================
// ahq_batch_issue.sv  Issue pipeline, dispatch queue and notifications
// ============================================================================

module ahq_batch_issue
  import ahq_pkg::*;
#(
  parameter int SLICES      = 8,
  parameter int TAG_BITS    = 32,
  parameter int LOOKUP_LOW  = 32,
  parameter int LOOKUP_HIGH = SLICES * RAYS_PER_SLICE / LOOKUP_LOW
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Read from the cursor
  input  logic                             read_fire,
  input  logic                             read_bank,
  output logic                             read_credit,

  // Bank read data
  input  logic [1:0][RECORD_BITS-1:0]      record_data,
  // Tag bits above the slot are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][TAG_BITS-1:0]         tag_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Cancels in the upstream input registers
  input  logic [SLICES-1:0]                cancel_valid,
  input  logic [SLICES*LOCAL_RAY_BITS-1:0] up_ray,

  // Cancel bit lookup, ray ID decoded in two one-hot halves
  output logic [LOOKUP_HIGH-1:0]           lookup_high,
  output logic [LOOKUP_LOW-1:0]            lookup_low,
  input  logic                             lookup_cancel,

  // Outcome notifications
  output logic [SLICES-1:0]                note_valid,
  output logic                             note_dropped,
  output logic [LOCAL_RAY_BITS-1:0]        note_ray,
  output logic [SLOT_BITS-1:0]             note_slot,

  // Dispatch port
  output logic                             dispatch_valid,
  input  logic                             dispatch_ready,
  output logic [DISPATCH_BITS-1:0]         dispatch_data,

  output logic                             ev_dispatched,
  output logic                             ev_issue_dropped
);

  // Every read in flight has a place reserved in the dispatch register or the
  // queue behind it, so the stages after the read never stall. Five places
  // cover the four-cycle loop from a read to its dispatch at full rate.
  localparam int QUEUE_DEPTH   = 4;
  localparam int OUTSTANDING   = QUEUE_DEPTH + 1;
  localparam int QUEUE_BITS    = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS    = $clog2(OUTSTANDING + 1);
  localparam int SLICE_INDEX   = RAY_BITS - LOCAL_RAY_BITS;
  localparam int TAG_USED      = SLOT_BITS + RAY_BITS;
  localparam int WORD_BITS     = TAG_USED + RECORD_BITS;
  localparam int GROUP_BITS    = 16;
  localparam int GROUPS        = (WORD_BITS + GROUP_BITS - 1) / GROUP_BITS;

  // ---------------------------------------------------------------------------
  // Cancel compare
  // ---------------------------------------------------------------------------
  function automatic logic cancel_match(input logic [SLICES-1:0]                valid,
                                        input logic [SLICES*LOCAL_RAY_BITS-1:0] rays,
                                        input logic [RAY_BITS-1:0]              ray);
    logic hit;
    hit = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (valid[s] && ray[RAY_BITS-1 -: SLICE_INDEX] == SLICE_INDEX'(s)
          && rays[s*LOCAL_RAY_BITS +: LOCAL_RAY_BITS] == ray[LOCAL_RAY_BITS-1:0]) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------
  // The bank select is kept in one copy per 16 data bits, because a single
  // register fanned out over the width of both record macros is too slow
  // after placement.
  logic                      read_valid;
  logic [GROUPS-1:0]         read_data_bank;
  logic [1:0][WORD_BITS-1:0] bank_word;
  logic [WORD_BITS-1:0]      read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      read_data_bank <= {GROUPS{read_bank}};
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_word[k] = {tag_data[k][TAG_USED-1:0], record_data[k]};
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = g * GROUP_BITS; i < (g + 1) * GROUP_BITS && i < WORD_BITS; i++) begin
        read_word[i] = bank_word[read_data_bank[g]][i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup stage
  // ---------------------------------------------------------------------------
  localparam int LOW_BITS = $clog2(LOOKUP_LOW);

  logic                   lookup_valid;
  logic [TAG_USED-1:0]    lookup_tag;
  logic [RECORD_BITS-1:0] lookup_record;
  logic [RAY_BITS-1:0]    lookup_ray;
  logic [RAY_BITS-1:0]    read_ray;
  logic                   lookup_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
    end
  end

  ahq_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  // The ray ID is decoded before the lookup stage, so that the lookup over
  // every ray's cancel bit is a flat AND-OR tree.
  assign read_ray = read_word[RECORD_BITS +: RAY_BITS];

  always_ff @(posedge lookup_clk) begin
    {lookup_tag, lookup_record} <= read_word;
    for (int h = 0; h < LOOKUP_HIGH; h++) begin
      lookup_high[h] <= read_ray[RAY_BITS-1:LOW_BITS] == (RAY_BITS - LOW_BITS)'(h);
    end
    for (int l = 0; l < LOOKUP_LOW; l++) begin
      lookup_low[l] <= read_ray[LOW_BITS-1:0] == LOW_BITS'(l);
    end
  end

  assign lookup_ray = lookup_tag[RAY_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Last issue stage
  // ---------------------------------------------------------------------------
  // A cancel sitting in an upstream input register drops the entry in the
  // same cycle, because the cancel bit shows it only one cycle later.
  logic                       last_valid;
  logic                       last_cancelled;
  logic [RAY_BITS-1:0]        last_ray;
  logic [SLOT_BITS-1:0]       last_slot;
  logic [RECORD_BITS-1:0]     last_record;
  logic                       last_clk;
  logic                       last_drop;
  logic                       last_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= lookup_valid;
    end
  end

  ahq_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_cancelled <= lookup_cancel || cancel_match(cancel_valid, up_ray, lookup_ray);
    last_ray       <= lookup_ray;
    last_slot      <= lookup_tag[RAY_BITS +: SLOT_BITS];
    last_record    <= lookup_record;
  end

  assign last_drop   = last_valid && (last_cancelled || cancel_match(cancel_valid, up_ray, last_ray));
  assign last_issue  = last_valid && !last_drop;

  // ---------------------------------------------------------------------------
  // Notifications
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_valid   <= '0;
      note_dropped <= 1'b0;
      note_ray     <= '0;
      note_slot    <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        note_valid[s] <= last_valid && last_ray[RAY_BITS-1 -: SLICE_INDEX] == SLICE_INDEX'(s);
      end
      if (last_valid) begin
        note_dropped <= last_drop;
        note_ray     <= last_ray[LOCAL_RAY_BITS-1:0];
        note_slot    <= last_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch register and queue
  // ---------------------------------------------------------------------------
  logic [DISPATCH_BITS-1:0] issue_word;
  logic [DISPATCH_BITS-1:0] queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   queue_clk;
  logic [QUEUE_BITS-1:0]    queue_head;
  logic [QUEUE_BITS-1:0]    queue_tail;
  logic [QUEUE_BITS:0]      queue_count;
  logic                     queue_empty;
  logic                     dispatch_pop;
  logic                     dispatch_load;
  logic                     dispatch_clk;
  logic                     direct_load;
  logic                     queue_pop;
  logic [QUEUE_BITS-1:0]    head_loaded;
  logic [QUEUE_BITS-1:0]    tail_loaded;
  logic [QUEUE_BITS-1:0]    tail_held;
  logic [QUEUE_BITS:0]      count_loaded;
  logic [QUEUE_BITS:0]      count_held;
  logic [COUNT_BITS-1:0]    outstanding;

  assign issue_word    = {last_slot, last_ray, last_record};
  assign queue_empty   = queue_count == '0;
  assign dispatch_pop  = dispatch_valid && dispatch_ready;
  assign dispatch_load = !dispatch_valid || dispatch_ready;
  assign direct_load   = last_issue && dispatch_load && queue_empty;
  assign queue_pop     = dispatch_load && !queue_empty;

  // dispatch_ready arrives late in the cycle, so both outcomes of the queue
  // pointers and count are prepared from registered state and the port's
  // ready only picks one.
  assign head_loaded  = queue_head + QUEUE_BITS'(!queue_empty);
  assign tail_loaded  = queue_tail + QUEUE_BITS'(last_issue && !queue_empty);
  assign tail_held    = queue_tail + QUEUE_BITS'(last_issue);
  assign count_loaded = queue_count + (QUEUE_BITS + 1)'(last_issue && !queue_empty) - (QUEUE_BITS + 1)'(!queue_empty);
  assign count_held   = queue_count + (QUEUE_BITS + 1)'(last_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
    end else if (dispatch_load) begin
      dispatch_valid <= !queue_empty || last_issue;
      queue_head     <= head_loaded;
      queue_tail     <= tail_loaded;
      queue_count    <= count_loaded;
    end else begin
      queue_tail     <= tail_held;
      queue_count    <= count_held;
    end
  end

  ahq_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (queue_pop || direct_load),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_data <= queue_empty ? issue_word : queue_data[queue_head];
  end

  // Every issued word is also written at the tail, which is always free, so
  // the queue's clock gates do not wait for dispatch_ready. The tail only
  // advances when the word stays in the queue.
  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    ahq_clock_gate u_gate (
      .clk         (clk),
      .enable      (last_issue && queue_tail == QUEUE_BITS'(q)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[q])
    );

    logic [DISPATCH_BITS-1:0] stored;

    always_ff @(posedge queue_clk[q]) begin
      stored <= issue_word;
    end

    assign queue_data[q] = stored;
  end

  // ---------------------------------------------------------------------------
  // Read credit
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] outstanding_kept;

  assign outstanding_kept = outstanding + COUNT_BITS'(read_fire) - COUNT_BITS'(last_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (dispatch_pop) begin
      outstanding <= outstanding_kept - 1'b1;
    end else begin
      outstanding <= outstanding_kept;
    end
  end

  assign read_credit = outstanding < COUNT_BITS'(OUTSTANDING);

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_dispatched    <= 1'b0;
      ev_issue_dropped <= 1'b0;
    end else begin
      ev_dispatched    <= dispatch_pop;
      ev_issue_dropped <= last_drop;
    end
  end

endmodule
