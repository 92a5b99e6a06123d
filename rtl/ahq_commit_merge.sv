// ============================================================================
// ahq_commit_merge.sv  Slice commit links onto the two commit ports
// ============================================================================

module ahq_commit_merge
  import ahq_pkg::*;
#(
  parameter int SLICES = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Commit links from the slices
  input  logic [SLICES-1:0]                link_valid,
  input  logic [SLICES*LOCAL_RAY_BITS-1:0] link_ray,
  input  logic [SLICES*RECORD_BITS-1:0]    link_record,
  output logic [SLICES-1:0]                link_credit,

  // South commit ports
  output logic                             commit0_valid,
  input  logic                             commit0_ready,
  output logic [INGRESS_BITS-1:0]          commit0_data,
  output logic                             commit1_valid,
  input  logic                             commit1_ready,
  output logic [INGRESS_BITS-1:0]          commit1_data
);

  localparam int COUNT_BITS = $clog2(COMMIT_DEPTH + 1);
  localparam int SLICE_PTR  = $clog2(SLICES);
  localparam int ENTRY_BITS = LOCAL_RAY_BITS + RECORD_BITS;
  localparam int CHOICES    = 2 ** SLICE_PTR;

  // ---------------------------------------------------------------------------
  // Commit buffers, one for each slice
  // ---------------------------------------------------------------------------
  // Pending flags and heads are padded to a power of two, so a choice index
  // never reads past their ends.
  logic [CHOICES-1:0]    pending;
  logic [SLICES-1:0]     pop;
  logic [ENTRY_BITS-1:0] head [CHOICES];

  for (genvar k = SLICES; k < CHOICES; k++) begin : g_padding
    assign pending[k] = 1'b0;
    assign head[k]    = '0;
  end

  // Each buffer shifts toward entry 0 on a pop, so its head is a register
  // and the port multiplexer starts from flops.
  for (genvar k = 0; k < SLICES; k++) begin : g_buffer
    logic [ENTRY_BITS-1:0]   entry [COMMIT_DEPTH];
    logic [COMMIT_DEPTH-1:0] entry_clk;
    logic [COUNT_BITS-1:0]   count;
    logic [COUNT_BITS-1:0]   kept;
    logic [ENTRY_BITS-1:0]   incoming;

    assign incoming = {link_ray[k*LOCAL_RAY_BITS +: LOCAL_RAY_BITS],
                       link_record[k*RECORD_BITS +: RECORD_BITS]};
    assign kept     = count - COUNT_BITS'(pop[k]);

    for (genvar i = 0; i < COMMIT_DEPTH; i++) begin : g_entry
      logic behind;
      logic shift;
      logic fill;
      logic [ENTRY_BITS-1:0] word;

      // An entry with a word behind it can only load that word, so the data
      // select comes from the count register and the late pop reaches only
      // the clock-gate enable.
      assign behind = 32'(count) > i + 1;
      assign shift  = pop[k] & behind;
      assign fill   = link_valid[k] & (pop[k] ? 32'(count) == i + 1 : 32'(count) == i);

      ahq_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (shift | fill),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[i])
      );

      if (i + 1 < COMMIT_DEPTH) begin : g_shift_data
        always_ff @(posedge entry_clk[i]) begin
          word <= behind ? entry[i+1] : incoming;
        end
      end else begin : g_fill_data
        always_ff @(posedge entry_clk[i]) begin
          word <= incoming;
        end
      end

      assign entry[i] = word;
    end

    // The pending flag is a register of its own, because the port choice
    // and the pops start from it.
    logic [COUNT_BITS-1:0] count_next;
    logic                  pending_reg;

    assign count_next = kept + COUNT_BITS'(link_valid[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count       <= '0;
        pending_reg <= 1'b0;
      end else begin
        count       <= count_next;
        pending_reg <= count_next != '0;
      end
    end

    assign pending[k] = pending_reg;
    assign head[k]    = entry[0];
  end

  // ---------------------------------------------------------------------------
  // Round-robin choice of two slices
  // ---------------------------------------------------------------------------
  // The choice is registered and used one cycle later, so the arbiter and
  // the wide data multiplexer are in separate cycles. A registered choice is
  // dropped when its slice has emptied since, because entries only leave by
  // a pop.
  logic [SLICE_PTR-1:0] next_slice;
  logic [SLICE_PTR-1:0] first;
  logic [SLICE_PTR-1:0] second;
  logic                 first_found;
  logic                 second_found;
  logic [SLICE_PTR-1:0] first_reg;
  logic [SLICE_PTR-1:0] second_reg;
  logic                 first_found_reg;
  logic                 second_found_reg;
  logic                 first_ready;
  logic                 second_ready;
  logic [SLICES-1:0]    first_onehot;
  logic [SLICES-1:0]    second_onehot;

  // The first choice is the first pending slice at or after the pointer,
  // the second the last one before it in the same circular order. Two
  // independent scans are shallower than one scan for two slices.
  logic [SLICE_PTR-1:0] last;
  logic                 last_found;

  always_comb begin
    first       = '0;
    first_found = 1'b0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (pending[k] && 32'(next_slice) > k) begin
        first       = SLICE_PTR'(k);
        first_found = 1'b1;
      end
    end
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (pending[k] && 32'(next_slice) <= k) begin
        first       = SLICE_PTR'(k);
        first_found = 1'b1;
      end
    end
  end

  always_comb begin
    last       = '0;
    last_found = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (pending[k] && 32'(next_slice) <= k) begin
        last       = SLICE_PTR'(k);
        last_found = 1'b1;
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (pending[k] && 32'(next_slice) > k) begin
        last       = SLICE_PTR'(k);
        last_found = 1'b1;
      end
    end
  end

  assign second       = last;
  assign second_found = last_found & (last != first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_found_reg  <= 1'b0;
      second_found_reg <= 1'b0;
    end else begin
      first_found_reg  <= first_found;
      second_found_reg <= second_found;
    end
  end

  always_ff @(posedge clk) begin
    first_reg  <= first;
    second_reg <= second;
  end

  assign first_ready  = first_found_reg & (|(first_onehot & pending[SLICES-1:0]));
  assign second_ready = second_found_reg & (|(second_onehot & pending[SLICES-1:0]));

  // ---------------------------------------------------------------------------
  // Port queues
  // ---------------------------------------------------------------------------
  // Each port has a queue of two words whose head drives the port. Choices
  // move into a queue that is not full, so the pops depend on registers
  // alone, and the ready inputs reach only the queue's own load enables.
  localparam int PORTS = 2;

  logic [PORTS-1:0]        port_ready;
  logic [PORTS-1:0]        head_valid;
  logic [PORTS-1:0]        tail_valid;
  logic [INGRESS_BITS-1:0] head_word [PORTS];
  logic [SLICE_PTR-1:0]    pick      [PORTS];
  logic [PORTS-1:0]        pick_valid;
  logic [PORTS-1:0]        enqueue;
  logic                    swap;

  assign port_ready = {commit1_ready, commit0_ready};

  // The first choice goes to the port with fewer words queued
  assign swap = 2'(head_valid[0]) + 2'(tail_valid[0]) > 2'(head_valid[1]) + 2'(tail_valid[1]);

  assign pick[0]       = swap ? second_reg : first_reg;
  assign pick[1]       = swap ? first_reg : second_reg;
  assign pick_valid[0] = swap ? second_ready : first_ready;
  assign pick_valid[1] = swap ? first_ready : second_ready;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                    full;
    logic                    dequeue;
    logic                    head_load;
    logic                    tail_load;
    logic [1:0]              words_next;
    logic [INGRESS_BITS-1:0] incoming;
    logic                    head_clk;
    logic                    tail_clk;
    logic [INGRESS_BITS-1:0] head_reg;
    logic [INGRESS_BITS-1:0] tail_reg;

    assign full       = head_valid[p] & tail_valid[p];
    assign enqueue[p] = pick_valid[p] & ~full;
    assign dequeue    = head_valid[p] & port_ready[p];
    assign incoming   = {SLICE_BITS'(pick[p]), head[pick[p]]};

    assign head_load  = (~head_valid[p] | dequeue) & (tail_valid[p] | enqueue[p]);
    assign tail_load  = enqueue[p] & (tail_valid[p] ? dequeue : head_valid[p] & ~dequeue);
    assign words_next = 2'(head_valid[p]) + 2'(tail_valid[p]) - 2'(dequeue) + 2'(enqueue[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[p] <= 1'b0;
        tail_valid[p] <= 1'b0;
      end else begin
        head_valid[p] <= words_next != 2'd0;
        tail_valid[p] <= words_next == 2'd2;
      end
    end

    ahq_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    ahq_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_reg <= tail_valid[p] ? tail_reg : incoming;
    end

    always_ff @(posedge tail_clk) begin
      tail_reg <= incoming;
    end

    assign head_word[p] = head_reg;
  end

  assign commit0_valid = head_valid[0];
  assign commit0_data  = head_word[0];
  assign commit1_valid = head_valid[1];
  assign commit1_data  = head_word[1];

  // ---------------------------------------------------------------------------
  // Pops, fairness and credits
  // ---------------------------------------------------------------------------
  logic              first_taken;
  logic              second_taken;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      first_onehot[k]  <= 32'(first) == k;
      second_onehot[k] <= 32'(second) == k;
    end
  end

  assign first_taken  = swap ? enqueue[1] : enqueue[0];
  assign second_taken = swap ? enqueue[0] : enqueue[1];

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      pop[k] = (first_taken & first_onehot[k]) | (second_taken & second_onehot[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slice  <= '0;
      link_credit <= '0;
    end else begin
      if (first_taken) begin
        next_slice <= (32'(first_reg) == SLICES - 1) ? '0 : first_reg + 1'b1;
      end
      link_credit <= pop;
    end
  end

endmodule
