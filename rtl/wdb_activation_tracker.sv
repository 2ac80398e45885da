// =====================================================================
// wdb_activation_tracker.sv
// Row activation tracker over two count tables
// =====================================================================

module wdb_activation_tracker
  import wdb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Settings
  input  logic                  track_enable,
  input  logic [COUNT_BITS-1:0] threshold,
  input  logic [31:0]           epoch_length,
  input  logic [63:0]           key,

  // Activation notice from the port flops
  input  logic                  act_valid,
  input  logic [BANK_BITS-1:0]  act_bank,
  input  logic [ROW_BITS-1:0]   act_row,

  // Blacklisted activation, in the cycle before the write-back edge
  output logic                  black_valid,
  output logic [BANK_BITS-1:0]  black_bank,
  output logic [ROW_BITS-1:0]   black_row
);

  logic                  tracked;
  logic                  notice_clk;
  logic                  read_q;
  logic [8:0]            index_a;
  logic [8:0]            index_b;
  logic [COUNT_BITS-1:0] threshold_minus_one_q;
  logic                  tick;
  logic                  parity;
  logic                  reached_a;
  logic                  reached_b;

  // ------------------------------------------------------------------
  // Notice capture
  // ------------------------------------------------------------------

  assign tracked = act_valid & track_enable;

  // Index, bank and row stay in these registers until the next notice,
  // two cycles or more later, so they also serve the write-back.
  wdb_clock_gate u_notice_gate (
    .clk         (clk),
    .enable      (tracked),
    .test_enable (test_enable),
    .gated_clk   (notice_clk)
  );

  wdb_row_permute u_permute (
    .clk     (notice_clk),
    .key     (key),
    .bank    (act_bank),
    .row     (act_row),
    .index_a (index_a),
    .index_b (index_b)
  );

  always_ff @(posedge notice_clk) begin
    black_bank <= act_bank;
    black_row  <= act_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= tracked;
    end
  end

  // Tables alternate read and write cycles without a bypass.
  notice_spacing : assert property (
    @(posedge clk) disable iff (!rst_n) !(act_valid && $past(act_valid))
  );

  // ------------------------------------------------------------------
  // Epoch and threshold
  // ------------------------------------------------------------------

  wdb_epoch u_epoch (
    .clk          (clk),
    .rst_n        (rst_n),
    .epoch_length (epoch_length),
    .tick         (tick),
    .parity       (parity)
  );

  // Saturates at zero, so thresholds 0 and 1 compare alike
  always_ff @(posedge clk) begin
    threshold_minus_one_q <= threshold - COUNT_BITS'(threshold != '0);
  end

  // ------------------------------------------------------------------
  // Count tables
  // ------------------------------------------------------------------

  wdb_count_table u_table_a (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .read                (read_q),
    .index               (index_a),
    .parity              (parity),
    .tick                (tick),
    .threshold_minus_one (threshold_minus_one_q),
    .reached             (reached_a)
  );

  wdb_count_table u_table_b (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .read                (read_q),
    .index               (index_b),
    .parity              (parity),
    .tick                (tick),
    .threshold_minus_one (threshold_minus_one_q),
    .reached             (reached_b)
  );

  assign black_valid = reached_a & reached_b;

endmodule
