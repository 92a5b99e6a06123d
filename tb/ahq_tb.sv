// ============================================================================
// ahq_tb.sv  Top-level testbench of the any-hit queue
// ============================================================================

`timescale 1ns/1ps

module ahq_tb;

  // slices of the top's default build
  localparam int SLICES      = 6;
  localparam int SCAN_CHAINS = SLICES * ahq_pkg::SLICE_SCAN_CHAINS + ahq_pkg::SPINE_SCAN_CHAINS;

  `include "tb/ahq_tb_wiring.svh"

  ahq_bench bench (
    .present_slices (4'(SLICES)),
    .*
  );

endmodule
