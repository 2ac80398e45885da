// =====================================================================
// wdb_subchannel.sv
// Subchannel partition: tracker, write queue, PHY crossing
// =====================================================================

module wdb_subchannel
  import wdb_pkg::*;
#(
  parameter int WQ_DEPTH = 40
) (
  // Clocks and resets
  input  logic                        core_clk,
  input  logic                        phy_clk,
  input  logic                        ring_clk,
  input  logic                        scan_clk,
  input  logic                        rst_core_n,
  input  logic                        rst_phy_n,
  input  logic                        rst_ring_n,

  // Test
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  // Scheduler
  input  logic                        sch_act_valid,
  input  logic [BANK_BITS-1:0]        sch_act_bank,
  input  logic [ROW_BITS-1:0]         sch_act_row,
  output logic [BANKS-1:0]            sch_rfm_req,
  input  logic                        sch_rfm_done_valid,
  input  logic [BANK_BITS-1:0]        sch_rfm_done_bank,
  input  logic                        sch_drain_credit,
  output logic                        sch_drain_valid,
  output logic [BANK_BITS-1:0]        sch_drain_bank,
  output logic [ROW_BITS-1:0]         sch_drain_row,
  output logic [COLUMN_BITS-1:0]      sch_drain_column,
  output logic                        sch_drain_flush,

  // ECC and DFI stage, on phy_clk
  output logic                        drain_valid,
  output logic [BEAT_BITS-1:0]        drain_data,

  // Register ring
  input  logic                        ring_in_valid,
  input  logic [7:0]                  ring_in_data,
  output logic                        ring_out_valid,
  output logic [7:0]                  ring_out_data,

  // Enqueue from the top
  input  logic                        enq_valid,
  input  logic [PART_ADDR_BITS-1:0]   enq_addr,
  input  logic [POOL_LINE_BITS-1:0]   enq_pool_line,
  output logic [1:0]                  enq_credit,

  // Forward lookup
  input  logic                        lookup_valid,
  input  logic [PART_ADDR_BITS-1:0]   lookup_addr,
  output logic                        lookup_hit,
  output logic [POOL_LINE_BITS-1:0]   lookup_pool_line,

  // Pool read for the drain
  output logic                        pool_read_valid,
  output logic [POOL_LINE_BITS-1:0]   pool_read_line,
  input  logic                        pool_beat_valid,
  input  logic                        pool_beat_last,
  input  logic [BEAT_BITS-1:0]        pool_beat_data,

  // Pool line release
  output logic                        line_free_valid,
  output logic [POOL_LINE_BITS-1:0]   line_free_line
);

endmodule
