// ============================================================================
// ahq_slice_input.sv  Slice input and result queues with credits
// ============================================================================

module ahq_slice_input
  import ahq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Input lanes
  input  logic                       row_ray_valid,
  input  logic                       row_ray_op,
  input  logic [LOCAL_RAY_BITS-1:0]  row_ray_id,
  input  logic [DIST_BITS-1:0]       row_ray_tmax,
  input  logic                       row_cand0_valid,
  input  logic [LANE_CAND_BITS-1:0]  row_cand0_data,
  input  logic                       row_cand1_valid,
  input  logic [LANE_CAND_BITS-1:0]  row_cand1_data,
  output logic                       row_credit,

  // Result lanes
  input  logic                       res0_valid,
  input  logic [LANE_RES_BITS-1:0]   res0_data,
  input  logic                       res1_valid,
  input  logic [LANE_RES_BITS-1:0]   res1_data,
  output logic                       res_credit,

  // Input queue head
  output logic                       in_head_valid,
  output logic                       in_head_open,
  output logic                       in_head_candidate,
  output logic                       in_head_finish,
  output logic [LOCAL_RAY_BITS-1:0]  in_head_ray,
  output logic [RECORD_BITS-1:0]     in_head_payload,
  input  logic                       in_pop,

  // Result queue head
  output logic                       res_head_valid,
  output logic [LANE_RES_BITS-1:0]   res_head_data,
  input  logic                       res_pop
);

  localparam int IN_POINTER_BITS  = $clog2(IN_QUEUE_DEPTH);
  localparam int IN_COUNT_BITS    = $clog2(IN_QUEUE_DEPTH + 1);
  localparam int RES_POINTER_BITS = $clog2(RES_QUEUE_DEPTH);
  localparam int RES_COUNT_BITS   = $clog2(RES_QUEUE_DEPTH + 1);

  localparam logic [1:0] ITEM_OPEN      = 2'd0;
  localparam logic [1:0] ITEM_CANDIDATE = 2'd1;
  localparam logic [1:0] ITEM_FINISH    = 2'd2;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic                      row_ray_valid_q;
  logic                      row_ray_op_q;
  logic [LOCAL_RAY_BITS-1:0] row_ray_id_q;
  logic [DIST_BITS-1:0]      row_ray_tmax_q;
  logic                      row_cand0_valid_q;
  logic [LANE_CAND_BITS-1:0] row_cand0_data_q;
  logic                      row_cand1_valid_q;
  logic [LANE_CAND_BITS-1:0] row_cand1_data_q;
  logic                      res0_valid_q;
  logic [LANE_RES_BITS-1:0]  res0_data_q;
  logic                      res1_valid_q;
  logic [LANE_RES_BITS-1:0]  res1_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ray_valid_q   <= 1'b0;
      row_cand0_valid_q <= 1'b0;
      row_cand1_valid_q <= 1'b0;
      res0_valid_q      <= 1'b0;
      res1_valid_q      <= 1'b0;
    end else begin
      row_ray_valid_q   <= row_ray_valid;
      row_cand0_valid_q <= row_cand0_valid;
      row_cand1_valid_q <= row_cand1_valid;
      res0_valid_q      <= res0_valid;
      res1_valid_q      <= res1_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_ray_op_q     <= row_ray_op;
    row_ray_id_q     <= row_ray_id;
    row_ray_tmax_q   <= row_ray_tmax;
    row_cand0_data_q <= row_cand0_data;
    row_cand1_data_q <= row_cand1_data;
    res0_data_q      <= res0_data;
    res1_data_q      <= res1_data;
  end

  // ---------------------------------------------------------------------------
  // Row items in order: open, candidate 0, candidate 1, finish
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]                kind;
    logic [LOCAL_RAY_BITS-1:0] ray;
    logic [RECORD_BITS-1:0]    payload;
  } item_t;

  logic  [3:0]      item_valid;
  item_t [3:0]      item;
  item_t [2:0]      lane;
  logic  [1:0]      lane_count;

  always_comb begin
    item_valid[0] = row_ray_valid_q & (row_ray_op_q == RAY_OPEN);
    item_valid[1] = row_cand0_valid_q;
    item_valid[2] = row_cand1_valid_q;
    item_valid[3] = row_ray_valid_q & (row_ray_op_q == RAY_FINISH);

    item[0] = '{kind: ITEM_OPEN, ray: row_ray_id_q,
                payload: {{(RECORD_BITS - DIST_BITS){1'b0}}, row_ray_tmax_q}};
    item[1] = '{kind: ITEM_CANDIDATE, ray: row_cand0_data_q[LANE_CAND_BITS-1 -: LOCAL_RAY_BITS],
                payload: row_cand0_data_q[RECORD_BITS-1:0]};
    item[2] = '{kind: ITEM_CANDIDATE, ray: row_cand1_data_q[LANE_CAND_BITS-1 -: LOCAL_RAY_BITS],
                payload: row_cand1_data_q[RECORD_BITS-1:0]};
    item[3] = '{kind: ITEM_FINISH, ray: row_ray_id_q, payload: '0};
  end

  // Open and finish never share a row, so at most three items are valid
  always_comb begin
    lane       = '0;
    lane_count = '0;
    for (int i = 0; i < 4; i++) begin
      if (item_valid[i]) begin
        lane[lane_count] = item[i];
        lane_count = lane_count + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input queue
  // ---------------------------------------------------------------------------
  item_t [IN_QUEUE_DEPTH-1:0] in_entry;
  logic  [IN_POINTER_BITS-1:0] in_read;
  logic  [IN_POINTER_BITS-1:0] in_write;
  logic  [IN_COUNT_BITS-1:0]   in_count;

  function automatic logic [IN_POINTER_BITS-1:0] in_advance(logic [IN_POINTER_BITS-1:0] pointer,
                                                            logic [1:0] step);
    logic [IN_POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + {{(IN_POINTER_BITS - 1){1'b0}}, step};
    if (sum >= IN_QUEUE_DEPTH[IN_POINTER_BITS:0]) begin
      sum = sum - IN_QUEUE_DEPTH[IN_POINTER_BITS:0];
    end
    return sum[IN_POINTER_BITS-1:0];
  endfunction

  // Each entry has its own clock gate, opened when a lane writes it
  logic [IN_QUEUE_DEPTH-1:0]      entry_write;
  logic [IN_QUEUE_DEPTH-1:0][1:0] entry_lane;
  logic [IN_QUEUE_DEPTH-1:0]      entry_clk;

  always_comb begin
    entry_write = '0;
    entry_lane  = '0;
    for (int k = 0; k < 3; k++) begin
      if (k < lane_count) begin
        entry_write[in_advance(in_write, k[1:0])] = 1'b1;
        entry_lane[in_advance(in_write, k[1:0])]  = k[1:0];
      end
    end
  end

  for (genvar i = 0; i < IN_QUEUE_DEPTH; i++) begin : g_entry
    ahq_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    item_t entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= entry_lane[i] == 2'd2 ? lane[2] : entry_lane[i] == 2'd1 ? lane[1] : lane[0];
    end

    assign in_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_read  <= '0;
      in_write <= '0;
      in_count <= '0;
    end else begin
      in_write <= in_advance(in_write, lane_count);
      if (in_pop) begin
        in_read <= in_advance(in_read, 2'd1);
      end
      in_count <= in_count + {{(IN_COUNT_BITS - 2){1'b0}}, lane_count} -
                  {{(IN_COUNT_BITS - 1){1'b0}}, in_pop};
    end
  end

  // The head is kept in its own register, so that S0 never waits for the
  // queue read mux.
  item_t in_head;
  item_t in_second;
  logic  [IN_POINTER_BITS-1:0] in_read_next;

  assign in_read_next = in_advance(in_read, 2'd1);

  always_comb begin
    in_second = '0;
    for (int i = 0; i < IN_QUEUE_DEPTH; i++) begin
      if (in_read_next == i[IN_POINTER_BITS-1:0]) begin
        in_second = in_entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      in_head <= in_count >= 2 ? in_second : lane[0];
    end else if (in_count == '0) begin
      in_head <= lane[0];
    end
  end

  assign in_head_valid     = in_count != '0;
  assign in_head_open      = in_head.kind == ITEM_OPEN;
  assign in_head_candidate = in_head.kind == ITEM_CANDIDATE;
  assign in_head_finish    = in_head.kind == ITEM_FINISH;
  assign in_head_ray       = in_head.ray;
  assign in_head_payload   = in_head.payload;

  // ---------------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------------
  // With the queue empty the oldest result in the port register goes to S0
  // directly, which keeps the accept-to-cancel count of the prune deadline.
  logic [RES_QUEUE_DEPTH-1:0][LANE_RES_BITS-1:0] res_entry;
  logic [RES_POINTER_BITS-1:0]                   res_read;
  logic [RES_POINTER_BITS-1:0]                   res_write;
  logic [RES_COUNT_BITS-1:0]                     res_count;
  logic                                          res_direct;
  logic [1:0]                                    res_store_valid;
  logic [1:0][LANE_RES_BITS-1:0]                 res_store_data;
  logic [1:0]                                    res_store_count;

  assign res_direct = res_count == '0 && (res0_valid_q || res1_valid_q);

  always_comb begin
    res_store_valid = {res1_valid_q, res0_valid_q};
    if (res_direct && res_pop) begin
      if (res0_valid_q) begin
        res_store_valid[0] = 1'b0;
      end else begin
        res_store_valid[1] = 1'b0;
      end
    end
    res_store_data  = '0;
    res_store_count = '0;
    if (res_store_valid[0]) begin
      res_store_data[0] = res0_data_q;
      res_store_count   = 2'd1;
    end
    if (res_store_valid[1]) begin
      res_store_data[res_store_count[0]] = res1_data_q;
      res_store_count = res_store_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (k < res_store_count) begin
        res_entry[res_write + k[RES_POINTER_BITS-1:0]] <= res_store_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_read  <= '0;
      res_write <= '0;
      res_count <= '0;
    end else begin
      res_write <= res_write + {{(RES_POINTER_BITS - 2){1'b0}}, res_store_count};
      if (res_pop && !res_direct) begin
        res_read <= res_read + 1'b1;
      end
      res_count <= res_count + {{(RES_COUNT_BITS - 2){1'b0}}, res_store_count} -
                   {{(RES_COUNT_BITS - 1){1'b0}}, res_pop && !res_direct};
    end
  end

  assign res_head_valid = res_count != '0 || res0_valid_q || res1_valid_q;
  assign res_head_data  = res_count != '0 ? res_entry[res_read] :
                          res0_valid_q ? res0_data_q : res1_data_q;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_credit <= 1'b0;
      res_credit <= 1'b0;
    end else begin
      row_credit <= in_pop;
      res_credit <= res_pop;
    end
  end

endmodule
