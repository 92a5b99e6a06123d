// ============================================================================
// ahq_ingress.sv  South port registers, row buffer and input lanes
// ============================================================================

module ahq_ingress
  import ahq_pkg::*;
#(
  parameter int SLICES = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic                      scan_en,

  // South ports
  input  logic                      ingress0_valid,
  output logic                      ingress0_ready,
  input  logic [INGRESS_BITS-1:0]   ingress0_data,
  input  logic                      ingress1_valid,
  output logic                      ingress1_ready,
  input  logic [INGRESS_BITS-1:0]   ingress1_data,
  input  logic                      ray_valid,
  output logic                      ray_ready,
  input  logic                      ray_op,
  input  logic [RAY_BITS-1:0]       ray_id,
  input  logic [DIST_BITS-1:0]      ray_tmax,

  // Input lanes, broadcast with per-slice valids
  output logic [SLICES-1:0]         lane_ray_valid,
  output logic                      lane_ray_op,
  output logic [LOCAL_RAY_BITS-1:0] lane_ray_id,
  output logic [DIST_BITS-1:0]      lane_ray_tmax,
  output logic [SLICES-1:0]         lane_cand0_valid,
  output logic [LANE_CAND_BITS-1:0] lane_cand0_data,
  output logic [SLICES-1:0]         lane_cand1_valid,
  output logic [LANE_CAND_BITS-1:0] lane_cand1_data,
  input  logic [SLICES-1:0]         row_credit,

  // Event counts for the counters
  output logic [1:0]                cand_taken_count,
  output logic [1:0]                cand_malformed_count,
  output logic [1:0]                absent_count
);

  localparam int ROWS    = 4;
  localparam int ROW_PTR = $clog2(ROWS);

  // ---------------------------------------------------------------------------
  // Row layout
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                      ray_op;
    logic [LOCAL_RAY_BITS-1:0] ray_id;
    logic [DIST_BITS-1:0]      ray_tmax;
    logic [LANE_CAND_BITS-1:0] cand0;
    logic [LANE_CAND_BITS-1:0] cand1;
  } row_data_t;

  typedef struct packed {
    logic [SLICES-1:0]   ray_target;
    logic [SLICES-1:0]   cand0_target;
    logic [SLICES-1:0]   cand1_target;
    logic [2*SLICES-1:0] need;
  } row_steer_t;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic                    south_ready;
  logic                    take_cand0;
  logic                    take_cand1;
  logic                    take_ray;
  logic                    port_cand0_valid;
  logic                    port_cand1_valid;
  logic                    port_ray_valid;
  logic [INGRESS_BITS-1:0] port_cand0;
  logic [INGRESS_BITS-1:0] port_cand1;
  logic                    port_ray_op;
  logic [RAY_BITS-1:0]     port_ray_id;
  logic [DIST_BITS-1:0]    port_ray_tmax;
  logic                    cand0_clk;
  logic                    cand1_clk;
  logic                    ray_clk;

  assign ingress0_ready = south_ready;
  assign ingress1_ready = south_ready;
  assign ray_ready      = south_ready;

  assign take_cand0 = south_ready & ingress0_valid;
  assign take_cand1 = south_ready & ingress1_valid;
  assign take_ray   = south_ready & ray_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_cand0_valid <= 1'b0;
      port_cand1_valid <= 1'b0;
      port_ray_valid   <= 1'b0;
    end else begin
      port_cand0_valid <= take_cand0;
      port_cand1_valid <= take_cand1;
      port_ray_valid   <= take_ray;
    end
  end

  ahq_clock_gate u_cand0_gate (
    .clk         (clk),
    .enable      (take_cand0),
    .test_enable (scan_en),
    .gated_clk   (cand0_clk)
  );

  ahq_clock_gate u_cand1_gate (
    .clk         (clk),
    .enable      (take_cand1),
    .test_enable (scan_en),
    .gated_clk   (cand1_clk)
  );

  ahq_clock_gate u_ray_gate (
    .clk         (clk),
    .enable      (take_ray),
    .test_enable (scan_en),
    .gated_clk   (ray_clk)
  );

  always_ff @(posedge cand0_clk) begin
    port_cand0 <= ingress0_data;
  end

  always_ff @(posedge cand1_clk) begin
    port_cand1 <= ingress1_data;
  end

  always_ff @(posedge ray_clk) begin
    port_ray_op   <= ray_op;
    port_ray_id   <= ray_id;
    port_ray_tmax <= ray_tmax;
  end

  // ---------------------------------------------------------------------------
  // Checks and steering
  // ---------------------------------------------------------------------------
  logic [SLICE_BITS-1:0] cand0_slice;
  logic [SLICE_BITS-1:0] cand1_slice;
  logic [SLICE_BITS-1:0] ray_slice;
  logic                  cand0_malformed;
  logic                  cand1_malformed;
  logic                  cand0_absent;
  logic                  cand1_absent;
  logic                  ray_absent;
  logic                  cand0_keep;
  logic                  cand1_keep;
  logic                  ray_keep;
  logic                  row_write;
  row_data_t             new_data;
  row_steer_t            new_steer;

  assign cand0_slice = port_cand0[INGRESS_BITS-1 -: SLICE_BITS];
  assign cand1_slice = port_cand1[INGRESS_BITS-1 -: SLICE_BITS];
  assign ray_slice   = port_ray_id[RAY_BITS-1 -: SLICE_BITS];

  // Sign bit set, or an all-ones exponent (NaN or infinity)
  assign cand0_malformed = port_cand0[31] | (&port_cand0[30:23]);
  assign cand1_malformed = port_cand1[31] | (&port_cand1[30:23]);

  assign cand0_absent = 32'(cand0_slice) >= SLICES;
  assign cand1_absent = 32'(cand1_slice) >= SLICES;
  assign ray_absent   = 32'(ray_slice) >= SLICES;

  assign cand0_keep = port_cand0_valid & ~cand0_malformed & ~cand0_absent;
  assign cand1_keep = port_cand1_valid & ~cand1_malformed & ~cand1_absent;
  assign ray_keep   = port_ray_valid & ~ray_absent;
  assign row_write  = cand0_keep | cand1_keep | ray_keep;

  assign new_data.ray_op   = port_ray_op;
  assign new_data.ray_id   = port_ray_id[LOCAL_RAY_BITS-1:0];
  assign new_data.ray_tmax = port_ray_tmax;
  assign new_data.cand0    = port_cand0[LANE_CAND_BITS-1:0];
  assign new_data.cand1    = port_cand1[LANE_CAND_BITS-1:0];

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      new_steer.ray_target[k]   = ray_keep & (32'(ray_slice) == k);
      new_steer.cand0_target[k] = cand0_keep & (32'(cand0_slice) == k);
      new_steer.cand1_target[k] = cand1_keep & (32'(cand1_slice) == k);
      new_steer.need[2*k +: 2]  = 2'(new_steer.ray_target[k])
                                + 2'(new_steer.cand0_target[k])
                                + 2'(new_steer.cand1_target[k]);
    end
  end

  // Event counts
  logic cand0_drop_malformed;
  logic cand1_drop_malformed;
  logic cand0_drop_absent;
  logic cand1_drop_absent;
  logic ray_drop_absent;

  assign cand0_drop_malformed = port_cand0_valid & cand0_malformed;
  assign cand1_drop_malformed = port_cand1_valid & cand1_malformed;
  assign cand0_drop_absent    = port_cand0_valid & ~cand0_malformed & cand0_absent;
  assign cand1_drop_absent    = port_cand1_valid & ~cand1_malformed & cand1_absent;
  assign ray_drop_absent      = port_ray_valid & ray_absent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_taken_count     <= '0;
      cand_malformed_count <= '0;
      absent_count         <= '0;
    end else begin
      cand_taken_count     <= 2'(port_cand0_valid) + 2'(port_cand1_valid);
      cand_malformed_count <= 2'(cand0_drop_malformed) + 2'(cand1_drop_malformed);
      absent_count         <= 2'(cand0_drop_absent) + 2'(cand1_drop_absent) + 2'(ray_drop_absent);
    end
  end

  // ---------------------------------------------------------------------------
  // Row buffer
  // ---------------------------------------------------------------------------
  row_data_t              row_data  [ROWS];
  row_steer_t             row_steer [ROWS];
  logic [ROW_PTR-1:0]     write_ptr;
  logic [ROW_PTR-1:0]     read_ptr;
  logic [ROW_PTR:0]       row_count;
  logic [ROW_PTR:0]       row_count_next;
  logic [ROWS-1:0]        row_clk;
  logic                   row_leave;
  logic                   head_valid;
  row_steer_t             head_steer;
  row_steer_t             stay_steer;
  row_steer_t             advance_steer;
  logic [ROW_PTR-1:0]     after_ptr;
  row_data_t              head_data;

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    ahq_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write & (write_ptr == ROW_PTR'(i))),
      .test_enable (scan_en),
      .gated_clk   (row_clk[i])
    );

    row_data_t  data;
    row_steer_t steer;

    always_ff @(posedge row_clk[i]) begin
      data  <= new_data;
      steer <= new_steer;
    end

    assign row_data[i]  = data;
    assign row_steer[i] = steer;
  end

  assign head_data = row_data[read_ptr];

  // The head row's steering is kept in a register of its own, so the credit
  // check starts from flops and not from the buffer multiplexer.
  assign after_ptr     = read_ptr + 1'b1;
  assign stay_steer    = head_valid ? head_steer : new_steer;
  assign advance_steer = (row_count == (ROW_PTR+1)'(1)) ? new_steer : row_steer[after_ptr];

  always_ff @(posedge clk) begin
    head_steer <= row_leave ? advance_steer : stay_steer;
  end

  assign row_count_next = row_count + (ROW_PTR+1)'(row_write) - (ROW_PTR+1)'(row_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      row_count  <= '0;
      head_valid <= 1'b0;
    end else begin
      write_ptr  <= write_ptr + ROW_PTR'(row_write);
      read_ptr   <= read_ptr + ROW_PTR'(row_leave);
      row_count  <= row_count_next;
      head_valid <= row_count_next != '0;
    end
  end

  // Ready holds a slot for the row in the port registers and for the row
  // that a ready port can take next, and ignores rows leaving meanwhile.
  // Both outcomes of the head row are precomputed.
  logic ready_stay;
  logic ready_advance;

  assign ready_stay    = 32'(row_count) + 32'(row_write) + 32'(south_ready) + 1 <= ROWS;
  assign ready_advance = 32'(row_count) + 32'(row_write) + 32'(south_ready) <= ROWS;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      south_ready <= 1'b0;
    end else begin
      south_ready <= row_leave ? ready_advance : ready_stay;
    end
  end

  // ---------------------------------------------------------------------------
  // Input credits
  // ---------------------------------------------------------------------------
  // Credits are kept as a thermometer (bit j set while at least j+1 credits
  // remain), so the check of the head row against them is a select and not
  // a compare. The update after a leaving row is prepared from registers and
  // picked by the late leave signal.
  logic [IN_QUEUE_DEPTH-1:0] credit       [SLICES];
  logic [IN_QUEUE_DEPTH-1:0] credit_stay  [SLICES];
  logic [IN_QUEUE_DEPTH-1:0] credit_spent [SLICES];
  logic [SLICES-1:0]         credit_return;
  logic [SLICES-1:0]         slice_fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= row_credit;
    end
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      logic [1:0]                need;
      logic [IN_QUEUE_DEPTH-1:0] after_need;

      need = head_steer.need[2*k +: 2];
      case (need)
        2'd0:    slice_fits[k] = 1'b1;
        2'd1:    slice_fits[k] = credit[k][0];
        2'd2:    slice_fits[k] = credit[k][1];
        default: slice_fits[k] = credit[k][2];
      endcase

      after_need = credit[k] >> need;
      if (credit_return[k]) begin
        credit_stay[k]  = {credit[k][IN_QUEUE_DEPTH-2:0], 1'b1};
        credit_spent[k] = {after_need[IN_QUEUE_DEPTH-2:0], 1'b1};
      end else begin
        credit_stay[k]  = credit[k];
        credit_spent[k] = after_need;
      end
    end
  end

  // A row leaves only when every slice that it names has room for it
  assign row_leave = head_valid & (&slice_fits);

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!rst_n) begin
        credit[k] <= '1;
      end else begin
        credit[k] <= row_leave ? credit_spent[k] : credit_stay[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------------------
  logic lane_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ray_valid   <= '0;
      lane_cand0_valid <= '0;
      lane_cand1_valid <= '0;
    end else begin
      lane_ray_valid   <= row_leave ? head_steer.ray_target : '0;
      lane_cand0_valid <= row_leave ? head_steer.cand0_target : '0;
      lane_cand1_valid <= row_leave ? head_steer.cand1_target : '0;
    end
  end

  ahq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (row_leave),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_ray_op     <= head_data.ray_op;
    lane_ray_id     <= head_data.ray_id;
    lane_ray_tmax   <= head_data.ray_tmax;
    lane_cand0_data <= head_data.cand0;
    lane_cand1_data <= head_data.cand1;
  end

endmodule
