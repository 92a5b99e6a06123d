// ============================================================================
// ahq_tb_xcheck.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module ahq_tb_xcheck;

  localparam int SLICES      = 6;
  localparam int SCAN_CHAINS = SLICES * ahq_pkg::SLICE_SCAN_CHAINS + ahq_pkg::SPINE_SCAN_CHAINS;
  localparam int SETTLE      = 12;

  `include "tb/ahq_tb_wiring.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #0.4235 clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #2.5 apb_pclk = ~apb_pclk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int  errors;
  int  core_settled;
  int  apb_settled;
  bit  core_checking;
  bit  apb_checking;
  bit  seen_unknown;
  int  checked;
  int  commits;

  always @(posedge clk) begin
    if (!rst_n && $isunknown({ingress0_ready, dispatch_valid, commit0_valid})) seen_unknown = 1'b1;
    if (commit0_valid && commit0_ready) commits++;
    if (!rst_n) core_settled = 0;
    else if (core_settled < SETTLE) core_settled++;
    if (core_checking && core_settled == SETTLE) begin
      checked++;
      if ($isunknown({ingress0_ready, ingress1_ready, ray_ready, result0_ready, result1_ready,
                      commit0_valid, commit1_valid, dispatch_valid})) begin
        errors++;
        $error("core control output unknown: ready %b%b%b%b%b valid %b%b%b",
               ingress0_ready, ingress1_ready, ray_ready, result0_ready, result1_ready,
               commit0_valid, commit1_valid, dispatch_valid);
      end
    end
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn) apb_settled = 0;
    else if (apb_settled < SETTLE) apb_settled++;
    if (apb_checking && apb_settled == SETTLE && $isunknown({apb_pready, apb_pslverr})) begin
      errors++;
      $error("APB control output unknown: pready %b pslverr %b", apb_pready, apb_pslverr);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic apb_read_id();
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= 12'h000;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    if (apb_prdata !== 32'h4148_5101 || apb_pslverr !== 1'b0) begin
      errors++;
      $error("ID read after reset: %h, pslverr %b", apb_prdata, apb_pslverr);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic traffic();
    @(posedge clk);
    ray_valid <= 1'b1;
    ray_op <= 1'b0;
    ray_id <= 10'd130;
    ray_tmax <= 32'h7F80_0000;
    ingress0_valid <= 1'b1;
    ingress0_data <= {10'd130, 80'h0, 16'h0001, 32'h3F80_0000};
    do @(posedge clk); while (ray_ready !== 1'b1);
    ray_op <= 1'b1;
    ingress0_valid <= 1'b0;
    do @(posedge clk); while (ray_ready !== 1'b1);
    ray_valid <= 1'b0;
    repeat (200) @(posedge clk);
  endtask

  always @(posedge clk) begin
    result0_valid <= dispatch_valid && dispatch_ready && !result0_valid;
    result0_data <= {2'd0, dispatch_data[140:128]};
  end

  initial begin
    errors = 0;
    seen_unknown = 1'b0;
    checked = 0;
    commits = 0;
    core_checking = 1'b0;
    apb_checking = 1'b0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    ingress0_valid = 1'b0;
    ingress1_valid = 1'b0;
    ingress0_data = '0;
    ingress1_data = '0;
    ray_valid = 1'b0;
    ray_op = 1'b0;
    ray_id = '0;
    ray_tmax = '0;
    commit0_ready = 1'b1;
    commit1_ready = 1'b1;
    dispatch_ready = 1'b1;
    result1_valid = 1'b0;
    result1_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // both domains from power-up, each reset at least its minimum length
    repeat (26) @(posedge clk);
    core_checking = 1'b1;
    apb_checking = 1'b1;
    rst_n = 1'b1;
    repeat (2) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (40) @(posedge clk);
    apb_read_id();
    traffic();

    // core reset alone
    rst_n = 1'b0;
    repeat (26) @(posedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    traffic();
    apb_read_id();

    // APB reset alone
    apb_presetn = 1'b0;
    repeat (6) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (20) @(posedge apb_pclk);
    apb_read_id();
    repeat (100) @(posedge clk);

    // the run must start from unknown registers and carry traffic through both resets
    if (!seen_unknown) begin
      errors++;
      $error("no control output was unknown before the first reset");
    end
    if (commits < 2) begin
      errors++;
      $error("%0d commits seen, 2 expected", commits);
    end
    $display("four-state: %0d core cycles checked, %0d commits", checked, commits);
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
