// ============================================================================
// ahq_station.sv  Pipeline register stage for long links
// ============================================================================

module ahq_station #(
  parameter int VALID_WIDTH = 1,
  parameter int WIDTH       = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [VALID_WIDTH-1:0] in_valid,
  input  logic [WIDTH-1:0]       in_data,
  output logic [VALID_WIDTH-1:0] out_valid,
  output logic [WIDTH-1:0]       out_data
);

  logic data_clk;

  // Valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data, clocked only when a valid arrives
  ahq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
