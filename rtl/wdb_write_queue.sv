// =====================================================================
// wdb_write_queue.sv
// Write queue entries, address CAM and age matrix
// =====================================================================

module wdb_write_queue
  import wdb_pkg::*;
#(
  parameter int DEPTH     = 40,
  parameter int SLOT_BITS = $clog2(HISTORY_ENTRIES)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // Enqueue from the port flops
  input  logic                            enq_valid,
  input  logic [PART_ADDR_BITS-1:0]       enq_addr,
  input  logic [POOL_LINE_BITS-1:0]       enq_pool_line,
  input  logic                            enq_row_hold,
  input  logic [SLOT_BITS-1:0]            enq_hold_slot,
  output logic [1:0]                      enq_credit,

  // Forward lookup
  input  logic                            lookup_valid,
  input  logic [PART_ADDR_BITS-1:0]       lookup_addr,
  output logic                            lookup_hit,
  output logic [POOL_LINE_BITS-1:0]       lookup_pool_line,

  // Row holds from the history
  input  logic                            hold_set_valid,
  input  logic [BANK_BITS-1:0]            hold_set_bank,
  input  logic [ROW_BITS-1:0]             hold_set_row,
  input  logic [SLOT_BITS-1:0]            hold_set_slot,
  input  logic                            hold_set_value,
  input  logic                            hold_clear_valid,
  input  logic [SLOT_BITS-1:0]            hold_clear_slot,

  // Pick
  input  logic [DEPTH-1:0]                pick,
  output logic [DEPTH-1:0]                queued,
  output logic [DEPTH-1:0]                row_hold,
  output logic [DEPTH*DEPTH-1:0]          older,
  output logic [DEPTH*BANK_BITS-1:0]      entry_bank,
  output logic [DEPTH-1:0]                fill,
  output logic [BANK_BITS-1:0]            fill_bank,

  // Drain notice and pool read
  output logic                            pool_read_valid,
  output logic [POOL_LINE_BITS-1:0]       pool_read_line,
  output logic                            drain_valid,
  output logic [BANK_BITS-1:0]            drain_bank,
  output logic [ROW_BITS-1:0]             drain_row,
  output logic [COLUMN_BITS-1:0]          drain_column,

  // Completion and PHY clear
  input  logic                            line_sent,
  input  logic                            flush_return,
  input  logic                            flush_active,
  output logic                            line_taken,
  output logic                            flight_empty,

  // Pool line release
  output logic                            line_free_valid,
  output logic [POOL_LINE_BITS-1:0]       line_free_line
);

  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int FLIGHT_DEPTH = PHY_FIFO_BEATS / 2;
  localparam int FLIGHT_BITS  = $clog2(FLIGHT_DEPTH);
  localparam int INIT_BITS    = $clog2(DEPTH + 1);

  // Entries
  logic [DEPTH-1:0]                queued_q;
  logic [DEPTH-1:0]                flight_q;
  logic [DEPTH-1:0]                superseded_q;
  logic [DEPTH-1:0]                row_hold_q;
  logic [SLOT_BITS-1:0]            slot_q      [DEPTH];
  logic [PART_ADDR_BITS-1:0]       address_q   [DEPTH];
  logic [POOL_LINE_BITS-1:0]       pool_line_q [DEPTH];

  // Enqueue
  logic [DEPTH-1:0]                enq_match;
  logic [DEPTH-1:0]                match_queued;
  logic [DEPTH-1:0]                match_flight;
  logic [DEPTH-1:0]                replace;
  logic                            match_any;
  logic                            replace_any;
  logic [DEPTH-1:0]                free;
  logic [DEPTH-1:0]                first_free;
  logic [DEPTH-1:0]                admit;
  logic [POOL_LINE_BITS-1:0]       replaced_line;

  // Lookup
  logic [DEPTH-1:0]                lookup_live;
  logic [POOL_LINE_BITS-1:0]       lookup_line;

  // Row holds
  logic [DEPTH-1:0]                hold_set;
  logic [DEPTH-1:0]                hold_clear;

  // Picked entry
  logic [DEPTH-1:0]                picked_q;
  logic                            picked_valid;
  logic [INDEX_BITS-1:0]           picked_index;
  logic [PART_ADDR_BITS-1:0]       picked_address;
  logic [POOL_LINE_BITS-1:0]       picked_line;

  // In-flight order
  logic [INDEX_BITS-1:0]           flight_index_q [FLIGHT_DEPTH];
  logic [POOL_LINE_BITS-1:0]       flight_line_q  [FLIGHT_DEPTH];
  logic [FLIGHT_BITS-1:0]          head_q;
  logic [FLIGHT_BITS-1:0]          tail_q;
  logic [FLIGHT_BITS:0]            count_q;
  logic [DEPTH-1:0]                head_onehot;
  logic [POOL_LINE_BITS-1:0]       head_line;
  logic                            head_flight;
  logic                            complete_sent;
  logic                            complete_void;
  logic                            skip_void;
  logic                            complete;
  logic                            pop;
  logic [DEPTH-1:0]                complete_entry;
  logic [DEPTH-1:0]                returning;

  // Credits and line release
  logic [INIT_BITS-1:0]            init_q;
  logic [1:0]                      init_room;
  logic [1:0]                      init_return;
  logic                            free_busy;
  logic                            held_free_q;
  logic [POOL_LINE_BITS-1:0]       held_free_line_q;

  // ------------------------------------------------------------------
  // Address CAM
  // ------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      enq_match[i]   = (address_q[i] == enq_addr);
      lookup_live[i] = (address_q[i] == lookup_addr) & (queued_q[i] | (flight_q[i] & ~superseded_q[i]));
      hold_set[i]    = hold_set_valid & (part_bank(address_q[i]) == hold_set_bank) & (part_row(address_q[i]) == hold_set_row);
      hold_clear[i]  = hold_clear_valid & (slot_q[i] == hold_clear_slot);
      entry_bank[i*BANK_BITS +: BANK_BITS] = part_bank(address_q[i]);
    end
  end

  // ------------------------------------------------------------------
  // Enqueue
  // ------------------------------------------------------------------

  // A queued match is replaced unless this edge picks it, in which case
  // the picked entry is superseded and the write takes a new slot.
  assign match_queued = enq_match & queued_q & {DEPTH{enq_valid}};
  assign match_flight = enq_match & flight_q & {DEPTH{enq_valid}};
  assign replace      = match_queued & ~pick;
  assign match_any    = |match_queued;
  assign replace_any  = |replace;

  assign free = ~queued_q & ~flight_q;

  always_comb begin : b_first_free
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = free[i] & ~seen;
      seen          = seen | free[i];
    end
  end

  // Data, hold flags and age go into the first free slot on every
  // enqueue, which is harmless while the slot stays free. Only the state
  // waits for the late replacement decision.
  assign fill      = first_free & {DEPTH{enq_valid}};
  assign fill_bank = part_bank(enq_addr);
  assign admit     = fill & {DEPTH{~replace_any}};

  always_comb begin
    replaced_line = '0;
    for (int i = 0; i < DEPTH; i++) begin
      replaced_line = replaced_line | (pool_line_q[i] & {POOL_LINE_BITS{match_queued[i]}});
    end
  end

  // The address changes only when a slot is filled, so each entry has
  // its own clock gate in place of an enable mux.
  for (genvar i = 0; i < DEPTH; i++) begin : g_address
    logic                      entry_clk;
    logic [PART_ADDR_BITS-1:0] entry_address_q;

    wdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_address_q <= enq_addr;
    end

    assign address_q[i] = entry_address_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill[i] | replace[i]) begin
        pool_line_q[i] <= enq_pool_line;
      end
    end
  end

  // ------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------

  assign complete_entry = head_onehot & {DEPTH{complete}};

  // A PHY clear returns every line not sent to the queue in one edge,
  // except those superseded before or by this edge's enqueue.
  assign returning = flight_q & ~superseded_q & ~match_flight & {DEPTH{flush_return}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q     <= '0;
      flight_q     <= '0;
      superseded_q <= '0;
    end else begin
      queued_q     <= admit | returning | (queued_q & ~pick);
      flight_q     <= pick | (flight_q & ~complete_entry & ~returning);
      superseded_q <= ~complete_entry & (superseded_q | match_flight | (match_queued & pick));
    end
  end

  // Each held entry keeps the history slot of its row, and an expiry
  // clears the entries of its slot. A set and a clear in one cycle
  // leave the hold set.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill[i]) begin
        row_hold_q[i] <= enq_row_hold;
        slot_q[i]     <= enq_hold_slot;
      end else if (hold_set[i]) begin
        row_hold_q[i] <= hold_set_value;
        slot_q[i]     <= hold_set_slot;
      end else if (hold_clear[i]) begin
        row_hold_q[i] <= 1'b0;
      end
    end
  end

  assign queued   = queued_q;
  assign row_hold = row_hold_q;

  // ------------------------------------------------------------------
  // Age matrix
  // ------------------------------------------------------------------

  // One flop per pair, set when the later entry of the pair is filled.
  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    assign older[i*DEPTH+i] = 1'b0;
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_column
      logic i_older_q;

      always_ff @(posedge clk) begin
        if (fill[j]) begin
          i_older_q <= 1'b1;
        end else if (fill[i]) begin
          i_older_q <= 1'b0;
        end
      end

      assign older[i*DEPTH+j] = i_older_q;
      assign older[j*DEPTH+i] = ~i_older_q;
    end
  end

  // ------------------------------------------------------------------
  // Lookup
  // ------------------------------------------------------------------

  always_comb begin
    lookup_line = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_line = lookup_line | (pool_line_q[i] & {POOL_LINE_BITS{lookup_live[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
    end else begin
      lookup_hit <= lookup_valid & (|lookup_live);
    end
  end

  always_ff @(posedge clk) begin
    lookup_pool_line <= lookup_line;
  end

  // ------------------------------------------------------------------
  // Drain notice
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_q <= '0;
    end else begin
      picked_q <= pick;
    end
  end

  always_comb begin
    picked_index   = '0;
    picked_address = '0;
    picked_line    = '0;
    for (int i = 0; i < DEPTH; i++) begin
      picked_index   = picked_index | (INDEX_BITS'(i) & {INDEX_BITS{picked_q[i]}});
      picked_address = picked_address | (address_q[i] & {PART_ADDR_BITS{picked_q[i]}});
      picked_line    = picked_line | (pool_line_q[i] & {POOL_LINE_BITS{picked_q[i]}});
    end
  end

  assign picked_valid = |picked_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_read_valid <= 1'b0;
      drain_valid     <= 1'b0;
    end else begin
      pool_read_valid <= picked_valid;
      drain_valid     <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    pool_read_line <= picked_line;
    drain_bank     <= part_bank(picked_address);
    drain_row      <= part_row(picked_address);
    drain_column   <= part_column(picked_address);
  end

  // ------------------------------------------------------------------
  // In-flight order
  // ------------------------------------------------------------------

  assign flight_empty = (count_q == '0);
  assign head_line    = flight_line_q[head_q];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_onehot[i] = (flight_index_q[head_q] == INDEX_BITS'(i));
    end
  end

  assign head_flight = |(head_onehot & flight_q);

  // A completion frees its slot at once, and its line waits in one
  // holding register while a replacement owns line_free. The early match
  // stands in for the late replacement decision there.
  assign free_busy     = match_any & held_free_q;
  assign complete_sent = ~flight_empty & line_sent & ~free_busy;

  // After a clear the order is emptied: a superseded entry still in
  // flight completes, and a returned one is passed over.
  assign complete_void = ~flight_empty & flush_active & head_flight & ~free_busy;
  assign skip_void     = ~flight_empty & flush_active & ~head_flight;

  assign complete   = complete_sent | complete_void;
  assign pop        = complete | skip_void;
  assign line_taken = complete_sent;

  always_ff @(posedge clk) begin
    if (picked_valid) begin
      flight_index_q[tail_q] <= picked_index;
      flight_line_q[tail_q]  <= picked_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        head_q <= (head_q == FLIGHT_BITS'(FLIGHT_DEPTH - 1)) ? '0 : head_q + 1'b1;
      end
      if (picked_valid) begin
        tail_q <= (tail_q == FLIGHT_BITS'(FLIGHT_DEPTH - 1)) ? '0 : tail_q + 1'b1;
      end
      count_q <= count_q + (FLIGHT_BITS + 1)'(picked_valid) - (FLIGHT_BITS + 1)'(pop);
    end
  end

  // ------------------------------------------------------------------
  // Credits and line release
  // ------------------------------------------------------------------

  // After reset every slot is returned, up to two a cycle, in the room
  // that completions and queued matches leave.
  assign init_room   = 2'd2 - 2'(complete) - 2'(match_any);
  assign init_return = (init_q < INIT_BITS'(init_room)) ? init_q[1:0] : init_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_q          <= INIT_BITS'(DEPTH);
      enq_credit      <= '0;
      line_free_valid <= 1'b0;
      held_free_q     <= 1'b0;
    end else begin
      init_q          <= init_q - INIT_BITS'(init_return);
      enq_credit      <= 2'(replace_any) + 2'(complete) + init_return;
      line_free_valid <= replace_any | (~match_any & (held_free_q | complete));
      if (match_any) begin
        held_free_q <= held_free_q | complete;
      end else begin
        held_free_q <= held_free_q & complete;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_any) begin
      line_free_line <= replaced_line;
    end else if (held_free_q) begin
      line_free_line <= held_free_line_q;
    end else begin
      line_free_line <= head_line;
    end
    if (complete & (match_any | held_free_q)) begin
      held_free_line_q <= head_line;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  enqueue_has_slot : assert property (
    @(posedge clk) disable iff (!rst_n) !(enq_valid && !(|free) && !match_any)
  );

  flight_order_room : assert property (
    @(posedge clk) disable iff (!rst_n) !(picked_valid && !pop && (count_q == (FLIGHT_BITS + 1)'(FLIGHT_DEPTH)))
  );

endmodule
