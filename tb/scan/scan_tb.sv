// ==============================================================================
// scan_tb.sv   Scan shift through every chain of a netlist
// ==============================================================================

`timescale 1ns/1ps

module scan_tb;

  `include "scan_table.svh"

  // Bits checked at each scan output once the first pattern bit arrives
  localparam int CHECKS = 256;
  localparam int SHIFTS = MAX_LENGTH + CHECKS;

  // ----------------------------------------------------------------------------
  // Shift mode
  // ----------------------------------------------------------------------------
  // Both clocks run at the shift period in phase. The shift constraints hold
  // neither reset, so the shift runs once with both resets deasserted and once
  // with both asserted, and every flop must take its scan input either way.
  logic              clock       = 1'b0;
  logic              reset_n     = 1'b1;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5.0 clock = ~clock;

  `include "scan_dut.svh"

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------
  // One 32-bit LFSR a chain, seeded apart, so that neighbouring chains never
  // carry the same stream and a swap between them shows.
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][SHIFTS];

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // ----------------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------------
  int checked [CHAINS];
  int wrong   [CHAINS];
  int total_wrong;
  bit expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]    = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      checked[chain] = 0;
      wrong[chain]   = 0;
    end
    total_wrong = 0;

    // A bit driven before rising edge k + 1 leaves a chain of length L after
    // rising edge k + L, and is compared at the falling edge after it.
    for (int pass = 0; pass < 2; pass++) begin
      reset_n = (pass == 0);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          lfsr[chain]        = step(lfsr[chain]);
          sent[chain][shift] = lfsr[chain][0];
          scan_in[chain]     = lfsr[chain][0];
        end
        @(negedge clock);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (shift + 1 >= LENGTH[chain]) begin
            expected = sent[chain][shift + 1 - LENGTH[chain]] ^ INVERT[chain];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              wrong[chain]++;
              if (wrong[chain] <= 3)
                $display("scan: chain %0d reset_n %b shift %0d: scan_out %b, expected %b",
                         chain, reset_n, shift, scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d inverted %0d checked %0d wrong %0d",
               chain, LENGTH[chain], INVERT[chain], checked[chain], wrong[chain]);
      total_wrong += wrong[chain];
    end
    if (total_wrong != 0)
      $error("SCAN FAIL %s: %0d wrong bits", DESIGN, total_wrong);
    else
      $display("SCAN PASS %s: %0d chains, %0d shifts with the resets deasserted and %0d asserted",
               DESIGN, CHAINS, SHIFTS, SHIFTS);
    $finish;
  end

endmodule
