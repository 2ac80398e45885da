// =====================================================================
// wdb_clock_mux.sv
// Domain root mux, scan clock in test mode
// =====================================================================

module wdb_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  logic func_select;

  // Select decode
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  // The SDC names u_mux/Y as the root of each domain's generated clocks.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
