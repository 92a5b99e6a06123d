// ============================================================================
// ahq_apb_regs.sv  APB slave, configuration and counter access
// ============================================================================

module ahq_apb_regs
  import ahq_pkg::*;
(
  // APB domain
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_seen_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_seen_n,
  output logic [15:0] cfg_timeout,
  output logic        snapshot,
  output logic [3:0]  counter_index,
  input  logic [31:0] counter_value
);

  localparam logic [31:0] ID_VALUE        = 32'h4148_5101;
  localparam logic [15:0] TIMEOUT_RESET   = 16'd64;
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h004;
  localparam logic [11:0] ADDR_SNAPSHOT   = 12'h008;
  localparam logic [5:0]  COUNTER_PAGE    = 6'b0001_00;

  // ---------------------------------------------------------------------------
  // Handshake crossings
  // ---------------------------------------------------------------------------
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_apb;

  ahq_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_core)
  );

  ahq_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_apb)
  );

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_RELEASE,
    APB_REQUEST,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state;
  logic [11:0] held_addr;
  logic        held_write;
  logic [15:0] held_wdata;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_in_reset;

  // An access starts on psel alone, so one whose setup phase fell in reset
  // is still served. Only CONFIG takes write data, in its low half.
  logic unused_apb_inputs;
  assign unused_apb_inputs = apb_penable ^ (^apb_pwdata[31:16]);

  assign core_in_reset = ~core_rst_seen_n;

  always_ff @(posedge apb_pclk) begin
    if (apb_state == APB_IDLE && apb_psel) begin
      held_addr  <= apb_paddr;
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata[15:0];
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel) begin
            if (core_in_reset) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_state   <= APB_RESPOND;
            end else if (acknowledge_apb) begin
              apb_state <= APB_WAIT_RELEASE;
            end else begin
              request   <= 1'b1;
              apb_state <= APB_REQUEST;
            end
          end
        end

        // An access whose psel has fallen was abandoned by a reset of the APB
        // master and gets no response. The synchronized reset that follows
        // keeps this side idle until any acknowledge of it has fallen.
        APB_WAIT_RELEASE: begin
          if (!apb_psel) begin
            apb_state <= APB_IDLE;
          end else if (core_in_reset) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state   <= APB_RESPOND;
          end else if (!acknowledge_apb) begin
            request   <= 1'b1;
            apb_state <= APB_REQUEST;
          end
        end

        APB_REQUEST: begin
          if (!apb_psel) begin
            request   <= 1'b0;
            apb_state <= APB_IDLE;
          end else if (core_in_reset) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state   <= APB_RESPOND;
          end else if (acknowledge_apb) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_data;
            apb_state   <= APB_RESPOND;
          end
        end

        default: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
          apb_state   <= APB_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  logic        busy;
  logic        capture;
  logic [11:0] core_addr;
  logic        core_write;
  logic [15:0] core_wdata;
  logic        hit_id;
  logic        hit_config;
  logic        hit_snapshot;
  logic        hit_counter;

  // A request is not taken while the APB domain is in reset
  assign capture = request_core & ~acknowledge & ~busy & apb_rst_seen_n;

  always_ff @(posedge clk) begin
    if (capture) begin
      core_addr  <= held_addr;
      core_write <= held_write;
      core_wdata <= held_wdata;
    end
  end

  assign hit_id       = core_addr == ADDR_ID;
  assign hit_config   = core_addr == ADDR_CONFIG;
  assign hit_snapshot = core_addr == ADDR_SNAPSHOT;
  assign hit_counter  = (core_addr[11:6] == COUNTER_PAGE) & (core_addr[1:0] == 2'b00);

  assign counter_index = core_addr[5:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      acknowledge <= 1'b0;
      snapshot    <= 1'b0;
      cfg_timeout <= TIMEOUT_RESET;
    end else begin
      snapshot <= 1'b0;
      if (busy) begin
        busy        <= 1'b0;
        acknowledge <= 1'b1;
        if (core_write && hit_config) begin
          cfg_timeout <= core_wdata;
        end
        if (core_write && hit_snapshot) begin
          snapshot <= 1'b1;
        end
      end else if (capture) begin
        busy <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Response, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (busy) begin
      response_error <= 1'b1;
      response_data  <= '0;
      if (core_write) begin
        if (hit_config || hit_snapshot) begin
          response_error <= 1'b0;
        end
      end else begin
        if (hit_id) begin
          response_error <= 1'b0;
          response_data  <= ID_VALUE;
        end
        if (hit_config) begin
          response_error <= 1'b0;
          response_data  <= {16'd0, cfg_timeout};
        end
        if (hit_snapshot) begin
          response_error <= 1'b0;
        end
        if (hit_counter) begin
          response_error <= 1'b0;
          response_data  <= counter_value;
        end
      end
    end
  end

endmodule
