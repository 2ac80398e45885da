// =====================================================================
// wdb_epoch.sv
// Count table epoch counter and parity
// =====================================================================

module wdb_epoch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] epoch_length,
  output logic        tick,
  output logic        parity
);

  logic        single_cycle;
  logic [31:0] position_q;

  // Lengths 0 and 1 both give a boundary at every edge
  assign single_cycle = (epoch_length[31:1] == '0);

  // The tick fans out to every word age, so it is registered and set
  // one cycle ahead. The position runs two ahead of the cycle in the
  // epoch, so it compares with the length itself. A length written in
  // mid-epoch applies to the running epoch, and one below the cycles
  // already counted ends it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= 32'd2;
      tick       <= single_cycle;
      parity     <= 1'b0;
    end else begin
      tick <= single_cycle | (~tick & (position_q >= epoch_length));
      if (tick) begin
        position_q <= 32'd2;
        parity     <= ~parity;
      end else begin
        position_q <= position_q + 32'd1;
      end
    end
  end

endmodule
