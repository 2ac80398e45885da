// =====================================================================
// wdb_overflow.sv
// Per-bank hold timers for a full history
// =====================================================================

module wdb_overflow
  import wdb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  load,
  input  logic [BANK_BITS-1:0]  load_bank,
  input  logic [COUNT_BITS-1:0] min_interval,
  input  logic [COUNT_BITS-1:0] now,

  // Timer running after this edge
  output logic [BANKS-1:0]      busy_next
);

  logic [COUNT_BITS-1:0] load_value;
  logic [COUNT_BITS-1:0] end_d;
  logic [COUNT_BITS-1:0] end_q [BANKS];
  logic [BANKS-1:0]      hit;
  logic [BANKS-1:0]      busy_q;

  // The timer is loaded one cycle after the tracker's write-back edge
  // and one short, so the hold ends MIN_INTERVAL cycles after that edge.
  // It stops at the count where a down-counter would have read one.
  assign load_value = (min_interval != '0) ? (min_interval - 1'b1) : '0;
  assign end_d      = now + load_value;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hit[b]       = load & (load_bank == BANK_BITS'(b));
      busy_next[b] = hit[b] ? (load_value != '0) : (busy_q[b] & (end_q[b] != now));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= busy_next;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  bank_clk;
    logic [COUNT_BITS-1:0] bank_end_q;

    wdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit[b]),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_end_q <= end_d;
    end

    assign end_q[b] = bank_end_q;
  end

endmodule
