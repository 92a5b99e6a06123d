// ============================================================================
// ahq_batch_former.sv  Batch former of the spine head
// ============================================================================

module ahq_batch_former
  import ahq_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Upstream links, slice k at bits [k*W +: W]
  input  logic [SLICES-1:0]                up_valid,
  input  logic [SLICES-1:0]                up_cancel,
  input  logic [SLICES*LOCAL_RAY_BITS-1:0] up_ray,
  input  logic [SLICES*SLOT_BITS-1:0]      up_slot,
  input  logic [SLICES*RECORD_BITS-1:0]    up_record,
  output logic [SLICES-1:0]                up_credit,

  // Outcome notifications
  output logic [SLICES-1:0]                note_valid,
  output logic                             note_dropped,
  output logic [LOCAL_RAY_BITS-1:0]        note_ray,
  output logic [SLOT_BITS-1:0]             note_slot,

  // Dispatch port
  output logic                             dispatch_valid,
  input  logic                             dispatch_ready,
  output logic [DISPATCH_BITS-1:0]         dispatch_data,

  input  logic [15:0]                      cfg_timeout,

  output logic                             ev_dispatched,
  output logic                             ev_issue_dropped,
  output logic                             ev_timeout_close,

  input  logic                             scan_en
);

  localparam int ADDRESS_BITS  = 8;
  localparam int TAG_BITS      = 32;
  localparam int SLICE_INDEX   = RAY_BITS - LOCAL_RAY_BITS;
  localparam int LANDING_WIDTH = LOCAL_RAY_BITS + SLOT_BITS + RECORD_BITS;

  // ---------------------------------------------------------------------------
  // Upstream input registers
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                in_valid;
  logic [SLICES-1:0]                in_cancel;
  logic [SLICES*LOCAL_RAY_BITS-1:0] in_ray;
  logic [SLICES*SLOT_BITS-1:0]      in_slot;
  logic [SLICES*RECORD_BITS-1:0]    in_record;
  logic [SLICES-1:0]                in_offer;
  logic [SLICES-1:0]                in_cancel_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= '0;
      in_cancel <= '0;
    end else begin
      in_valid  <= up_valid;
      in_cancel <= up_cancel;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_input
    logic tag_clk;
    logic record_clk;

    ahq_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (up_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    ahq_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (up_valid[s] && !up_cancel[s]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [LOCAL_RAY_BITS-1:0] ray;
    logic [SLOT_BITS-1:0]      slot;
    logic [RECORD_BITS-1:0]    record;

    always_ff @(posedge tag_clk) begin
      ray  <= up_ray[s*LOCAL_RAY_BITS +: LOCAL_RAY_BITS];
      slot <= up_slot[s*SLOT_BITS +: SLOT_BITS];
    end

    always_ff @(posedge record_clk) begin
      record <= up_record[s*RECORD_BITS +: RECORD_BITS];
    end

    assign in_ray[s*LOCAL_RAY_BITS +: LOCAL_RAY_BITS] = ray;
    assign in_slot[s*SLOT_BITS +: SLOT_BITS]          = slot;
    assign in_record[s*RECORD_BITS +: RECORD_BITS]    = record;
  end

  assign in_offer        = in_valid & ~in_cancel;
  assign in_cancel_valid = in_valid & in_cancel;

  // ---------------------------------------------------------------------------
  // Landing buffers
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]        landing_valid;
  logic [LANDING_WIDTH-1:0] landing_head [SLICES];
  logic [SLICES-1:0]        grant;

  for (genvar s = 0; s < SLICES; s++) begin : g_landing
    ahq_batch_landing #(
      .WIDTH (LANDING_WIDTH)
    ) u_landing (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (in_offer[s]),
      .push_data  ({in_ray[s*LOCAL_RAY_BITS +: LOCAL_RAY_BITS],
                    in_slot[s*SLOT_BITS +: SLOT_BITS],
                    in_record[s*RECORD_BITS +: RECORD_BITS]}),
      .pop        (grant[s]),
      .head_valid (landing_valid[s]),
      .head_data  (landing_head[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Move arbitration
  // ---------------------------------------------------------------------------
  // Round robin over the slices, starting after the last slice served.
  logic [SLICES-1:0] priority_mask;
  logic [SLICES-1:0] masked_request;
  logic [SLICES-1:0] request;
  logic              select_ready;
  logic              move_ready;
  logic              move_done;

  assign request        = select_ready ? landing_valid : '0;
  assign masked_request = request & priority_mask;
  assign grant          = masked_request != '0 ? masked_request & (~masked_request + 1'b1)
                                               : request & (~request + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
      up_credit     <= '0;
    end else begin
      if (grant != '0) begin
        priority_mask <= ~((grant << 1) - 1'b1);
      end
      up_credit <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Select stage
  // ---------------------------------------------------------------------------
  logic                     select_valid;
  logic [SLICE_INDEX-1:0]   select_slice;
  logic [LANDING_WIDTH-1:0] select_entry;
  logic [LANDING_WIDTH-1:0] granted_head;
  logic [SLICE_INDEX-1:0]   granted_slice;
  logic                     select_clk;

  assign select_ready = !select_valid || move_ready;

  always_comb begin
    granted_head  = '0;
    granted_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      granted_head  = granted_head | (grant[s] ? landing_head[s] : '0);
      granted_slice = granted_slice | (grant[s] ? SLICE_INDEX'(s) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (select_ready) begin
      select_valid <= grant != '0;
    end
  end

  ahq_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (grant != '0),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_slice <= granted_slice;
    select_entry <= granted_head;
  end

  // ---------------------------------------------------------------------------
  // Match stage
  // ---------------------------------------------------------------------------
  logic                      move_valid;
  logic [SLICE_INDEX-1:0]    move_slice;
  logic [LOCAL_RAY_BITS-1:0] move_ray;
  logic [SLOT_BITS-1:0]      move_slot;
  logic [RECORD_BITS-1:0]    move_record;
  logic                      move_clk;

  assign move_ready = !move_valid || move_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid <= 1'b0;
    end else if (move_ready) begin
      move_valid <= select_valid;
    end
  end

  ahq_clock_gate u_move_gate (
    .clk         (clk),
    .enable      (move_ready && select_valid),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk) begin
    move_slice                         <= select_slice;
    {move_ray, move_slot, move_record} <= select_entry;
  end

  // ---------------------------------------------------------------------------
  // Batch table
  // ---------------------------------------------------------------------------
  logic                    write_bank;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    read_credit;
  logic                    read_fire;
  logic                    read_bank;
  logic [ADDRESS_BITS-1:0] read_address;

  ahq_batch_table #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_timeout   (cfg_timeout),
    .select_key    (select_entry[KEY_LSB +: KEY_BITS]),
    .move_valid    (move_valid),
    .move_key      (move_record[KEY_LSB +: KEY_BITS]),
    .move_done     (move_done),
    .write_bank    (write_bank),
    .write_address (write_address),
    .read_credit   (read_credit),
    .read_fire     (read_fire),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .timeout_close (ev_timeout_close)
  );

  // ---------------------------------------------------------------------------
  // Record and tag banks
  // ---------------------------------------------------------------------------
  logic [1:0][RECORD_BITS-1:0] record_data;
  logic [1:0][TAG_BITS-1:0]    tag_data;

  ahq_batch_store #(
    .ADDRESS_BITS (ADDRESS_BITS),
    .TAG_BITS     (TAG_BITS)
  ) u_store (
    .clk           (clk),
    .read_fire     (read_fire),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .write_valid   (move_done),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_record  (move_record),
    .write_tag     (TAG_BITS'({move_slot, move_slice, move_ray})),
    .record_data   (record_data),
    .tag_data      (tag_data)
  );

  // ---------------------------------------------------------------------------
  // Cancel bits
  // ---------------------------------------------------------------------------
  localparam int LOOKUP_LOW  = 32;
  localparam int LOOKUP_HIGH = SLICES * RAYS_PER_SLICE / LOOKUP_LOW;

  logic [LOOKUP_HIGH-1:0] lookup_high;
  logic [LOOKUP_LOW-1:0]  lookup_low;
  logic                   lookup_cancel;

  ahq_batch_rays #(
    .SLICES      (SLICES),
    .LOOKUP_LOW  (LOOKUP_LOW),
    .LOOKUP_HIGH (LOOKUP_HIGH)
  ) u_rays (
    .clk           (clk),
    .rst_n         (rst_n),
    .offer_valid   (in_offer),
    .cancel_valid  (in_cancel_valid),
    .up_ray        (in_ray),
    .lookup_high   (lookup_high),
    .lookup_low    (lookup_low),
    .lookup_cancel (lookup_cancel)
  );

  // ---------------------------------------------------------------------------
  // Issue pipeline
  // ---------------------------------------------------------------------------
  ahq_batch_issue #(
    .SLICES      (SLICES),
    .TAG_BITS    (TAG_BITS),
    .LOOKUP_LOW  (LOOKUP_LOW),
    .LOOKUP_HIGH (LOOKUP_HIGH)
  ) u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_fire        (read_fire),
    .read_bank        (read_bank),
    .read_credit      (read_credit),
    .record_data      (record_data),
    .tag_data         (tag_data),
    .cancel_valid     (in_cancel_valid),
    .up_ray           (in_ray),
    .lookup_high      (lookup_high),
    .lookup_low       (lookup_low),
    .lookup_cancel    (lookup_cancel),
    .note_valid       (note_valid),
    .note_dropped     (note_dropped),
    .note_ray         (note_ray),
    .note_slot        (note_slot),
    .dispatch_valid   (dispatch_valid),
    .dispatch_ready   (dispatch_ready),
    .dispatch_data    (dispatch_data),
    .ev_dispatched    (ev_dispatched),
    .ev_issue_dropped (ev_issue_dropped)
  );

endmodule
