// =====================================================================
// wdb_pkg.sv
// Shared sizes, address split and register map
// =====================================================================

package wdb_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------
  localparam int SUBCHANNELS      = 8;
  localparam int CHANNELS         = 4;
  localparam int BANKS            = 32;
  localparam int BANK_BITS        = 5;
  localparam int ROW_BITS         = 18;
  localparam int COLUMN_BITS      = 14;
  localparam int HOST_ADDR_BITS   = 46;
  localparam int LINE_BITS        = 512;
  localparam int BEAT_BITS        = 256;
  localparam int PART_ADDR_BITS   = 37;   // host_addr[45:9]
  localparam int POOL_LINES       = 64;   // per subchannel
  localparam int POOL_LINE_BITS   = 6;
  localparam int HISTORY_ENTRIES  = 16;
  localparam int TABLE_WORDS      = 256;
  localparam int COUNT_BITS       = 16;
  localparam int PHY_FIFO_BEATS   = 24;
  localparam int PART_SCAN_CHAINS = 13;
  localparam int TOP_SCAN_CHAINS  = 10;   // the top's own chains
  localparam int ALL_SCAN_CHAINS  = TOP_SCAN_CHAINS + SUBCHANNELS * PART_SCAN_CHAINS;

  // ------------------------------------------------------------------
  // Host address split
  // ------------------------------------------------------------------
  // host_addr[5:0]   byte in line, ignored
  // host_addr[8:6]   subchannel
  // host_addr[15:9]  column, low part
  // host_addr[20:16] bank
  // host_addr[38:21] row
  // host_addr[45:39] column, high part
  // The partition sees host_addr[45:9] as its 37-bit line address.

  function automatic logic [2:0] addr_subchannel(input logic [HOST_ADDR_BITS-1:0] addr);
    return addr[8:6];
  endfunction

  function automatic logic [PART_ADDR_BITS-1:0] addr_part(input logic [HOST_ADDR_BITS-1:0] addr);
    return addr[45:9];
  endfunction

  function automatic logic [BANK_BITS-1:0] part_bank(input logic [PART_ADDR_BITS-1:0] line);
    return line[11:7];
  endfunction

  function automatic logic [ROW_BITS-1:0] part_row(input logic [PART_ADDR_BITS-1:0] line);
    return line[29:12];
  endfunction

  function automatic logic [COLUMN_BITS-1:0] part_column(input logic [PART_ADDR_BITS-1:0] line);
    return {line[36:30], line[6:0]};
  endfunction

  // ------------------------------------------------------------------
  // Ring frame
  // ------------------------------------------------------------------
  // byte 0: {hop[3:0], register[3:0]}
  // byte 1: flags
  // bytes 2 to 9: value, least significant byte first
  localparam int RING_FRAME_BYTES = 10;
  localparam logic [3:0] RING_HOP_DONE = 4'hF;

  localparam int RING_FLAG_WRITE   = 0;
  localparam int RING_FLAG_READ    = 1;
  localparam int RING_FLAG_REFUSED = 6;
  localparam int RING_FLAG_DONE    = 7;

  // ------------------------------------------------------------------
  // Partition registers
  // ------------------------------------------------------------------
  localparam logic [3:0] REG_CONTROL      = 4'd0;
  localparam logic [3:0] REG_KEY          = 4'd1;
  localparam logic [3:0] REG_THRESHOLD    = 4'd2;
  localparam logic [3:0] REG_EPOCH_LENGTH = 4'd3;
  localparam logic [3:0] REG_MIN_INTERVAL = 4'd4;
  localparam logic [3:0] REG_STATUS       = 4'd5;

  localparam logic [15:0] THRESHOLD_RESET    = 16'd8192;
  localparam logic [31:0] EPOCH_LENGTH_RESET = 32'd28_800_000;
  localparam logic [15:0] MIN_INTERVAL_RESET = 16'd2330;

  localparam int STATUS_KEY_REFUSED    = 0;
  localparam int STATUS_CREDIT_DROPPED = 1;
  localparam int STATUS_DONE_UNMATCHED = 2;
  localparam int STATUS_HISTORY_FULL   = 3;

  // ------------------------------------------------------------------
  // Top registers
  // ------------------------------------------------------------------
  localparam logic [3:0] REG_IDENT      = 4'd0;
  localparam logic [3:0] REG_FREE_LINES = 4'd1;
  localparam logic [63:0] IDENT_VALUE   = 64'h5357_4442_0001_0000;

  // ------------------------------------------------------------------
  // Drain credits
  // ------------------------------------------------------------------
  localparam int DRAIN_CREDIT_MAX = 15;

endpackage
