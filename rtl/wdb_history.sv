// =====================================================================
// wdb_history.sv
// Recently blacklisted rows and their minimum interval
// =====================================================================

module wdb_history
  import wdb_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(HISTORY_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Blacklisted activation from the tracker
  input  logic                  black_valid,
  input  logic [BANK_BITS-1:0]  black_bank,
  input  logic [ROW_BITS-1:0]   black_row,
  input  logic [COUNT_BITS-1:0] min_interval,

  // Row hold of the write being enqueued
  input  logic [BANK_BITS-1:0]  enq_bank,
  input  logic [ROW_BITS-1:0]   enq_row,
  output logic                  enq_row_hold,
  output logic [SLOT_BITS-1:0]  enq_hold_slot,

  // Row hold events for the write queue
  output logic                  hold_set_valid,
  output logic [BANK_BITS-1:0]  hold_set_bank,
  output logic [ROW_BITS-1:0]   hold_set_row,
  output logic [SLOT_BITS-1:0]  hold_set_slot,
  output logic                  hold_set_value,
  output logic                  expire_valid,
  output logic [SLOT_BITS-1:0]  expire_slot,

  // Blacklisting that found the history full
  output logic                  overflow_load,
  output logic [BANK_BITS-1:0]  overflow_bank,

  // Free-running cycle count for hold deadlines
  output logic [COUNT_BITS-1:0] now
);

  localparam int ENTRIES = HISTORY_ENTRIES;

  // Blacklisting, one cycle after the tracker's write-back edge
  logic                  event_valid_q;
  logic [BANK_BITS-1:0]  event_bank_q;
  logic [ROW_BITS-1:0]   event_row_q;

  // Entries
  logic [ENTRIES-1:0]    valid_q;
  logic [ENTRIES-1:0]    freed_q;
  logic [ENTRIES-1:0]    live;
  logic [BANK_BITS-1:0]  bank_q      [ENTRIES];
  logic [ROW_BITS-1:0]   row_q       [ENTRIES];
  logic [COUNT_BITS-1:0] deadline_q  [ENTRIES];
  logic [ENTRIES-1:0]    due_q;
  logic [ENTRIES-1:0]    reached;
  logic [COUNT_BITS-1:0] now_q;

  logic [ENTRIES-1:0]    match;
  logic                  match_any;
  logic                  full;
  logic [ENTRIES-1:0]    first_free;
  logic [ENTRIES-1:0]    make;
  logic [ENTRIES-1:0]    restart;
  logic                  takes;
  logic [SLOT_BITS-1:0]  match_slot;
  logic [SLOT_BITS-1:0]  free_slot;
  logic [SLOT_BITS-1:0]  event_slot;
  logic [COUNT_BITS-1:0] load_value;
  logic [COUNT_BITS-1:0] deadline_d;
  logic [ENTRIES-1:0]    load;
  logic                  lasting;
  logic                  ends_next;

  // Expiry, one entry a cycle
  logic                  expire_valid_q;
  logic [SLOT_BITS-1:0]  expire_slot_q;
  logic [SLOT_BITS-1:0]  expire_slot_d;
  logic [ENTRIES-1:0]    applied;
  logic [ENTRIES-1:0]    candidate;

  logic [ENTRIES-1:0]    enq_hit;
  logic [SLOT_BITS-1:0]  enq_hit_slot;
  logic                  enq_bypass;

  // ------------------------------------------------------------------
  // Blacklisting register
  // ------------------------------------------------------------------

  // The history acts one cycle after the tracker's write-back edge. The
  // bank's RFM request, set on that edge, keeps the bank from the pick
  // meanwhile, and the interval is loaded two short, so the row hold
  // still ends MIN_INTERVAL cycles after the write-back edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
    end else begin
      event_valid_q <= black_valid;
    end
  end

  // Bank and row are used only with the valid, so they load every edge.
  always_ff @(posedge clk) begin
    event_bank_q <= black_bank;
    event_row_q  <= black_row;
  end

  assign load_value = (min_interval > COUNT_BITS'(2)) ? (min_interval - COUNT_BITS'(2)) : '0;

  // An interval of one cycle has already ended when the history acts, and
  // one of two cycles ends at the next edge.
  assign lasting   = (min_interval > COUNT_BITS'(1));
  assign ends_next = (min_interval == COUNT_BITS'(2));

  // ------------------------------------------------------------------
  // Cycle count
  // ------------------------------------------------------------------

  // An entry's deadline is the count at which its interval would have
  // counted down to one, so every entry shares one counter and one adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 1'b1;
    end
  end

  assign now        = now_q;
  assign deadline_d = now_q + load_value;

  // ------------------------------------------------------------------
  // Make or restart
  // ------------------------------------------------------------------

  // An entry freed at the previous edge expired at the tracker's edge, so
  // it is still live for its own row and not free for another.
  assign live = valid_q | freed_q;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      match[k] = live[k] & (bank_q[k] == event_bank_q) & (row_q[k] == event_row_q);
    end
  end

  always_comb begin : b_first_free
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      first_free[k] = ~live[k] & ~seen;
      seen          = seen | ~live[k];
    end
  end

  always_comb begin
    match_slot = '0;
    free_slot  = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      match_slot = match_slot | (SLOT_BITS'(k) & {SLOT_BITS{match[k]}});
      free_slot  = free_slot | (SLOT_BITS'(k) & {SLOT_BITS{first_free[k]}});
    end
  end

  assign match_any  = |match;
  assign full       = &live;
  assign make       = first_free & {ENTRIES{event_valid_q & ~match_any & lasting}};
  assign restart    = match & {ENTRIES{event_valid_q & lasting}};
  assign takes      = event_valid_q & (match_any | ~full);
  assign load       = make | restart;
  assign event_slot = match_any ? match_slot : free_slot;

  assign hold_set_valid = takes;
  assign hold_set_bank  = event_bank_q;
  assign hold_set_row   = event_row_q;
  assign hold_set_slot  = event_slot;
  assign hold_set_value = lasting;

  assign overflow_load  = event_valid_q & ~match_any & full;
  assign overflow_bank  = event_bank_q;

  // ------------------------------------------------------------------
  // Expiry
  // ------------------------------------------------------------------

  // An entry that reaches its deadline is announced at the next edge and
  // freed at the one after. It stays due until it is announced. A restart
  // in between cancels the free, and the queue's set of the same row wins
  // over the clear.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      applied[k]   = expire_valid_q & (expire_slot_q == SLOT_BITS'(k));
      reached[k]   = due_q[k] | (deadline_q[k] == now_q);
      candidate[k] = valid_q[k] & reached[k] & ~load[k] & ~applied[k];
    end
  end

  always_comb begin : b_expire_select
    logic seen;
    seen          = 1'b0;
    expire_slot_d = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      expire_slot_d = expire_slot_d | (SLOT_BITS'(k) & {SLOT_BITS{candidate[k] & ~seen}});
      seen          = seen | candidate[k];
    end
  end

  // A two-cycle interval is announced at once and goes ahead of the
  // entries already due, which wait a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expire_valid_q <= 1'b0;
    end else begin
      expire_valid_q <= (takes & ends_next) | (|candidate);
    end
  end

  always_ff @(posedge clk) begin
    if (takes & ends_next) begin
      expire_slot_q <= event_slot;
    end else begin
      expire_slot_q <= expire_slot_d;
    end
  end

  assign expire_valid = expire_valid_q;
  assign expire_slot  = expire_slot_q;

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  // A one-cycle interval frees a restarted entry at once, and its row
  // holds are written clear through the set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      freed_q <= '0;
    end else begin
      valid_q <= load | (valid_q & ~applied & ~(match & {ENTRIES{event_valid_q}}));
      freed_q <= valid_q & applied & ~load;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (load[k]) begin
        due_q[k] <= 1'b0;
      end else begin
        due_q[k] <= valid_q[k] & reached[k];
      end
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic                  entry_clk;
    logic [BANK_BITS-1:0]  entry_bank_q;
    logic [ROW_BITS-1:0]   entry_row_q;
    logic [COUNT_BITS-1:0] entry_deadline_q;

    // A restart rewrites bank and row with the values they already hold.
    wdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bank_q     <= event_bank_q;
      entry_row_q      <= event_row_q;
      entry_deadline_q <= deadline_d;
    end

    assign bank_q[k]     = entry_bank_q;
    assign row_q[k]      = entry_row_q;
    assign deadline_q[k] = entry_deadline_q;
  end

  // ------------------------------------------------------------------
  // Enqueue lookup
  // ------------------------------------------------------------------

  // The history as it will be after this edge: the entry freed now is
  // left out and the entry made or restarted now is compared directly.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      enq_hit[k] = valid_q[k] & ~applied[k] & (bank_q[k] == enq_bank) & (row_q[k] == enq_row);
    end
  end

  always_comb begin
    enq_hit_slot = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      enq_hit_slot = enq_hit_slot | (SLOT_BITS'(k) & {SLOT_BITS{enq_hit[k]}});
    end
  end

  assign enq_bypass    = takes & lasting & (event_bank_q == enq_bank) & (event_row_q == enq_row);
  assign enq_row_hold  = (|enq_hit) | enq_bypass;
  assign enq_hold_slot = enq_bypass ? event_slot : enq_hit_slot;

endmodule
