// ============================================================================
// ahq_batch_table.sv  Open batches, key match, closing and issue cursor
// ============================================================================

module ahq_batch_table
  import ahq_pkg::*;
#(
  parameter int BATCHES       = 32,
  parameter int BATCH_SIZE    = 16,
  parameter int RESERVE       = 8,
  parameter int ADDRESS_BITS  = 8,
  parameter int TIMEOUT_BITS  = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [TIMEOUT_BITS-1:0] cfg_timeout,

  // Offer at the select stage, compared one cycle ahead
  input  logic [KEY_BITS-1:0]     select_key,

  // Offer at the match stage
  input  logic                    move_valid,
  input  logic [KEY_BITS-1:0]     move_key,
  output logic                    move_done,
  output logic                    write_bank,
  output logic [ADDRESS_BITS-1:0] write_address,

  // Issue reads
  input  logic                    read_credit,
  output logic                    read_fire,
  output logic                    read_bank,
  output logic [ADDRESS_BITS-1:0] read_address,

  output logic                    timeout_close
);

  localparam int BATCH_BITS    = $clog2(BATCHES);
  localparam int BANK_SIZE     = BATCH_SIZE / 2;
  localparam int INDEX_BITS    = $clog2(BANK_SIZE);
  localparam int COUNT_BITS    = INDEX_BITS + 1;
  localparam int TOTAL_BITS    = $clog2(BATCH_SIZE) + 1;
  localparam int FIFO_BITS     = BATCH_BITS + 1;

  // ---------------------------------------------------------------------------
  // Batch state
  // ---------------------------------------------------------------------------
  logic [BATCHES-1:0]      batch_open;
  logic [BATCHES-1:0]      batch_closed;
  logic [BATCHES-1:0]      batch_expired;
  logic [KEY_BITS-1:0]     batch_key      [BATCHES];
  logic [COUNT_BITS-1:0]   bank0_count    [BATCHES];
  logic [COUNT_BITS-1:0]   bank1_count    [BATCHES];
  logic [TIMEOUT_BITS-1:0] batch_deadline [BATCHES];
  logic [BATCHES-1:0]      batch_due;
  logic [TIMEOUT_BITS-1:0] now;
  logic [TIMEOUT_BITS-1:0] now_ahead;
  logic [TIMEOUT_BITS-1:0] now_deadline;
  logic                    now_deadline_next;
  logic [TIMEOUT_BITS-1:0] timeout_length;
  logic                    timeout_short;

  // Opening order, one flop per pair of batches
  localparam int PAIRS = BATCHES * (BATCHES - 1) / 2;

  logic [PAIRS-1:0]        older_than;

  function automatic int pair(input int first, input int second);
    return first * BATCHES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Key match
  // ---------------------------------------------------------------------------
  // The key is compared while the offer waits in the select stage. The match
  // stage then adds the batch that its previous offer opened with the same key,
  // and masks batches that have closed since.
  logic [BATCHES-1:0]    select_match;
  logic [BATCH_BITS-1:0] select_index;
  logic [COUNT_BITS-1:0] select_bank0;
  logic [COUNT_BITS-1:0] select_bank1;
  logic                  select_written;
  logic                  forward_open;
  logic [BATCHES-1:0]    held_match;
  logic [BATCH_BITS-1:0] held_index;
  logic [COUNT_BITS-1:0] held_bank0;
  logic [COUNT_BITS-1:0] held_bank1;
  logic [BATCHES-1:0]    key_match;
  logic [BATCHES-1:0]    batch_free;
  logic [BATCHES-1:0]    first_free;
  logic [BATCH_BITS-1:0] first_free_index;
  logic                  match_hit;
  logic                  any_free;
  logic [COUNT_BITS-1:0] match_bank0;
  logic [COUNT_BITS-1:0] match_bank1;
  logic                  open_new;
  logic [BATCHES-1:0]    target;

  always_comb begin
    select_index = '0;
    select_bank0 = '0;
    select_bank1 = '0;
    for (int b = 0; b < BATCHES; b++) begin
      select_match[b] = batch_open[b] && batch_key[b] == select_key;
      select_index    = select_index | (select_match[b] ? BATCH_BITS'(b) : '0);
      select_bank0    = select_bank0 | (select_match[b] ? bank0_count[b] : '0);
      select_bank1    = select_bank1 | (select_match[b] ? bank1_count[b] : '0);
    end
  end

  // The counts are taken as they will be after this cycle's write
  assign select_written = move_done && |(select_match & target);
  assign forward_open   = open_new && select_key == move_key;

  always_ff @(posedge clk) begin
    if (!move_valid || move_done) begin
      held_match <= select_match | (forward_open ? first_free : '0);
      if (forward_open) begin
        held_index <= first_free_index;
        held_bank0 <= COUNT_BITS'(!write_bank);
        held_bank1 <= COUNT_BITS'(write_bank);
      end else begin
        held_index <= select_index;
        held_bank0 <= select_bank0 + COUNT_BITS'(select_written && !write_bank);
        held_bank1 <= select_bank1 + COUNT_BITS'(select_written && write_bank);
      end
    end
  end

  assign key_match   = held_match & batch_open;
  assign match_hit   = |key_match;
  assign match_bank0 = match_hit ? held_bank0 : '0;
  assign match_bank1 = match_hit ? held_bank1 : '0;

  assign batch_free = ~batch_open & ~batch_closed;
  assign first_free = batch_free & (~batch_free + 1'b1);
  assign any_free   = |batch_free;

  always_comb begin
    first_free_index = '0;
    for (int b = 0; b < BATCHES; b++) begin
      first_free_index = first_free_index | (first_free[b] ? BATCH_BITS'(b) : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Write bank and address
  // ---------------------------------------------------------------------------
  // The write takes the bank that the issue read leaves idle. With no read it
  // takes the emptier bank of the batch.
  logic                  bank_full;
  logic [BATCH_BITS-1:0] target_index;
  logic [TOTAL_BITS-1:0] position;
  logic                  move_full;

  always_comb begin
    if (read_fire) begin
      write_bank = !read_bank;
    end else begin
      write_bank = match_bank1 < match_bank0;
    end
  end

  assign bank_full = write_bank ? match_bank1[INDEX_BITS] : match_bank0[INDEX_BITS];
  assign move_done = move_valid && (match_hit ? !bank_full : any_free);
  assign target    = match_hit ? key_match : first_free;
  assign open_new  = move_done && !match_hit;
  assign position  = TOTAL_BITS'(match_bank0) + TOTAL_BITS'(match_bank1);
  assign move_full = move_done && match_hit && position == TOTAL_BITS'(BATCH_SIZE - 1);

  assign target_index = match_hit ? held_index : first_free_index;

  assign write_address = {target_index, write_bank ? match_bank1[INDEX_BITS-1:0] : match_bank0[INDEX_BITS-1:0]};

  // ---------------------------------------------------------------------------
  // Closing
  // ---------------------------------------------------------------------------
  logic [BATCHES-1:0]    timeout_candidate;
  logic [BATCHES-1:0]    timeout_pick;
  logic                  timeout_any;
  logic [BATCHES-1:0]    oldest;
  logic                  oldest_close;
  logic [BATCHES-1:0]    move_close;
  logic                  move_close_any;
  logic                  timeout_push;
  logic [BATCHES-1:0]    close_now;
  logic [BATCH_BITS-1:0] oldest_index;
  logic [BATCH_BITS-1:0] timeout_index;

  assign timeout_candidate = batch_open & (batch_expired | batch_due);
  assign timeout_any       = |timeout_candidate;

  // Batches due together close oldest first. A lowest-index pick could keep a
  // due batch open for as long as new batches, which take the lowest free
  // index, kept falling due.
  always_comb begin
    for (int b = 0; b < BATCHES; b++) begin
      timeout_pick[b] = timeout_candidate[b];
      for (int c = 0; c < BATCHES; c++) begin
        if (c < b) begin
          timeout_pick[b] = timeout_pick[b] && (!timeout_candidate[c] || !older_than[pair(c, b)]);
        end else if (c > b) begin
          timeout_pick[b] = timeout_pick[b] && (!timeout_candidate[c] || older_than[pair(b, c)]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BATCHES; b++) begin
      oldest[b] = batch_open[b];
      for (int c = 0; c < BATCHES; c++) begin
        if (c < b) begin
          oldest[b] = oldest[b] && (!batch_open[c] || !older_than[pair(c, b)]);
        end else if (c > b) begin
          oldest[b] = oldest[b] && (!batch_open[c] || older_than[pair(b, c)]);
        end
      end
    end
  end

  // An offer that opens a batch while OPEN_LIMIT are open displaces the oldest
  // in the same cycle. The batches kept out of use give the displaced ones time
  // to issue and be freed before a new key needs them. A timeout in the same
  // cycle already closes one, so it takes precedence. A displacement therefore
  // never meets a timeout, and the queue's push logic below is written without
  // the displacement, which keeps the match stage off those paths.
  localparam int OPEN_LIMIT = BATCHES - RESERVE;

  logic [BATCH_BITS:0] open_count;
  logic                open_full;

  // The open batches are counted in a register, one up for each opening and
  // one down for each close, because adding up the open bits ahead of the
  // match stage's decision left no time for the closing logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= open_count + (BATCH_BITS + 1)'(open_new) - (BATCH_BITS + 1)'(move_close_any) - (BATCH_BITS + 1)'(timeout_push);
    end
  end

  assign open_full      = open_count >= (BATCH_BITS + 1)'(OPEN_LIMIT);
  assign oldest_close   = open_new && open_full && !timeout_any;
  assign move_close     = move_full ? key_match : (oldest_close ? oldest : '0);
  assign move_close_any = move_full || oldest_close;
  assign timeout_push   = timeout_any && !(move_full && |(timeout_pick & key_match));
  assign close_now      = move_close | timeout_pick;

  always_comb begin
    oldest_index  = '0;
    timeout_index = '0;
    for (int b = 0; b < BATCHES; b++) begin
      oldest_index  = oldest_index | (oldest[b] ? BATCH_BITS'(b) : '0);
      timeout_index = timeout_index | (timeout_pick[b] ? BATCH_BITS'(b) : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Closed batches in closing order
  // ---------------------------------------------------------------------------
  // Closes enter the queue one cycle late, which keeps the queue's write
  // enables off the match path.
  logic [BATCH_BITS-1:0] closed_fifo [BATCHES];
  logic [BATCH_BITS-1:0] fifo_head;
  logic [BATCH_BITS-1:0] fifo_tail;
  logic [FIFO_BITS-1:0]  fifo_count;
  logic                  fifo_pop;
  logic                  push_first;
  logic                  push_second;
  logic [BATCH_BITS-1:0] push_first_index;
  logic [BATCH_BITS-1:0] push_second_index;
  logic [BATCH_BITS-1:0] second_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_first  <= 1'b0;
      push_second <= 1'b0;
    end else begin
      push_first  <= move_close_any || timeout_push;
      push_second <= move_full && timeout_push;
    end
  end

  always_ff @(posedge clk) begin
    push_first_index  <= move_full ? held_index : (timeout_any ? timeout_index : oldest_index);
    push_second_index <= timeout_index;
  end

  assign second_tail = fifo_tail + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_tail  <= fifo_tail + BATCH_BITS'(push_first) + BATCH_BITS'(push_second);
      fifo_head  <= fifo_head + BATCH_BITS'(fifo_pop);
      fifo_count <= fifo_count + FIFO_BITS'(push_first) + FIFO_BITS'(push_second) - FIFO_BITS'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_first) begin
      closed_fifo[fifo_tail] <= push_first_index;
    end
    if (push_second) begin
      closed_fifo[second_tail] <= push_second_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue cursor
  // ---------------------------------------------------------------------------
  logic                  cursor_valid;
  logic [BATCH_BITS-1:0] cursor_batch;
  logic [COUNT_BITS-1:0] cursor_left0;
  logic [COUNT_BITS-1:0] cursor_left1;
  logic [INDEX_BITS-1:0] cursor_index0;
  logic [INDEX_BITS-1:0] cursor_index1;
  logic                  cursor_last;
  logic [TOTAL_BITS-1:0] cursor_left;
  logic                  write_only0;
  logic                  write_only1;

  logic                  cursor_start;
  logic                  next_valid;
  logic [BATCH_BITS-1:0] next_batch;
  logic [COUNT_BITS-1:0] next_left0;
  logic [COUNT_BITS-1:0] next_left1;
  logic                  next_single;
  logic                  next_load;
  logic [BATCH_BITS-1:0] head_batch;
  logic [BATCHES-1:0]    batch_single;

  // A batch is read bank by bank in any interleaving. The read takes the bank
  // that the waiting offer cannot use, or else the bank with more records left,
  // so that reads and writes rarely both need the same bank.
  assign write_only0 = move_valid && match_hit && match_bank1[INDEX_BITS];
  assign write_only1 = move_valid && match_hit && match_bank0[INDEX_BITS];

  always_comb begin
    if (cursor_left0 != '0 && cursor_left1 != '0) begin
      if (write_only0) begin
        read_bank = 1'b1;
      end else if (write_only1) begin
        read_bank = 1'b0;
      end else begin
        read_bank = cursor_left1 > cursor_left0;
      end
    end else begin
      read_bank = cursor_left0 == '0;
    end
  end

  assign read_fire    = cursor_valid && read_credit;
  assign read_address = {cursor_batch, read_bank ? cursor_index1 : cursor_index0};
  assign cursor_start = !cursor_valid || (read_fire && cursor_last);
  assign cursor_left  = TOTAL_BITS'(cursor_left0) + TOTAL_BITS'(cursor_left1);

  // The batch after the one being read waits in the next register, so the
  // cursor starts it without a gap and without a lookup of its counts.
  assign next_load  = !next_valid || cursor_start;
  assign fifo_pop   = next_load && fifo_count != '0;
  assign head_batch = closed_fifo[fifo_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= fifo_count != '0;
    end
  end

  always_comb begin
    for (int b = 0; b < BATCHES; b++) begin
      batch_single[b] = bank0_count[b] == COUNT_BITS'(1) && bank1_count[b] == '0
                        || bank0_count[b] == '0 && bank1_count[b] == COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_batch  <= head_batch;
      next_left0  <= bank0_count[head_batch];
      next_left1  <= bank1_count[head_batch];
      next_single <= batch_single[head_batch];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_valid <= 1'b0;
    end else if (!cursor_valid || read_fire) begin
      cursor_valid <= (cursor_valid && !cursor_last) || next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire && !cursor_last) begin
      if (read_bank) begin
        cursor_left1  <= cursor_left1 - 1'b1;
        cursor_index1 <= cursor_index1 + 1'b1;
      end else begin
        cursor_left0  <= cursor_left0 - 1'b1;
        cursor_index0 <= cursor_index0 + 1'b1;
      end
      cursor_last <= cursor_left == TOTAL_BITS'(2);
    end else if (!cursor_valid || read_fire) begin
      cursor_batch  <= next_batch;
      cursor_left0  <= next_left0;
      cursor_left1  <= next_left1;
      cursor_index0 <= '0;
      cursor_index1 <= '0;
      cursor_last   <= next_single;
    end
  end

  // ---------------------------------------------------------------------------
  // Batch state update
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0]   written_count;
  logic [BATCHES-1:0]      batch_freed;

  assign written_count  = (write_bank ? match_bank1 : match_bank0) + 1'b1;

  always_comb begin
    for (int b = 0; b < BATCHES; b++) begin
      batch_freed[b] = read_fire && cursor_last && cursor_batch == BATCH_BITS'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open    <= '0;
      batch_closed  <= '0;
      batch_expired <= '0;
    end else begin
      batch_open    <= (batch_open & ~close_now) | (open_new ? first_free : '0);
      batch_closed  <= (batch_closed & ~batch_freed) | close_now;
      batch_expired <= batch_open & ~close_now & timeout_candidate;
    end
  end

  // The deadline of a batch opened in this cycle is added up over the two
  // cycles before, low half first, so no full-width adder sits in one cycle.
  // The compares run one cycle early, against a second count that runs one
  // ahead, which keeps the adder and the compares off each other's load.
  localparam int HALF = TIMEOUT_BITS / 2;

  logic [HALF:0]              deadline_low;
  logic [TIMEOUT_BITS-1:HALF] deadline_now_high;
  logic [TIMEOUT_BITS-1:HALF] deadline_length_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_length       <= TIMEOUT_BITS'(1);
      timeout_short        <= 1'b1;
      now                  <= '0;
      now_ahead            <= TIMEOUT_BITS'(1);
      deadline_low         <= (HALF + 1)'(2);
      deadline_now_high    <= '0;
      deadline_length_high <= '0;
      now_deadline         <= TIMEOUT_BITS'(1);
      now_deadline_next    <= 1'b1;
    end else begin
      timeout_length       <= cfg_timeout == '0 ? TIMEOUT_BITS'(1) : cfg_timeout;
      timeout_short        <= timeout_length == TIMEOUT_BITS'(1);
      now                  <= now + 1'b1;
      now_ahead            <= now_ahead + 1'b1;
      deadline_low         <= (HALF + 1)'(now[HALF-1:0]) + (HALF + 1)'(timeout_length[HALF-1:0]) + (HALF + 1)'(2);
      deadline_now_high    <= now[TIMEOUT_BITS-1:HALF];
      deadline_length_high <= timeout_length[TIMEOUT_BITS-1:HALF];
      now_deadline         <= {deadline_now_high + deadline_length_high + (TIMEOUT_BITS - HALF)'(deadline_low[HALF]),
                               deadline_low[HALF-1:0]};
      now_deadline_next    <= timeout_short;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_due <= '0;
    end else begin
      for (int b = 0; b < BATCHES; b++) begin
        if (open_new && first_free[b]) begin
          batch_due[b] <= now_deadline_next;
        end else begin
          batch_due[b] <= batch_deadline[b] == now_ahead;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BATCHES; b++) begin
      if (open_new && first_free[b]) begin
        batch_key[b]      <= move_key;
        batch_deadline[b] <= now_deadline;
      end
      if (move_done && target[b]) begin
        if (write_bank) begin
          bank1_count[b] <= written_count;
          if (open_new) begin
            bank0_count[b] <= '0;
          end
        end else begin
          bank0_count[b] <= written_count;
          if (open_new) begin
            bank1_count[b] <= '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BATCHES; i++) begin
      for (int j = i + 1; j < BATCHES; j++) begin
        if (open_new && first_free[j]) begin
          older_than[pair(i, j)] <= 1'b1;
        end else if (open_new && first_free[i]) begin
          older_than[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_close <= 1'b0;
    end else begin
      timeout_close <= timeout_push;
    end
  end

endmodule
