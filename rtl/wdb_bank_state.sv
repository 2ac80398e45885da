// =====================================================================
// wdb_bank_state.sv
// Refresh management requests and bank holds
// =====================================================================

module wdb_bank_state
  import wdb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Blacklisted activation from the tracker
  input  logic                 black_valid,
  input  logic [BANK_BITS-1:0] black_bank,

  // Refresh done from the port flops
  input  logic                 done_valid,
  input  logic [BANK_BITS-1:0] done_bank,

  input  logic [BANKS-1:0]     overflow_busy_next,

  output logic [BANKS-1:0]     rfm_pending,
  output logic [BANKS-1:0]     hold_next,
  output logic                 done_unmatched
);

  logic [BANKS-1:0] black_hit;
  logic [BANKS-1:0] done_hit;
  logic [BANKS-1:0] kept;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      black_hit[b] = black_valid & (black_bank == BANK_BITS'(b));
      done_hit[b]  = done_valid & (done_bank == BANK_BITS'(b));
    end
  end

  // A blacklisting and a done of one bank on one edge leave the request
  // pending, since the refresh cannot cover the newer activation.
  assign kept = rfm_pending & ~done_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfm_pending <= '0;
    end else begin
      rfm_pending <= kept | black_hit;
    end
  end

  // The blacklisting now in progress joins the hold in the pick's own
  // flags, to keep the tracker's late valid off the bank select.
  assign hold_next      = kept | overflow_busy_next;
  assign done_unmatched = done_valid & ~rfm_pending[done_bank];

endmodule
