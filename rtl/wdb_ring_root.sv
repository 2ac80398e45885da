// =====================================================================
// wdb_ring_root.sv
// Ring hop 0 with the top registers
// =====================================================================

module wdb_ring_root
  import wdb_pkg::*;
(
  input  logic                                     ring_clk,
  input  logic                                     ring_rst_n,
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,
  input  logic                                     test_enable,

  // Ring
  input  logic                                     ring_in_valid,
  input  logic [7:0]                               ring_in_data,
  output logic                                     ring_out_valid,
  output logic [7:0]                               ring_out_data,

  // Register sources
  input  logic [SUBCHANNELS-1:0][POOL_LINE_BITS:0] free_count
);

  logic        reg_valid;
  logic        reg_write;
  logic        reg_read;
  logic [3:0]  reg_addr;
  logic [63:0] reg_wdata;
  logic [63:0] reg_rdata;
  logic        reg_refused;
  logic        unused_reg_wdata;

  wdb_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_enable    (test_enable),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_refused    (reg_refused)
  );

  // ------------------------------------------------------------------
  // Top registers
  // ------------------------------------------------------------------
  // Both registers are read only, so the write value is never used.
  assign unused_reg_wdata = ^reg_wdata;

  always_comb begin
    reg_rdata   = '0;
    reg_refused = reg_valid;
    case (reg_addr)
      REG_IDENT: begin
        if (reg_read) begin
          reg_rdata = IDENT_VALUE;
        end
        reg_refused = reg_valid & (reg_write | ~reg_read);
      end
      REG_FREE_LINES: begin
        if (reg_read) begin
          reg_rdata = {{(64 - SUBCHANNELS * (POOL_LINE_BITS + 1)){1'b0}}, free_count};
        end
        reg_refused = reg_valid & (reg_write | ~reg_read);
      end
      default: begin
      end
    endcase
  end

endmodule
