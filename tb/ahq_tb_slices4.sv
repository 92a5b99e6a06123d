// ============================================================================
// ahq_tb_slices4.sv  Workload top with four slices
// ============================================================================

`timescale 1ns/1ps

module ahq_tb_slices4;

  localparam int SLICES      = 4;
  localparam int SCAN_CHAINS = SLICES * ahq_pkg::SLICE_SCAN_CHAINS + ahq_pkg::SPINE_SCAN_CHAINS;

  `define AHQ_TB_PARAMETERS #(.SLICES(SLICES))
  `include "tb/ahq_tb_wiring.svh"

  ahq_bench bench (
    .present_slices (4'(SLICES)),
    .*
  );

endmodule
