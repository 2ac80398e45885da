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

  // ------------------------------------------------------------------
  // Clock roots and resets
  // ------------------------------------------------------------------
  logic core_root_clk;
  logic ring_root_clk;
  logic core_rst_sync_n;
  logic core_rst_early_n;
  logic ring_rst_sync_n;
  logic unused_ring_rst_early_n;

  wdb_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_root_clk)
  );

  wdb_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (ring_root_clk)
  );

  wdb_reset_sync u_core_reset_sync (
    .clk         (core_root_clk),
    .rst_pin_n   (rst_core_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_sync_n)
  );

  // The ring root has no ready output, so the early tap is not used.
  wdb_reset_sync u_ring_reset_sync (
    .clk         (ring_root_clk),
    .rst_pin_n   (rst_ring_n),
    .test_mode   (test_mode),
    .rst_early_n (unused_ring_rst_early_n),
    .rst_n       (ring_rst_sync_n)
  );

  // ------------------------------------------------------------------
  // Top units
  // ------------------------------------------------------------------
  logic [SUBCHANNELS-1:0]                     enq_valid;
  logic [PART_ADDR_BITS-1:0]                  enq_addr;
  logic [POOL_LINE_BITS-1:0]                  enq_pool_line;
  logic [SUBCHANNELS-1:0][1:0]                enq_credit;
  logic [SUBCHANNELS-1:0]                     lookup_valid;
  logic [PART_ADDR_BITS-1:0]                  lookup_addr;
  logic [SUBCHANNELS-1:0]                     lookup_hit;
  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] lookup_pool_line;
  logic [SUBCHANNELS-1:0]                     pool_read_valid;
  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] pool_read_line;
  logic [SUBCHANNELS-1:0]                     pool_beat_valid;
  logic [SUBCHANNELS-1:0]                     pool_beat_last;
  logic [SUBCHANNELS-1:0][BEAT_BITS-1:0]      pool_beat_data;
  logic [SUBCHANNELS-1:0]                     line_free_valid;
  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] line_free_line;

  logic                                       forward_request_valid;
  logic [HOST_ADDR_BITS-1:6]                  forward_request_addr;
  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] alloc_line;
  logic [SUBCHANNELS-1:0][5:0]                credit_count;
  logic [SUBCHANNELS-1:0][POOL_LINE_BITS:0]   free_count;
  logic [SUBCHANNELS-1:0]                     pool_write;
  logic [BEAT_BITS-1:0]                       pool_write_low;
  logic [BEAT_BITS-1:0]                       pool_write_high;
  logic [SUBCHANNELS-1:0]                     forward_request;
  logic [POOL_LINE_BITS-1:0]                  forward_line;
  logic [SUBCHANNELS-1:0]                     drain_request;
  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] drain_line;
  logic [SUBCHANNELS-1:0]                     drain_grant;
  logic [SUBCHANNELS-1:0][BEAT_BITS-1:0]      read_low;
  logic [SUBCHANNELS-1:0][BEAT_BITS-1:0]      read_high;
  logic [SUBCHANNELS-1:0]                     free_valid;
  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] free_line;
  logic [SUBCHANNELS-1:0]                     free_held;
  logic                                       release_valid;
  logic [2:0]                                 release_subchannel;
  logic [POOL_LINE_BITS-1:0]                  release_line;

  // The byte offset within a line is not used.
  logic unused_byte_offset;

  assign unused_byte_offset = ^{host_addr[5:0], fwd_req_addr[5:0]};

  wdb_ingest u_ingest (
    .clk             (core_root_clk),
    .rst_n           (core_rst_sync_n),
    .rst_early_n     (core_rst_early_n),
    .test_enable     (scan_en),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .host_addr       (host_addr[HOST_ADDR_BITS-1:6]),
    .host_data       (host_data),
    .forward_valid   (forward_request_valid),
    .forward_addr    (forward_request_addr),
    .alloc_line      (alloc_line),
    .credit_count    (credit_count),
    .free_count      (free_count),
    .pool_write      (pool_write),
    .pool_write_low  (pool_write_low),
    .pool_write_high (pool_write_high),
    .enq_valid       (enq_valid),
    .enq_addr        (enq_addr),
    .enq_pool_line   (enq_pool_line),
    .lookup_valid    (lookup_valid),
    .lookup_addr     (lookup_addr)
  );

  wdb_pool_alloc u_pool_alloc (
    .clk                (core_root_clk),
    .rst_n              (core_rst_sync_n),
    .enq_credit         (enq_credit),
    .line_free_valid    (line_free_valid),
    .line_free_line     (line_free_line),
    .allocate           (pool_write),
    .alloc_line         (alloc_line),
    .credit_count       (credit_count),
    .free_count         (free_count),
    .free_valid         (free_valid),
    .free_line          (free_line),
    .free_held          (free_held),
    .release_valid      (release_valid),
    .release_subchannel (release_subchannel),
    .release_line       (release_line)
  );

  wdb_pool u_pool (
    .clk             (core_root_clk),
    .rst_n           (core_rst_sync_n),
    .write           (pool_write),
    .write_line      (alloc_line),
    .write_low       (pool_write_low),
    .write_high      (pool_write_high),
    .forward_request (forward_request),
    .forward_line    (forward_line),
    .drain_request   (drain_request),
    .drain_line      (drain_line),
    .drain_grant     (drain_grant),
    .read_low        (read_low),
    .read_high       (read_high)
  );

  wdb_drain_feed u_drain_feed (
    .clk             (core_root_clk),
    .rst_n           (core_rst_sync_n),
    .test_enable     (scan_en),
    .pool_read_valid (pool_read_valid),
    .pool_read_line  (pool_read_line),
    .drain_request   (drain_request),
    .drain_line      (drain_line),
    .drain_grant     (drain_grant),
    .read_low        (read_low),
    .read_high       (read_high),
    .pool_beat_valid (pool_beat_valid),
    .pool_beat_last  (pool_beat_last),
    .pool_beat_data  (pool_beat_data)
  );

  wdb_forward u_forward (
    .clk                (core_root_clk),
    .rst_n              (core_rst_sync_n),
    .rst_early_n        (core_rst_early_n),
    .test_enable        (scan_en),
    .fwd_req_valid      (fwd_req_valid),
    .fwd_req_ready      (fwd_req_ready),
    .fwd_req_addr       (fwd_req_addr[HOST_ADDR_BITS-1:6]),
    .fwd_rsp_valid      (fwd_rsp_valid),
    .fwd_rsp_hit        (fwd_rsp_hit),
    .fwd_rsp_data       (fwd_rsp_data),
    .request_valid      (forward_request_valid),
    .request_addr       (forward_request_addr),
    .lookup_hit         (lookup_hit),
    .lookup_pool_line   (lookup_pool_line),
    .pool_write         (pool_write),
    .forward_request    (forward_request),
    .forward_line       (forward_line),
    .read_low           (read_low),
    .read_high          (read_high),
    .free_valid         (free_valid),
    .free_line          (free_line),
    .free_held          (free_held),
    .release_valid      (release_valid),
    .release_subchannel (release_subchannel),
    .release_line       (release_line)
  );

  // ------------------------------------------------------------------
  // Ring
  // ------------------------------------------------------------------
  // Root, then partitions 7 down to 0. Chain index s + 1 feeds
  // partition s.
  logic [SUBCHANNELS:0]      ring_chain_valid;
  logic [SUBCHANNELS:0][7:0] ring_chain_data;

  wdb_ring_root u_ring_root (
    .ring_clk       (ring_root_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .core_clk       (core_root_clk),
    .core_rst_n     (core_rst_sync_n),
    .test_enable    (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_chain_valid[SUBCHANNELS]),
    .ring_out_data  (ring_chain_data[SUBCHANNELS]),
    .free_count     (free_count)
  );

  assign ring_out_valid = ring_chain_valid[0];
  assign ring_out_data  = ring_chain_data[0];

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------
  // The top's own chains are stitched after synthesis.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[TOP_SCAN_CHAINS-1:0];
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // ------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------
  // Clocks and resets go to each partition as raw pins, and the
  // partition roots and synchronizes them itself.
  for (genvar s = 0; s < SUBCHANNELS; s++) begin : g_subchannel

    localparam int SCAN_BASE = TOP_SCAN_CHAINS + s * PART_SCAN_CHAINS;

    wdb_subchannel u_subchannel (
      .core_clk           (core_clk),
      .phy_clk            (phy_clk[s/2]),
      .ring_clk           (ring_clk),
      .scan_clk           (scan_clk),
      .rst_core_n         (rst_core_n),
      .rst_phy_n          (rst_phy_n[s/2]),
      .rst_ring_n         (rst_ring_n),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .scan_in            (scan_in[SCAN_BASE +: PART_SCAN_CHAINS]),
      .scan_out           (scan_out[SCAN_BASE +: PART_SCAN_CHAINS]),
      .sch_act_valid      (sch_act_valid[s]),
      .sch_act_bank       (sch_act_bank[s*BANK_BITS +: BANK_BITS]),
      .sch_act_row        (sch_act_row[s*ROW_BITS +: ROW_BITS]),
      .sch_rfm_req        (sch_rfm_req[s*BANKS +: BANKS]),
      .sch_rfm_done_valid (sch_rfm_done_valid[s]),
      .sch_rfm_done_bank  (sch_rfm_done_bank[s*BANK_BITS +: BANK_BITS]),
      .sch_drain_credit   (sch_drain_credit[s]),
      .sch_drain_valid    (sch_drain_valid[s]),
      .sch_drain_bank     (sch_drain_bank[s*BANK_BITS +: BANK_BITS]),
      .sch_drain_row      (sch_drain_row[s*ROW_BITS +: ROW_BITS]),
      .sch_drain_column   (sch_drain_column[s*COLUMN_BITS +: COLUMN_BITS]),
      .sch_drain_flush    (sch_drain_flush[s]),
      .drain_valid        (drain_valid[s]),
      .drain_data         (drain_data[s*BEAT_BITS +: BEAT_BITS]),
      .ring_in_valid      (ring_chain_valid[s+1]),
      .ring_in_data       (ring_chain_data[s+1]),
      .ring_out_valid     (ring_chain_valid[s]),
      .ring_out_data      (ring_chain_data[s]),
      .enq_valid          (enq_valid[s]),
      .enq_addr           (enq_addr),
      .enq_pool_line      (enq_pool_line),
      .enq_credit         (enq_credit[s]),
      .lookup_valid       (lookup_valid[s]),
      .lookup_addr        (lookup_addr),
      .lookup_hit         (lookup_hit[s]),
      .lookup_pool_line   (lookup_pool_line[s]),
      .pool_read_valid    (pool_read_valid[s]),
      .pool_read_line     (pool_read_line[s]),
      .pool_beat_valid    (pool_beat_valid[s]),
      .pool_beat_last     (pool_beat_last[s]),
      .pool_beat_data     (pool_beat_data[s]),
      .line_free_valid    (line_free_valid[s]),
      .line_free_line     (line_free_line[s])
    );

  end

endmodule
