// =====================================================================
// wdb_subchannel.sv
// Subchannel partition: tracker, write queue, PHY crossing
// =====================================================================

module wdb_subchannel
  import wdb_pkg::*;
#(
  parameter int WQ_DEPTH = 32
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

  localparam int SLOT_BITS = $clog2(HISTORY_ENTRIES);

  // Clocks and resets
  logic                             core_root;
  logic                             phy_root;
  logic                             ring_root;
  logic                             core_rst_n_sync;
  logic                             phy_rst_n_sync;
  logic                             ring_rst_n_sync;

  // Port flops
  logic                             act_valid_q;
  logic [BANK_BITS-1:0]             act_bank_q;
  logic [ROW_BITS-1:0]              act_row_q;
  logic                             done_valid_q;
  logic [BANK_BITS-1:0]             done_bank_q;
  logic                             credit_q;
  logic                             enq_valid_q;
  logic [PART_ADDR_BITS-1:0]        enq_addr_q;
  logic [POOL_LINE_BITS-1:0]        enq_pool_line_q;
  logic                             lookup_valid_q;
  logic [PART_ADDR_BITS-1:0]        lookup_addr_q;
  logic                             beat_valid_q;
  logic                             beat_last_q;
  logic                             beat_clk;
  logic [BEAT_BITS-1:0]             beat_data_q;
  logic                             ring_valid_q;
  logic [7:0]                       ring_data_q;

  // Registers
  logic                             reg_valid;
  logic                             reg_write;
  logic                             reg_read;
  logic [3:0]                       reg_addr;
  logic [63:0]                      reg_wdata;
  logic [63:0]                      reg_rdata;
  logic                             reg_refused;
  logic                             track_enable;
  logic [63:0]                      key;
  logic [COUNT_BITS-1:0]            threshold;
  logic [31:0]                      epoch_length;
  logic [COUNT_BITS-1:0]            min_interval;

  // Tracker and holds
  logic                             black_valid;
  logic [BANK_BITS-1:0]             black_bank;
  logic [ROW_BITS-1:0]              black_row;
  logic                             enq_row_hold;
  logic [SLOT_BITS-1:0]             enq_hold_slot;
  logic                             hold_set_valid;
  logic [BANK_BITS-1:0]             hold_set_bank;
  logic [ROW_BITS-1:0]              hold_set_row;
  logic [SLOT_BITS-1:0]             hold_set_slot;
  logic                             hold_set_value;
  logic                             expire_valid;
  logic [SLOT_BITS-1:0]             expire_slot;
  logic                             overflow_load;
  logic [BANK_BITS-1:0]             overflow_bank;
  logic [BANKS-1:0]                 overflow_busy_next;
  logic [COUNT_BITS-1:0]            now;
  logic [BANKS-1:0]                 hold_next;
  logic                             done_unmatched;

  // Queue and pick
  logic [WQ_DEPTH-1:0]              queued;
  logic [WQ_DEPTH-1:0]              row_hold;
  logic [WQ_DEPTH*WQ_DEPTH-1:0]     older;
  logic [WQ_DEPTH*BANK_BITS-1:0]    entry_bank;
  logic [WQ_DEPTH-1:0]              fill;
  logic [BANK_BITS-1:0]             fill_bank;
  logic [WQ_DEPTH-1:0]              pick;
  logic                             pick_any;
  logic                             credit_dropped;

  // PHY crossing
  logic                             fifo_room;
  logic                             phy_ready;
  logic                             line_sent;
  logic                             line_taken;
  logic                             flush_return;
  logic                             flush_active;
  logic                             flight_empty;

  // ------------------------------------------------------------------
  // Clock roots and resets
  // ------------------------------------------------------------------

  wdb_clock_mux u_core_clock (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_root)
  );

  wdb_clock_mux u_phy_clock (
    .func_clk  (phy_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (phy_root)
  );

  wdb_clock_mux u_ring_clock (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (ring_root)
  );

  // The partition has no ready output, so the early taps stay open.
  wdb_reset_sync u_core_reset (
    .clk         (core_root),
    .rst_pin_n   (rst_core_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_n       (core_rst_n_sync)
  );

  wdb_reset_sync u_phy_reset (
    .clk         (phy_root),
    .rst_pin_n   (rst_phy_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_n       (phy_rst_n_sync)
  );

  wdb_reset_sync u_ring_reset (
    .clk         (ring_root),
    .rst_pin_n   (rst_ring_n),
    .test_mode   (test_mode),
    .rst_early_n (),
    .rst_n       (ring_rst_n_sync)
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Port flops
  // ------------------------------------------------------------------

  always_ff @(posedge core_root) begin
    if (!core_rst_n_sync) begin
      act_valid_q    <= 1'b0;
      done_valid_q   <= 1'b0;
      credit_q       <= 1'b0;
      enq_valid_q    <= 1'b0;
      lookup_valid_q <= 1'b0;
      beat_valid_q   <= 1'b0;
    end else begin
      act_valid_q    <= sch_act_valid;
      done_valid_q   <= sch_rfm_done_valid;
      credit_q       <= sch_drain_credit;
      enq_valid_q    <= enq_valid;
      lookup_valid_q <= lookup_valid;
      beat_valid_q   <= pool_beat_valid;
    end
  end

  always_ff @(posedge core_root) begin
    act_bank_q      <= sch_act_bank;
    act_row_q       <= sch_act_row;
    done_bank_q     <= sch_rfm_done_bank;
    enq_addr_q      <= enq_addr;
    enq_pool_line_q <= enq_pool_line;
    lookup_addr_q   <= lookup_addr;
    beat_last_q     <= pool_beat_last;
  end

  wdb_clock_gate u_beat_gate (
    .clk         (core_root),
    .enable      (pool_beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= pool_beat_data;
  end

  always_ff @(posedge ring_root) begin
    if (!ring_rst_n_sync) begin
      ring_valid_q <= 1'b0;
    end else begin
      ring_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_root) begin
    ring_data_q <= ring_in_data;
  end

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  wdb_ring_node u_ring_node (
    .ring_clk       (ring_root),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_in_valid  (ring_valid_q),
    .ring_in_data   (ring_data_q),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_root),
    .core_rst_n     (core_rst_n_sync),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_refused    (reg_refused),
    .test_enable    (scan_en)
  );

  wdb_settings u_settings (
    .clk            (core_root),
    .rst_n          (core_rst_n_sync),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_refused    (reg_refused),
    .track_enable   (track_enable),
    .key            (key),
    .threshold      (threshold),
    .epoch_length   (epoch_length),
    .min_interval   (min_interval),
    .credit_dropped (credit_dropped),
    .done_unmatched (done_unmatched),
    .history_full   (overflow_load)
  );

  // ------------------------------------------------------------------
  // Tracker, history and bank holds
  // ------------------------------------------------------------------

  wdb_activation_tracker u_tracker (
    .clk          (core_root),
    .rst_n        (core_rst_n_sync),
    .test_enable  (scan_en),
    .track_enable (track_enable),
    .threshold    (threshold),
    .epoch_length (epoch_length),
    .key          (key),
    .act_valid    (act_valid_q),
    .act_bank     (act_bank_q),
    .act_row      (act_row_q),
    .black_valid  (black_valid),
    .black_bank   (black_bank),
    .black_row    (black_row)
  );

  wdb_history u_history (
    .clk            (core_root),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .black_valid    (black_valid),
    .black_bank     (black_bank),
    .black_row      (black_row),
    .min_interval   (min_interval),
    .enq_bank       (part_bank(enq_addr_q)),
    .enq_row        (part_row(enq_addr_q)),
    .enq_row_hold   (enq_row_hold),
    .enq_hold_slot  (enq_hold_slot),
    .hold_set_valid (hold_set_valid),
    .hold_set_bank  (hold_set_bank),
    .hold_set_row   (hold_set_row),
    .hold_set_slot  (hold_set_slot),
    .hold_set_value (hold_set_value),
    .expire_valid   (expire_valid),
    .expire_slot    (expire_slot),
    .overflow_load  (overflow_load),
    .overflow_bank  (overflow_bank),
    .now            (now)
  );

  wdb_overflow u_overflow (
    .clk          (core_root),
    .rst_n        (core_rst_n_sync),
    .test_enable  (scan_en),
    .load         (overflow_load),
    .load_bank    (overflow_bank),
    .min_interval (min_interval),
    .now          (now),
    .busy_next    (overflow_busy_next)
  );

  wdb_bank_state u_bank_state (
    .clk                (core_root),
    .rst_n              (core_rst_n_sync),
    .black_valid        (black_valid),
    .black_bank         (black_bank),
    .done_valid         (done_valid_q),
    .done_bank          (done_bank_q),
    .overflow_busy_next (overflow_busy_next),
    .rfm_pending        (sch_rfm_req),
    .hold_next          (hold_next),
    .done_unmatched     (done_unmatched)
  );

  // ------------------------------------------------------------------
  // Write queue and pick
  // ------------------------------------------------------------------

  wdb_write_queue #(
    .DEPTH (WQ_DEPTH)
  ) u_write_queue (
    .clk              (core_root),
    .rst_n            (core_rst_n_sync),
    .test_enable      (scan_en),
    .enq_valid        (enq_valid_q),
    .enq_addr         (enq_addr_q),
    .enq_pool_line    (enq_pool_line_q),
    .enq_row_hold     (enq_row_hold),
    .enq_hold_slot    (enq_hold_slot),
    .enq_credit       (enq_credit),
    .lookup_valid     (lookup_valid_q),
    .lookup_addr      (lookup_addr_q),
    .lookup_hit       (lookup_hit),
    .lookup_pool_line (lookup_pool_line),
    .hold_set_valid   (hold_set_valid),
    .hold_set_bank    (hold_set_bank),
    .hold_set_row     (hold_set_row),
    .hold_set_slot    (hold_set_slot),
    .hold_set_value   (hold_set_value),
    .hold_clear_valid (expire_valid),
    .hold_clear_slot  (expire_slot),
    .pick             (pick),
    .queued           (queued),
    .row_hold         (row_hold),
    .older            (older),
    .entry_bank       (entry_bank),
    .fill             (fill),
    .fill_bank        (fill_bank),
    .pool_read_valid  (pool_read_valid),
    .pool_read_line   (pool_read_line),
    .drain_valid      (sch_drain_valid),
    .drain_bank       (sch_drain_bank),
    .drain_row        (sch_drain_row),
    .drain_column     (sch_drain_column),
    .line_sent        (line_sent),
    .flush_return     (flush_return),
    .flush_active     (flush_active),
    .line_taken       (line_taken),
    .flight_empty     (flight_empty),
    .line_free_valid  (line_free_valid),
    .line_free_line   (line_free_line)
  );

  wdb_drain_pick #(
    .DEPTH (WQ_DEPTH)
  ) u_drain_pick (
    .clk            (core_root),
    .rst_n          (core_rst_n_sync),
    .queued         (queued),
    .row_hold       (row_hold),
    .older          (older),
    .entry_bank     (entry_bank),
    .fill           (fill),
    .fill_bank      (fill_bank),
    .hold_next      (hold_next),
    .black_valid    (black_valid),
    .black_bank     (black_bank),
    .credit_in      (credit_q),
    .fifo_room      (fifo_room),
    .phy_ready      (phy_ready),
    .pick           (pick),
    .pick_any       (pick_any),
    .credit_dropped (credit_dropped)
  );

  // ------------------------------------------------------------------
  // PHY crossing
  // ------------------------------------------------------------------

  wdb_phy_crossing u_phy_crossing (
    .core_clk     (core_root),
    .core_rst_n   (core_rst_n_sync),
    .test_enable  (scan_en),
    .pick         (pick_any),
    .beat_valid   (beat_valid_q),
    .beat_last    (beat_last_q),
    .beat_data    (beat_data_q),
    .line_taken   (line_taken),
    .flight_empty (flight_empty),
    .fifo_room    (fifo_room),
    .phy_ready    (phy_ready),
    .line_sent    (line_sent),
    .flush_return (flush_return),
    .flush_active (flush_active),
    .drain_flush  (sch_drain_flush),
    .phy_clk      (phy_root),
    .phy_rst_n    (phy_rst_n_sync),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data)
  );

endmodule
