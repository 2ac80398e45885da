// =====================================================================
// wdb_drain_pick.sv
// Oldest ready write queue entry, one pick a cycle
// =====================================================================

module wdb_drain_pick
  import wdb_pkg::*;
#(
  parameter int DEPTH = 40
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // Entry state from the write queue
  input  logic [DEPTH-1:0]                   queued,
  input  logic [DEPTH-1:0]                   row_hold,
  input  logic [DEPTH*DEPTH-1:0]            older,
  input  logic [DEPTH*BANK_BITS-1:0]         entry_bank,
  input  logic [DEPTH-1:0]                   fill,
  input  logic [BANK_BITS-1:0]               fill_bank,

  // Bank holds after this edge, less the blacklisting now in progress
  input  logic [BANKS-1:0]                   hold_next,
  input  logic                               black_valid,
  input  logic [BANK_BITS-1:0]               black_bank,

  // Pick conditions
  input  logic                               credit_in,
  input  logic                               fifo_room,
  input  logic                               phy_ready,

  output logic [DEPTH-1:0]                   pick,
  output logic                               pick_any,
  output logic                               credit_dropped
);

  localparam int CREDIT_BITS = $clog2(DRAIN_CREDIT_MAX + 1);

  logic [DEPTH-1:0]       bank_held_q;
  logic [DEPTH-1:0]       bank_held_d;
  logic                   fill_held;
  logic                   fill_black;
  logic [DEPTH-1:0]       ready;
  logic [DEPTH-1:0]       older_ready;
  logic                   enable;
  logic [CREDIT_BITS-1:0] credit_q;
  logic                   credit_full;

  // ------------------------------------------------------------------
  // Per-entry bank hold
  // ------------------------------------------------------------------

  // The 32-to-1 select runs a cycle ahead into one flag per entry, so
  // the pick loop reads a single flop. Only the late blacklist valid
  // reaches these flags through the last two gates.
  assign fill_black = (black_bank == fill_bank);
  assign fill_held  = hold_next[fill_bank] | (black_valid & fill_black);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill[i]) begin
        bank_held_d[i] = fill_held;
      end else begin
        bank_held_d[i] = hold_next[entry_bank[i*BANK_BITS +: BANK_BITS]] |
                         (black_valid & (black_bank == entry_bank[i*BANK_BITS +: BANK_BITS]));
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_held_q <= bank_held_d;
  end

  // ------------------------------------------------------------------
  // Pick loop
  // ------------------------------------------------------------------

  assign ready  = queued & ~row_hold & ~bank_held_q;
  assign enable = (credit_q != '0) & fifo_room & phy_ready;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      older_ready[j] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        older_ready[j] = older_ready[j] | (ready[i] & older[i*DEPTH+j]);
      end
    end
  end

  assign pick     = ready & ~older_ready & {DEPTH{enable}};
  assign pick_any = (|ready) & enable;

  // ------------------------------------------------------------------
  // Drain credits
  // ------------------------------------------------------------------

  assign credit_full    = (credit_q == CREDIT_BITS'(DRAIN_CREDIT_MAX));
  assign credit_dropped = credit_in & credit_full & ~pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else if (credit_in & ~pick_any & ~credit_full) begin
      credit_q <= credit_q + 1'b1;
    end else if (~credit_in & pick_any) begin
      credit_q <= credit_q - 1'b1;
    end
  end

endmodule
