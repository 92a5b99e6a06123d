// ============================================================================
// ahq_record_store.sv  Four record banks of one slice
// ============================================================================

module ahq_record_store
  import ahq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [LOCAL_RAY_BITS-1:0]  access_ray,
  input  logic [SLOT_BITS-1:0]       access_slot,
  input  logic [RECORD_BITS-1:0]     write_data,
  output logic [RECORD_BITS-1:0]     read_data
);

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [3:0][RECORD_BITS-1:0] bank_data;
  logic [1:0]                  read_bank;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ahq_sram_1p_256x128 u_bank (
      .clk          (clk),
      .enable       (access_valid && access_slot[1:0] == b),
      .write_enable (access_write),
      .address      ({access_ray, access_slot[2]}),
      .write_data   (write_data),
      .read_data    (bank_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read bank select
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
    end else if (access_valid && !access_write) begin
      read_bank <= access_slot[1:0];
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
