// =====================================================================
// wdb_reset_sync.sv
// Reset synchronizer, assertion and release both clocked
// =====================================================================

module wdb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic       pin_sync;
  logic       stage3_q;

  // Both edges of the pin are synchronized, so no flop sees the
  // assertion inside its setup window. Ready outputs use the early tap
  // and fall one edge before the logic behind them enters reset.
  wdb_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (pin_sync)
  );

  always_ff @(posedge clk) begin
    stage3_q <= pin_sync;
  end

  assign rst_early_n = pin_sync | test_mode;
  assign rst_n       = stage3_q | test_mode;

endmodule
