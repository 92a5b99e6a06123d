// ============================================================================
// ahq_tb_wiring.svh  Signals and DUT instance of the testbench tops
// ============================================================================

// The including module sets SCAN_CHAINS, and AHQ_TB_PARAMETERS where it
// builds another size than the default.
`ifndef AHQ_TB_PARAMETERS
`define AHQ_TB_PARAMETERS
`endif

  logic         clk;
  logic         rst_n;
  logic         ingress0_valid;
  logic         ingress0_ready;
  logic [137:0] ingress0_data;
  logic         ingress1_valid;
  logic         ingress1_ready;
  logic [137:0] ingress1_data;
  logic         ray_valid;
  logic         ray_ready;
  logic         ray_op;
  logic [9:0]   ray_id;
  logic [31:0]  ray_tmax;
  logic         commit0_valid;
  logic         commit0_ready;
  logic [137:0] commit0_data;
  logic         commit1_valid;
  logic         commit1_ready;
  logic [137:0] commit1_data;
  logic         dispatch_valid;
  logic         dispatch_ready;
  logic [140:0] dispatch_data;
  logic         result0_valid;
  logic         result0_ready;
  logic [14:0]  result0_data;
  logic         result1_valid;
  logic         result1_ready;
  logic [14:0]  result1_data;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  ahq `AHQ_TB_PARAMETERS dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress0_valid (ingress0_valid),
    .ingress0_ready (ingress0_ready),
    .ingress0_data  (ingress0_data),
    .ingress1_valid (ingress1_valid),
    .ingress1_ready (ingress1_ready),
    .ingress1_data  (ingress1_data),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_op         (ray_op),
    .ray_id         (ray_id),
    .ray_tmax       (ray_tmax),
    .commit0_valid  (commit0_valid),
    .commit0_ready  (commit0_ready),
    .commit0_data   (commit0_data),
    .commit1_valid  (commit1_valid),
    .commit1_ready  (commit1_ready),
    .commit1_data   (commit1_data),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch_data  (dispatch_data),
    .result0_valid  (result0_valid),
    .result0_ready  (result0_ready),
    .result0_data   (result0_data),
    .result1_valid  (result1_valid),
    .result1_ready  (result1_ready),
    .result1_data   (result1_data),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

`undef AHQ_TB_PARAMETERS
