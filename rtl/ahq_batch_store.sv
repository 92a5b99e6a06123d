// ============================================================================
// ahq_batch_store.sv  Record and tag banks of the batch former
// ============================================================================

module ahq_batch_store
  import ahq_pkg::*;
#(
  parameter int ADDRESS_BITS = 8,
  parameter int TAG_BITS     = 32
) (
  input  logic                    clk,

  // Issue read
  input  logic                    read_fire,
  input  logic                    read_bank,
  input  logic [ADDRESS_BITS-1:0] read_address,

  // Offer write
  input  logic                    write_valid,
  input  logic                    write_bank,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [RECORD_BITS-1:0]  write_record,
  input  logic [TAG_BITS-1:0]     write_tag,

  // Read data of each bank
  output logic [1:0][RECORD_BITS-1:0] record_data,
  output logic [1:0][TAG_BITS-1:0]    tag_data
);

  // The table never sends a read and a write to one bank in one cycle.
  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic                    bank_read;
    logic                    bank_write;
    logic [ADDRESS_BITS-1:0] bank_address;

    assign bank_read    = read_fire && read_bank == k[0];
    assign bank_write   = write_valid && write_bank == k[0];
    assign bank_address = bank_read ? read_address : write_address;

    ahq_sram_1p_256x128 u_record (
      .clk          (clk),
      .enable       (bank_read || bank_write),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (write_record),
      .read_data    (record_data[k])
    );

    ahq_sram_1p_256x32 u_tag (
      .clk          (clk),
      .enable       (bank_read || bank_write),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (write_tag),
      .read_data    (tag_data[k])
    );
  end

endmodule
