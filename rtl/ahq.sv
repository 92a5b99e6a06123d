// ============================================================================
// ahq.sv  Any-hit queue top: spine and slice array
// ============================================================================

module ahq
  import ahq_pkg::*;
#(
  parameter int SLICES = 6,
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + SPINE_SCAN_CHAINS
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     ingress0_valid,
  output logic                     ingress0_ready,
  input  logic [INGRESS_BITS-1:0]  ingress0_data,
  input  logic                     ingress1_valid,
  output logic                     ingress1_ready,
  input  logic [INGRESS_BITS-1:0]  ingress1_data,
  input  logic                     ray_valid,
  output logic                     ray_ready,
  input  logic                     ray_op,
  input  logic [RAY_BITS-1:0]      ray_id,
  input  logic [DIST_BITS-1:0]     ray_tmax,

  output logic                     commit0_valid,
  input  logic                     commit0_ready,
  output logic [INGRESS_BITS-1:0]  commit0_data,
  output logic                     commit1_valid,
  input  logic                     commit1_ready,
  output logic [INGRESS_BITS-1:0]  commit1_data,

  output logic                     dispatch_valid,
  input  logic                     dispatch_ready,
  output logic [DISPATCH_BITS-1:0] dispatch_data,

  input  logic                     result0_valid,
  output logic                     result0_ready,
  input  logic [RESULT_BITS-1:0]   result0_data,
  input  logic                     result1_valid,
  output logic                     result1_ready,
  input  logic [RESULT_BITS-1:0]   result1_data,

  input  logic                     apb_pclk,
  input  logic                     apb_presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int ROWS = SLICES / 2;

  // Stations by row. Rows 2 and up are far from the south ports, and rows
  // two or more below the head are far from the batch former.
  function automatic bit south_station(int row);
    return row >= 2;
  endfunction

  function automatic bit head_station(int row);
    return ROWS - 1 - row >= 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic            core_sync_n;
  logic            core_trunk_n;
  logic [2:0]      spine_stage_n;
  logic            spine_rst_n;
  logic [ROWS-1:0] row_rst_n;
  logic            apb_rst_n;
  logic            core_rst_seen_n;
  logic            apb_rst_seen_n;

  ahq_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_sync_n)
  );

  // A slice takes its reset one register after the trunk and passes it
  // through two more of its own. The spine takes it three registers after
  // the trunk, so both leave reset at the same edge.
  always_ff @(posedge clk) begin
    core_trunk_n  <= core_sync_n;
    row_rst_n     <= {ROWS{core_trunk_n}};
    spine_stage_n <= {spine_stage_n[1:0], core_trunk_n};
  end

  assign spine_rst_n = spine_stage_n[2];

  ahq_reset_sync u_apb_reset_sync (
    .clk           (apb_pclk),
    .async_reset_n (apb_presetn),
    .sync_reset_n  (apb_rst_n)
  );

  ahq_reset_sync u_core_reset_apb_sync (
    .clk           (apb_pclk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_rst_seen_n)
  );

  ahq_reset_sync u_apb_reset_core_sync (
    .clk           (clk),
    .async_reset_n (apb_presetn),
    .sync_reset_n  (apb_rst_seen_n)
  );

  // ---------------------------------------------------------------------------
  // Slice links
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                lane_ray_valid;
  logic                             lane_ray_op;
  logic [LOCAL_RAY_BITS-1:0]        lane_ray_id;
  logic [DIST_BITS-1:0]             lane_ray_tmax;
  logic [SLICES-1:0]                lane_cand0_valid;
  logic [LANE_CAND_BITS-1:0]        lane_cand0_data;
  logic [SLICES-1:0]                lane_cand1_valid;
  logic [LANE_CAND_BITS-1:0]        lane_cand1_data;
  logic [SLICES-1:0]                row_credit;

  logic [SLICES-1:0]                res0_valid;
  logic [LANE_RES_BITS-1:0]         res0_data;
  logic [SLICES-1:0]                res1_valid;
  logic [LANE_RES_BITS-1:0]         res1_data;
  logic [SLICES-1:0]                res_credit;

  logic [SLICES-1:0]                up_valid;
  logic [SLICES-1:0]                up_cancel;
  logic [SLICES*LOCAL_RAY_BITS-1:0] up_ray;
  logic [SLICES*SLOT_BITS-1:0]      up_slot;
  logic [SLICES*RECORD_BITS-1:0]    up_record;
  logic [SLICES-1:0]                up_credit;

  logic [SLICES-1:0]                note_valid;
  logic                             note_dropped;
  logic [LOCAL_RAY_BITS-1:0]        note_ray;
  logic [SLOT_BITS-1:0]             note_slot;

  logic [SLICES-1:0]                slice_commit_valid;
  logic [SLICES*LOCAL_RAY_BITS-1:0] slice_commit_ray;
  logic [SLICES*RECORD_BITS-1:0]    slice_commit_record;
  logic [SLICES-1:0]                merge_commit_valid;
  logic [SLICES*LOCAL_RAY_BITS-1:0] merge_commit_ray;
  logic [SLICES*RECORD_BITS-1:0]    merge_commit_record;
  logic [SLICES-1:0]                commit_credit;

  logic [SLICES*SLICE_EVENTS-1:0]   slice_event;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  logic [1:0] cand_taken_count;
  logic [1:0] cand_malformed_count;
  logic [1:0] ingress_absent_count;

  ahq_ingress #(
    .SLICES (SLICES)
  ) u_ingress (
    .clk                  (clk),
    .rst_n                (spine_rst_n),
    .port_rst_n           (core_sync_n),
    .scan_en              (scan_en),
    .ingress0_valid       (ingress0_valid),
    .ingress0_ready       (ingress0_ready),
    .ingress0_data        (ingress0_data),
    .ingress1_valid       (ingress1_valid),
    .ingress1_ready       (ingress1_ready),
    .ingress1_data        (ingress1_data),
    .ray_valid            (ray_valid),
    .ray_ready            (ray_ready),
    .ray_op               (ray_op),
    .ray_id               (ray_id),
    .ray_tmax             (ray_tmax),
    .lane_ray_valid       (lane_ray_valid),
    .lane_ray_op          (lane_ray_op),
    .lane_ray_id          (lane_ray_id),
    .lane_ray_tmax        (lane_ray_tmax),
    .lane_cand0_valid     (lane_cand0_valid),
    .lane_cand0_data      (lane_cand0_data),
    .lane_cand1_valid     (lane_cand1_valid),
    .lane_cand1_data      (lane_cand1_data),
    .row_credit           (row_credit),
    .cand_taken_count     (cand_taken_count),
    .cand_malformed_count (cand_malformed_count),
    .absent_count         (ingress_absent_count)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  logic [1:0] result_taken_count;
  logic [1:0] result_invalid_count;
  logic [1:0] result_absent_count;

  ahq_result_steer #(
    .SLICES (SLICES)
  ) u_result_steer (
    .clk                  (clk),
    .rst_n                (spine_rst_n),
    .port_rst_n           (core_sync_n),
    .result0_valid        (result0_valid),
    .result0_ready        (result0_ready),
    .result0_data         (result0_data),
    .result1_valid        (result1_valid),
    .result1_ready        (result1_ready),
    .result1_data         (result1_data),
    .lane0_valid          (res0_valid),
    .lane0_data           (res0_data),
    .lane1_valid          (res1_valid),
    .lane1_data           (res1_data),
    .res_credit           (res_credit),
    .result_taken_count   (result_taken_count),
    .result_invalid_count (result_invalid_count),
    .absent_count         (result_absent_count)
  );

  // ---------------------------------------------------------------------------
  // Batch former
  // ---------------------------------------------------------------------------
  logic [15:0] cfg_timeout;
  logic        ev_dispatched;
  logic        ev_issue_dropped;
  logic        ev_timeout_close;

  ahq_batch_former #(
    .SLICES (SLICES)
  ) u_batch_former (
    .clk              (clk),
    .rst_n            (spine_rst_n),
    .up_valid         (up_valid),
    .up_cancel        (up_cancel),
    .up_ray           (up_ray),
    .up_slot          (up_slot),
    .up_record        (up_record),
    .up_credit        (up_credit),
    .note_valid       (note_valid),
    .note_dropped     (note_dropped),
    .note_ray         (note_ray),
    .note_slot        (note_slot),
    .dispatch_valid   (dispatch_valid),
    .dispatch_ready   (dispatch_ready),
    .dispatch_data    (dispatch_data),
    .cfg_timeout      (cfg_timeout),
    .ev_dispatched    (ev_dispatched),
    .ev_issue_dropped (ev_issue_dropped),
    .ev_timeout_close (ev_timeout_close),
    .scan_en          (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Commits
  // ---------------------------------------------------------------------------
  ahq_commit_merge #(
    .SLICES (SLICES)
  ) u_commit_merge (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .link_valid    (merge_commit_valid),
    .link_ray      (merge_commit_ray),
    .link_record   (merge_commit_record),
    .link_credit   (commit_credit),
    .commit0_valid (commit0_valid),
    .commit0_ready (commit0_ready),
    .commit0_data  (commit0_data),
    .commit1_valid (commit1_valid),
    .commit1_ready (commit1_ready),
    .commit1_data  (commit1_data)
  );

  // ---------------------------------------------------------------------------
  // Counters and registers
  // ---------------------------------------------------------------------------
  logic        snapshot;
  logic [3:0]  counter_index;
  logic [31:0] counter_value;

  ahq_counters #(
    .SLICES (SLICES)
  ) u_counters (
    .clk                  (clk),
    .rst_n                (spine_rst_n),
    .scan_en              (scan_en),
    .cand_taken_count     (cand_taken_count),
    .cand_malformed_count (cand_malformed_count),
    .ingress_absent_count (ingress_absent_count),
    .result_taken_count   (result_taken_count),
    .result_invalid_count (result_invalid_count),
    .result_absent_count  (result_absent_count),
    .dispatched           (ev_dispatched),
    .issue_dropped        (ev_issue_dropped),
    .timeout_close        (ev_timeout_close),
    .slice_event          (slice_event),
    .snapshot             (snapshot),
    .read_index           (counter_index),
    .read_value           (counter_value)
  );

  ahq_apb_regs u_apb_regs (
    .apb_pclk        (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_seen_n (core_rst_seen_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .apb_rst_seen_n  (apb_rst_seen_n),
    .cfg_timeout     (cfg_timeout),
    .snapshot        (snapshot),
    .counter_index   (counter_index),
    .counter_value   (counter_value)
  );

  // ---------------------------------------------------------------------------
  // Row stations
  // ---------------------------------------------------------------------------
  localparam int INPUT_WIDTH = 1 + LOCAL_RAY_BITS + DIST_BITS + 2 * LANE_CAND_BITS;
  localparam int NOTE_WIDTH  = 1 + LOCAL_RAY_BITS + SLOT_BITS;

  logic [INPUT_WIDTH-1:0] lane_input_data;
  logic [NOTE_WIDTH-1:0]  note_data;
  logic [5:0]             row_input_valid [ROWS];
  logic [INPUT_WIDTH-1:0] row_input_data  [ROWS];
  logic [1:0]             row_note_valid  [ROWS];
  logic [NOTE_WIDTH-1:0]  row_note_data   [ROWS];

  assign lane_input_data = {lane_ray_op, lane_ray_id, lane_ray_tmax, lane_cand0_data, lane_cand1_data};
  assign note_data       = {note_dropped, note_ray, note_slot};

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [5:0] input_valid_in;

    assign input_valid_in = {lane_ray_valid[2*r +: 2], lane_cand0_valid[2*r +: 2], lane_cand1_valid[2*r +: 2]};

    if (south_station(r)) begin : g_input_station
      ahq_station #(
        .VALID_WIDTH (6),
        .WIDTH       (INPUT_WIDTH)
      ) u_input_station (
        .clk       (clk),
        .rst_n     (spine_rst_n),
        .scan_en   (scan_en),
        .in_valid  (input_valid_in),
        .in_data   (lane_input_data),
        .out_valid (row_input_valid[r]),
        .out_data  (row_input_data[r])
      );
    end else begin : g_input_direct
      assign row_input_valid[r] = input_valid_in;
      assign row_input_data[r]  = lane_input_data;
    end

    if (head_station(r)) begin : g_note_station
      ahq_station #(
        .VALID_WIDTH (2),
        .WIDTH       (NOTE_WIDTH)
      ) u_note_station (
        .clk       (clk),
        .rst_n     (spine_rst_n),
        .scan_en   (scan_en),
        .in_valid  (note_valid[2*r +: 2]),
        .in_data   (note_data),
        .out_valid (row_note_valid[r]),
        .out_data  (row_note_data[r])
      );
    end else begin : g_note_direct
      assign row_note_valid[r] = note_valid[2*r +: 2];
      assign row_note_data[r]  = note_data;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_commit_link
    if (south_station(k / 2)) begin : g_commit_station
      ahq_station #(
        .VALID_WIDTH (1),
        .WIDTH       (LOCAL_RAY_BITS + RECORD_BITS)
      ) u_commit_station (
        .clk       (clk),
        .rst_n     (spine_rst_n),
        .scan_en   (scan_en),
        .in_valid  (slice_commit_valid[k]),
        .in_data   ({slice_commit_ray[k*LOCAL_RAY_BITS +: LOCAL_RAY_BITS],
                     slice_commit_record[k*RECORD_BITS +: RECORD_BITS]}),
        .out_valid (merge_commit_valid[k]),
        .out_data  ({merge_commit_ray[k*LOCAL_RAY_BITS +: LOCAL_RAY_BITS],
                     merge_commit_record[k*RECORD_BITS +: RECORD_BITS]})
      );
    end else begin : g_commit_direct
      assign merge_commit_valid[k]                                  = slice_commit_valid[k];
      assign merge_commit_ray[k*LOCAL_RAY_BITS +: LOCAL_RAY_BITS]   = slice_commit_ray[k*LOCAL_RAY_BITS +: LOCAL_RAY_BITS];
      assign merge_commit_record[k*RECORD_BITS +: RECORD_BITS]      = slice_commit_record[k*RECORD_BITS +: RECORD_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [SLICES*SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int ROW  = k / 2;
    localparam int SIDE = k % 2;

    logic [INPUT_WIDTH-1:0] input_data;
    logic [5:0]             input_valid;
    logic [NOTE_WIDTH-1:0]  note_data_row;
    logic [1:0]             note_valid_row;

    assign input_data     = row_input_data[ROW];
    assign input_valid    = row_input_valid[ROW];
    assign note_data_row  = row_note_data[ROW];
    assign note_valid_row = row_note_valid[ROW];

    ahq_slice u_slice (
      .clk             (clk),
      .rst_n           (row_rst_n[ROW]),
      .row_ray_valid   (input_valid[4 + SIDE]),
      .row_ray_op      (input_data[INPUT_WIDTH-1]),
      .row_ray_id      (input_data[INPUT_WIDTH-2 -: LOCAL_RAY_BITS]),
      .row_ray_tmax    (input_data[2*LANE_CAND_BITS +: DIST_BITS]),
      .row_cand0_valid (input_valid[2 + SIDE]),
      .row_cand0_data  (input_data[LANE_CAND_BITS +: LANE_CAND_BITS]),
      .row_cand1_valid (input_valid[SIDE]),
      .row_cand1_data  (input_data[0 +: LANE_CAND_BITS]),
      .row_credit      (row_credit[k]),
      .res0_valid      (res0_valid[k]),
      .res0_data       (res0_data),
      .res1_valid      (res1_valid[k]),
      .res1_data       (res1_data),
      .res_credit      (res_credit[k]),
      .up_valid        (up_valid[k]),
      .up_cancel       (up_cancel[k]),
      .up_ray          (up_ray[k*LOCAL_RAY_BITS +: LOCAL_RAY_BITS]),
      .up_slot         (up_slot[k*SLOT_BITS +: SLOT_BITS]),
      .up_record       (up_record[k*RECORD_BITS +: RECORD_BITS]),
      .up_credit       (up_credit[k]),
      .note_valid      (note_valid_row[SIDE]),
      .note_dropped    (note_data_row[NOTE_WIDTH-1]),
      .note_ray        (note_data_row[SLOT_BITS +: LOCAL_RAY_BITS]),
      .note_slot       (note_data_row[0 +: SLOT_BITS]),
      .commit_valid    (slice_commit_valid[k]),
      .commit_ray      (slice_commit_ray[k*LOCAL_RAY_BITS +: LOCAL_RAY_BITS]),
      .commit_record   (slice_commit_record[k*RECORD_BITS +: RECORD_BITS]),
      .commit_credit   (commit_credit[k]),
      .event_pulse     (slice_event[k*SLICE_EVENTS +: SLICE_EVENTS]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[k*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
      .scan_out        (slice_scan_out[k*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
    );
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Slice chains pass straight to their ports. The spine chains are
  // stitched after synthesis, so their ports are tied off here.
  logic unused_scan;
  assign unused_scan = ^scan_in[SCAN_CHAINS-1 -: SPINE_SCAN_CHAINS];
  assign scan_out    = {{SPINE_SCAN_CHAINS{1'b0}}, slice_scan_out};

endmodule
