// =====================================================================
// svendborg_wdb.sv
// Write data buffer top: pool, ingest, forward, ring root
// =====================================================================

module svendborg_wdb
  import wdb_pkg::*;
(
  // Clocks and resets
  input  logic                                 core_clk,
  input  logic [CHANNELS-1:0]                  phy_clk,
  input  logic                                 ring_clk,
  input  logic                                 scan_clk,
  input  logic                                 rst_core_n,
  input  logic [CHANNELS-1:0]                  rst_phy_n,
  input  logic                                 rst_ring_n,

  // Test
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [ALL_SCAN_CHAINS-1:0]           scan_in,
  output logic [ALL_SCAN_CHAINS-1:0]           scan_out,

  // Host ingest
  input  logic                                 host_valid,
  output logic                                 host_ready,
  input  logic [HOST_ADDR_BITS-1:0]            host_addr,
  input  logic [LINE_BITS-1:0]                 host_data,

  // Forward return
  input  logic                                 fwd_req_valid,
  output logic                                 fwd_req_ready,
  input  logic [HOST_ADDR_BITS-1:0]            fwd_req_addr,
  output logic                                 fwd_rsp_valid,
  output logic                                 fwd_rsp_hit,
  output logic [LINE_BITS-1:0]                 fwd_rsp_data,

  // Scheduler, one slice per subchannel
  input  logic [SUBCHANNELS-1:0]               sch_act_valid,
  input  logic [SUBCHANNELS*BANK_BITS-1:0]     sch_act_bank,
  input  logic [SUBCHANNELS*ROW_BITS-1:0]      sch_act_row,
  output logic [SUBCHANNELS*BANKS-1:0]         sch_rfm_req,
  input  logic [SUBCHANNELS-1:0]               sch_rfm_done_valid,
  input  logic [SUBCHANNELS*BANK_BITS-1:0]     sch_rfm_done_bank,
  input  logic [SUBCHANNELS-1:0]               sch_drain_credit,
  output logic [SUBCHANNELS-1:0]               sch_drain_valid,
  output logic [SUBCHANNELS*BANK_BITS-1:0]     sch_drain_bank,
  output logic [SUBCHANNELS*ROW_BITS-1:0]      sch_drain_row,
  output logic [SUBCHANNELS*COLUMN_BITS-1:0]   sch_drain_column,
  output logic [SUBCHANNELS-1:0]               sch_drain_flush,

  // ECC and DFI stage, subchannel s on phy_clk[s/2]
  output logic [SUBCHANNELS-1:0]               drain_valid,
  output logic [SUBCHANNELS*BEAT_BITS-1:0]     drain_data,

  // Register ring
  input  logic                                 ring_in_valid,
  input  logic [7:0]                           ring_in_data,
  output logic                                 ring_out_valid,
  output logic [7:0]                           ring_out_data
);

endmodule
