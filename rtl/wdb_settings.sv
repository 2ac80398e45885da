// =====================================================================
// wdb_settings.sv
// Partition registers on the core clock
// =====================================================================

module wdb_settings
  import wdb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register access from the ring node
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [3:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  output logic [63:0] reg_rdata,
  output logic        reg_refused,

  // Live settings
  output logic        track_enable,
  output logic [63:0] key,
  output logic [15:0] threshold,
  output logic [31:0] epoch_length,
  output logic [15:0] min_interval,

  // Status events
  input  logic        credit_dropped,
  input  logic        done_unmatched,
  input  logic        history_full
);

  localparam int STATUS_BITS = 4;

  logic                   known;
  logic                   key_sealed;
  logic                   key_locked;
  logic                   zero_value;
  logic                   both_flags;
  logic                   write_access;
  logic                   write_control;
  logic                   write_key;
  logic                   write_threshold;
  logic                   write_epoch_length;
  logic                   write_min_interval;
  logic                   write_status;
  logic                   key_refused;
  logic [STATUS_BITS-1:0] status_set;
  logic [STATUS_BITS-1:0] status_clear;
  logic [STATUS_BITS-1:0] status_q;

  // ------------------------------------------------------------------
  // Access decode
  // ------------------------------------------------------------------

  // The key is sealed from the first enable until the next core reset,
  // because counts gathered under one key say nothing about rows under
  // another, also after a disable.
  assign known      = (reg_addr <= REG_STATUS);
  assign key_locked = (reg_addr == REG_KEY) & reg_write & ~reg_read & key_sealed;
  assign both_flags = reg_write & reg_read;

  // A zero epoch length or interval would disable the bound.
  assign zero_value = reg_write & (((reg_addr == REG_EPOCH_LENGTH) & (reg_wdata[31:0] == 32'd0)) |
                                   ((reg_addr == REG_MIN_INTERVAL) & (reg_wdata[15:0] == 16'd0)));

  assign reg_refused = ~known | key_locked | zero_value | both_flags | ~(reg_write | reg_read);

  assign write_access       = reg_valid & reg_write & ~both_flags;
  assign write_control      = write_access & (reg_addr == REG_CONTROL);
  assign write_key          = write_access & (reg_addr == REG_KEY) & ~key_sealed;
  assign write_threshold    = write_access & (reg_addr == REG_THRESHOLD);
  assign write_epoch_length = write_access & (reg_addr == REG_EPOCH_LENGTH) & ~zero_value;
  assign write_min_interval = write_access & (reg_addr == REG_MIN_INTERVAL) & ~zero_value;
  assign write_status       = write_access & (reg_addr == REG_STATUS);
  assign key_refused        = reg_valid & key_locked;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_sealed <= 1'b0;
    end else if (write_control & reg_wdata[0]) begin
      key_sealed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
      key          <= '0;
      threshold    <= THRESHOLD_RESET;
      epoch_length <= EPOCH_LENGTH_RESET;
      min_interval <= MIN_INTERVAL_RESET;
    end else begin
      if (write_control) begin
        track_enable <= reg_wdata[0];
      end
      if (write_key) begin
        key <= reg_wdata;
      end
      if (write_threshold) begin
        threshold <= reg_wdata[15:0];
      end
      if (write_epoch_length) begin
        epoch_length <= reg_wdata[31:0];
      end
      if (write_min_interval) begin
        min_interval <= reg_wdata[15:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Sticky status
  // ------------------------------------------------------------------

  // An event in the cycle of a clearing write stays set, so no event
  // is lost.
  always_comb begin
    status_set                        = '0;
    status_set[STATUS_KEY_REFUSED]    = key_refused;
    status_set[STATUS_CREDIT_DROPPED] = credit_dropped;
    status_set[STATUS_DONE_UNMATCHED] = done_unmatched;
    status_set[STATUS_HISTORY_FULL]   = history_full;
  end

  assign status_clear = write_status ? reg_wdata[STATUS_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      REG_CONTROL:      reg_rdata[0]               = track_enable;
      REG_THRESHOLD:    reg_rdata[15:0]            = threshold;
      REG_EPOCH_LENGTH: reg_rdata[31:0]            = epoch_length;
      REG_MIN_INTERVAL: reg_rdata[15:0]            = min_interval;
      REG_STATUS:       reg_rdata[STATUS_BITS-1:0] = status_q;
      default:          reg_rdata                  = '0;
    endcase
  end

endmodule
