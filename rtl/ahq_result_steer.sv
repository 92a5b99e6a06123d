// ============================================================================
// ahq_result_steer.sv  Result port registers and result lanes
// ============================================================================

module ahq_result_steer
  import ahq_pkg::*;
#(
  parameter int SLICES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,

  // North result ports
  input  logic                     result0_valid,
  output logic                     result0_ready,
  input  logic [RESULT_BITS-1:0]   result0_data,
  input  logic                     result1_valid,
  output logic                     result1_ready,
  input  logic [RESULT_BITS-1:0]   result1_data,

  // Result lanes, broadcast with per-slice valids
  output logic [SLICES-1:0]        lane0_valid,
  output logic [LANE_RES_BITS-1:0] lane0_data,
  output logic [SLICES-1:0]        lane1_valid,
  output logic [LANE_RES_BITS-1:0] lane1_data,
  input  logic [SLICES-1:0]        res_credit,

  // Event counts for the counters
  output logic [1:0]               result_taken_count,
  output logic [1:0]               result_invalid_count,
  output logic [1:0]               absent_count
);

  localparam int CREDIT_BITS = $clog2(RES_QUEUE_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------
  logic                  result_ready;
  logic                  take0;
  logic                  take1;
  logic [KIND_BITS-1:0]  kind0;
  logic [KIND_BITS-1:0]  kind1;
  logic [SLICE_BITS-1:0] slice0;
  logic [SLICE_BITS-1:0] slice1;
  logic                  invalid0;
  logic                  invalid1;
  logic                  absent0;
  logic                  absent1;
  logic                  keep0;
  logic                  keep1;

  assign result0_ready = result_ready;
  assign result1_ready = result_ready;

  assign take0 = result_ready & result0_valid;
  assign take1 = result_ready & result1_valid;

  assign kind0  = result0_data[RESULT_BITS-1 -: KIND_BITS];
  assign kind1  = result1_data[RESULT_BITS-1 -: KIND_BITS];
  assign slice0 = result0_data[RAY_BITS-1 -: SLICE_BITS];
  assign slice1 = result1_data[RAY_BITS-1 -: SLICE_BITS];

  assign invalid0 = kind0 == KIND_INVALID;
  assign invalid1 = kind1 == KIND_INVALID;
  assign absent0  = 32'(slice0) >= SLICES;
  assign absent1  = 32'(slice1) >= SLICES;

  assign keep0 = take0 & ~invalid0 & ~absent0;
  assign keep1 = take1 & ~invalid1 & ~absent1;

  // ---------------------------------------------------------------------------
  // Port and lane registers
  // ---------------------------------------------------------------------------
  // The port register is also the lane register, so a result reaches the
  // slice's own result register one cycle after the port register.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!rst_n) begin
        lane0_valid[k] <= 1'b0;
        lane1_valid[k] <= 1'b0;
      end else begin
        lane0_valid[k] <= keep0 & (32'(slice0) == k);
        lane1_valid[k] <= keep1 & (32'(slice1) == k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take0) begin
      lane0_data <= {result0_data[RESULT_BITS-1 -: KIND_BITS + SLOT_BITS],
                     result0_data[LOCAL_RAY_BITS-1:0]};
    end
    if (take1) begin
      lane1_data <= {result1_data[RESULT_BITS-1 -: KIND_BITS + SLOT_BITS],
                     result1_data[LOCAL_RAY_BITS-1:0]};
    end
  end

  // Event counts, from a registered copy of the port fields so that the
  // port inputs reach only the lane registers
  logic                  taken0_reg;
  logic                  taken1_reg;
  logic                  invalid0_reg;
  logic                  invalid1_reg;
  logic                  absent0_reg;
  logic                  absent1_reg;
  logic                  drop_invalid0;
  logic                  drop_invalid1;
  logic                  drop_absent0;
  logic                  drop_absent1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken0_reg <= 1'b0;
      taken1_reg <= 1'b0;
    end else begin
      taken0_reg <= take0;
      taken1_reg <= take1;
    end
  end

  always_ff @(posedge clk) begin
    invalid0_reg <= invalid0;
    invalid1_reg <= invalid1;
    absent0_reg  <= absent0;
    absent1_reg  <= absent1;
  end

  assign drop_invalid0 = taken0_reg & invalid0_reg;
  assign drop_invalid1 = taken1_reg & invalid1_reg;
  assign drop_absent0  = taken0_reg & ~invalid0_reg & absent0_reg;
  assign drop_absent1  = taken1_reg & ~invalid1_reg & absent1_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_taken_count   <= '0;
      result_invalid_count <= '0;
      absent_count         <= '0;
    end else begin
      result_taken_count   <= 2'(taken0_reg) + 2'(taken1_reg);
      result_invalid_count <= 2'(drop_invalid0) + 2'(drop_invalid1);
      absent_count         <= 2'(drop_absent0) + 2'(drop_absent1);
    end
  end

  // ---------------------------------------------------------------------------
  // Result credits
  // ---------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credit      [SLICES];
  logic [CREDIT_BITS-1:0] credit_next [SLICES];
  logic [SLICES-1:0]      credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= res_credit;
    end
  end

  // Credits are taken when a result sits in the lane register. Ready for
  // the next cycle comes from registers alone: it keeps room in every slice
  // for two results that may be taken now and two more then, because the
  // port inputs arrive too late to steer it.
  logic [SLICES-1:0] slice_room;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      credit_next[k] = credit[k]
                     - CREDIT_BITS'(lane0_valid[k])
                     - CREDIT_BITS'(lane1_valid[k])
                     + CREDIT_BITS'(credit_return[k]);
      slice_room[k]  = credit_next[k] >= (result_ready ? CREDIT_BITS'(4) : CREDIT_BITS'(2));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!rst_n) begin
        credit[k] <= CREDIT_BITS'(RES_QUEUE_DEPTH);
      end else begin
        credit[k] <= credit_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      result_ready <= 1'b0;
    end else begin
      result_ready <= &slice_room;
    end
  end

endmodule
