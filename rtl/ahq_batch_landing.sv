// ============================================================================
// ahq_batch_landing.sv  Landing buffer of one slice's offers
// ============================================================================

module ahq_batch_landing
  import ahq_pkg::*;
#(
  parameter int WIDTH = LOCAL_RAY_BITS + SLOT_BITS + RECORD_BITS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = LANDING_DEPTH > 1 ? $clog2(LANDING_DEPTH) : 1;
  localparam int LAST         = LANDING_DEPTH - 1;

  logic [LANDING_DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0]         entry_data [LANDING_DEPTH];
  logic [LANDING_DEPTH-1:0] entry_clk;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_valid   <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(LAST) ? '0 : read_pointer + 1'b1;
      end
      for (int i = 0; i < LANDING_DEPTH; i++) begin
        if (push && write_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_pointer == POINTER_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < LANDING_DEPTH; i++) begin : g_entry
    ahq_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry_data[i] = stored;
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_data  = entry_data[read_pointer];

endmodule
