// =====================================================================
// svendborg_wdb_tb.sv
// Self-checking top-level testbench of the write buffer
// =====================================================================

`timescale 1ns/1ps

module svendborg_wdb_tb;

  import wdb_pkg::*;
  import wdb_tb_pkg::*;
  import wdb_tb_hold_model_pkg::*;
  import wdb_tb_scoreboard_pkg::*;

  // ===================================================================
  // Clocks
  // ===================================================================
  localparam real PHY_PERIOD  = 1.25;
  localparam real RING_PERIOD = 5.0;

  real                        core_period = 1.111;
  logic                       core_clk    = 1'b0;
  logic [CHANNELS-1:0]        phy_clk     = '0;
  logic                       ring_clk    = 1'b0;
  logic                       scan_clk    = 1'b0;
  logic                       test_mode   = 1'b0;
  logic                       scan_en     = 1'b0;
  logic [ALL_SCAN_CHAINS-1:0] scan_in     = '0;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The PHY clocks run at one frequency with unrelated phases
  for (genvar c = 0; c < CHANNELS; c++) begin : g_phy_clock
    initial begin
      #(0.11 + 0.29 * c);
      forever #(PHY_PERIOD / 2.0) phy_clk[c] = ~phy_clk[c];
    end
  end

  initial begin
    #0.73;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ===================================================================
  // Design
  // ===================================================================
  logic                               rst_core_n = 1'b0;
  logic [CHANNELS-1:0]                rst_phy_n  = '0;
  logic                               rst_ring_n = 1'b0;

  logic                               host_valid = 1'b0;
  logic                               host_ready;
  logic [HOST_ADDR_BITS-1:0]          host_addr  = '0;
  logic [LINE_BITS-1:0]               host_data  = '0;

  logic                               fwd_req_valid = 1'b0;
  logic                               fwd_req_ready;
  logic [HOST_ADDR_BITS-1:0]          fwd_req_addr  = '0;
  logic                               fwd_rsp_valid;
  logic                               fwd_rsp_hit;
  logic [LINE_BITS-1:0]               fwd_rsp_data;

  logic [SUBCHANNELS-1:0]             sch_act_valid      = '0;
  logic [SUBCHANNELS*BANK_BITS-1:0]   sch_act_bank       = '0;
  logic [SUBCHANNELS*ROW_BITS-1:0]    sch_act_row        = '0;
  logic [SUBCHANNELS*BANKS-1:0]       sch_rfm_req;
  logic [SUBCHANNELS-1:0]             sch_rfm_done_valid = '0;
  logic [SUBCHANNELS*BANK_BITS-1:0]   sch_rfm_done_bank  = '0;
  logic [SUBCHANNELS-1:0]             sch_drain_credit   = '0;
  logic [SUBCHANNELS-1:0]             sch_drain_valid;
  logic [SUBCHANNELS*BANK_BITS-1:0]   sch_drain_bank;
  logic [SUBCHANNELS*ROW_BITS-1:0]    sch_drain_row;
  logic [SUBCHANNELS*COLUMN_BITS-1:0] sch_drain_column;
  logic [SUBCHANNELS-1:0]             sch_drain_flush;

  logic [SUBCHANNELS-1:0]             drain_valid;
  logic [SUBCHANNELS*BEAT_BITS-1:0]   drain_data;

  logic                               ring_in_valid = 1'b0;
  logic [7:0]                         ring_in_data  = '0;
  logic                               ring_out_valid;
  logic [7:0]                         ring_out_data;

  svendborg_wdb dut (
    .core_clk           (core_clk),
    .phy_clk            (phy_clk),
    .ring_clk           (ring_clk),
    .scan_clk           (scan_clk),
    .rst_core_n         (rst_core_n),
    .rst_phy_n          (rst_phy_n),
    .rst_ring_n         (rst_ring_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .host_valid         (host_valid),
    .host_ready         (host_ready),
    .host_addr          (host_addr),
    .host_data          (host_data),
    .fwd_req_valid      (fwd_req_valid),
    .fwd_req_ready      (fwd_req_ready),
    .fwd_req_addr       (fwd_req_addr),
    .fwd_rsp_valid      (fwd_rsp_valid),
    .fwd_rsp_hit        (fwd_rsp_hit),
    .fwd_rsp_data       (fwd_rsp_data),
    .sch_act_valid      (sch_act_valid),
    .sch_act_bank       (sch_act_bank),
    .sch_act_row        (sch_act_row),
    .sch_rfm_req        (sch_rfm_req),
    .sch_rfm_done_valid (sch_rfm_done_valid),
    .sch_rfm_done_bank  (sch_rfm_done_bank),
    .sch_drain_credit   (sch_drain_credit),
    .sch_drain_valid    (sch_drain_valid),
    .sch_drain_bank     (sch_drain_bank),
    .sch_drain_row      (sch_drain_row),
    .sch_drain_column   (sch_drain_column),
    .sch_drain_flush    (sch_drain_flush),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  // ===================================================================
  // Test state
  // ===================================================================
  localparam int MODE_NONE = 0;
  localparam int MODE_ALL  = 1;

  // The design stands with its default queue depth
  localparam int WQ_DEPTH_DEFAULT = 40;

  string             test_name;
  int unsigned       seed = 1;
  int                trace_sub = -1;
  wdb_tb_scoreboard  scoreboard;
  bit                checks_on = 1'b0;
  longint            cycle     = 0;
  real               watchdog_ns = 16000.0;
  bit                watchdog_armed = 1'b0;

  // Core reset as the design sees it: two synchronizer stages, then a
  // third; the ready outputs use the second stage.
  logic core_sync1   = 1'b0;
  logic core_sync2   = 1'b0;
  logic core_sync3   = 1'b0;
  logic core_early_q = 1'b0;
  logic core_run_q   = 1'b0;
  logic core_run_qq  = 1'b0;
  longint core_start_cycle = -1;

  // Host
  typedef struct {
    longint     clock_edge;
    host_addr_t addr;
  } timed_write_t;

  host_addr_t             host_directed[$];
  timed_write_t           host_timed[$];
  int                     host_rate       = 0;
  logic [SUBCHANNELS-1:0] host_mask       = '1;
  bit                     host_spread     = 1'b1;
  int                     host_hot_lines  = 32;
  int                     host_fresh_rate = 0;
  int                     host_round      = 0;
  int unsigned            host_fresh      = 0;
  bit                     host_offer      = 1'b0;
  logic [HOST_ADDR_BITS-1:0] host_offer_addr;
  logic [LINE_BITS-1:0]   host_offer_data;
  longint                 host_accepted   = 0;
  longint                 host_offered    = 0;
  longint                 host_stalls     = 0;
  longint                 last_accept_cycle = -1;
  longint                 sub_write_cycle[SUBCHANNELS][$];
  host_addr_t             recent_addr[$];

  // Forward requester
  typedef struct {
    line_key_t key;
    longint    cycle;
    realtime   at;
  } request_t;

  // Responses and lines have no latency bound, only these liveness limits
  localparam int          FORWARD_TIMEOUT = 2000;
  localparam int          LINE_TIMEOUT    = 1500;

  host_addr_t             fwd_directed[$];
  int                     fwd_rate      = 0;
  bit                     fwd_offer     = 1'b0;
  logic [HOST_ADDR_BITS-1:0] fwd_offer_addr;
  request_t               fwd_outstanding[$];
  longint                 fwd_accepted  = 0;
  longint                 fwd_last_response = -1;
  bit                     fwd_last_late     = 1'b0;
  bit                     fwd_calibrated = 1'b0;
  longint                 same_cycle_cases = 0;
  line_key_t              last_host_key;

  // Scheduler, per subchannel
  typedef struct {
    longint clock_edge;
    int     bank;
    int     row;
    int     expect_blacklist;
    int     action;
  } timed_act_t;

  timed_act_t             act_timed[SUBCHANNELS][$];
  int                     act_rate     [SUBCHANNELS];
  int                     act_banks    [SUBCHANNELS];
  int                     act_rows     [SUBCHANNELS];
  longint                 act_last     [SUBCHANNELS];
  bit                     act_drive    [SUBCHANNELS];
  timed_act_t             act_current  [SUBCHANNELS];
  bit                     tracking     [SUBCHANNELS];
  int                     mode         [SUBCHANNELS];
  longint                 blacklist_at [SUBCHANNELS][BANKS];

  bit                     done_auto    [SUBCHANNELS];
  int                     done_delay_min = 3;
  int                     done_delay_max = 20;
  longint                 done_due     [SUBCHANNELS][BANKS];
  longint                 done_sent_at [SUBCHANNELS][BANKS];
  int                     done_directed[SUBCHANNELS][$];
  timed_act_t             done_timed   [SUBCHANNELS][$];
  bit                     done_drive   [SUBCHANNELS];
  int                     done_bank    [SUBCHANNELS];

  int                     credit_mode    [SUBCHANNELS];
  int                     credit_target  [SUBCHANNELS];
  int                     credit_directed[SUBCHANNELS];
  longint                 credit_timed   [SUBCHANNELS][$];
  bit                     credit_drive   [SUBCHANNELS];
  bit                     credit_taken   [SUBCHANNELS];
  bit                     credit_counting[SUBCHANNELS];
  bit                     credit_counted [SUBCHANNELS];
  int                     credit_count   [SUBCHANNELS];
  int                     credit_dropped [SUBCHANNELS];

  int                     flush_count    [SUBCHANNELS];
  bit                     flush_previous [SUBCHANNELS];
  longint                 flush_cycle    [SUBCHANNELS];
  bit                     flush_allowed  [CHANNELS];
  realtime                phy_release_at [CHANNELS];
  longint                 phy_fall_edge  [CHANNELS];
  bit                     phy_in_reset   [CHANNELS];
  realtime                phy_enter_at   [CHANNELS];
  int                     phy_enter_edges[CHANNELS];

  // The PHY side enters reset at its edge 4 after the pin falls. The flush
  // is loaded at the sixth core edge after that, never earlier, and later
  // only while a completion waits.
  localparam int          FLUSH_EDGES_MIN = 6;

  longint                 notice_log_cycle[SUBCHANNELS][$];
  line_key_t              notice_log_key  [SUBCHANNELS][$];

  // Core reset boundary probe (credits and dones at the release)
  bit                     boundary_probe = 1'b0;

  // ECC and DFI stage
  logic [BEAT_BITS-1:0]   beat_low     [SUBCHANNELS];
  bit                     beat_waiting [SUBCHANNELS];

  // Drain rate while a backlog is waiting
  bit                     rate_window = 1'b0;
  longint                 rate_previous[SUBCHANNELS];
  longint                 rate_cycles  [SUBCHANNELS];
  longint                 rate_lines   [SUBCHANNELS];
  int                     rate_run     [SUBCHANNELS];
  localparam int          BACKLOG_MIN  = 4;

  // Pool pair of one subchannel held busy by rewrites and forward reads
  localparam int          PAIR_YOUNGEST     = 4;
  localparam int          PAIR_FRESH_CYCLES = 30;
  localparam int          PAIR_ROOM         = 24;
  int                     pair_sub = -1;
  host_addr_t             pair_lines[$];
  bit                     pair_taken[longint];
  longint                 pair_judged = -1;
  longint                 pair_free   = 0;

  // Drain rate sweep: line starts counted where a ready line and a
  // credit stayed after both picks
  bit                     sweep_window  = 1'b0;
  bit                     fwd_queued    = 1'b0;
  longint                 sweep_previous[SUBCHANNELS];
  bit                     sweep_backlog [SUBCHANNELS];
  longint                 sweep_cycles  [SUBCHANNELS];
  longint                 sweep_lines   [SUBCHANNELS];
  longint                 sweep_ingest  [SUBCHANNELS];
  longint                 sweep_forward [SUBCHANNELS];

  // Ring
  logic                   ring_sync1 = 1'b0;
  logic                   ring_sync2 = 1'b0;
  logic                   ring_sync3 = 1'b0;
  logic                   ring_run_q = 1'b0;
  logic [7:0]             ring_bytes[$];
  logic [79:0]            ring_frames[$];
  bit                     ring_aborted = 1'b0;
  bit                     ring_expect_loss = 1'b0;
  int                     ring_timeout_cycles = 400;

  // ===================================================================
  // Start-up
  // ===================================================================
  initial begin
    scoreboard = new();
    for (int s = 0; s < SUBCHANNELS; s++) begin
      act_rate[s]        = 0;
      act_banks[s]       = BANKS;
      act_rows[s]        = 64;
      act_last[s]        = -8;
      act_drive[s]       = 1'b0;
      tracking[s]        = 1'b0;
      mode[s]            = MODE_NONE;
      done_auto[s]       = 1'b1;
      done_drive[s]      = 1'b0;
      done_bank[s]       = 0;
      credit_mode[s]     = 1;
      credit_target[s]   = 12;
      credit_directed[s] = 0;
      credit_drive[s]    = 1'b0;
      credit_taken[s]    = 1'b0;
      credit_counting[s] = 1'b0;
      credit_counted[s]  = 1'b0;
      credit_count[s]    = 0;
      credit_dropped[s]  = 0;
      flush_count[s]     = 0;
      flush_previous[s]  = 1'b0;
      flush_cycle[s]     = -1;
      beat_low[s]        = '0;
      beat_waiting[s]    = 1'b0;
      rate_previous[s]   = -1;
      rate_cycles[s]     = 0;
      rate_lines[s]      = 0;
      rate_run[s]        = 0;
      sweep_previous[s]  = -1;
      sweep_backlog[s]   = 1'b0;
      sweep_cycles[s]    = 0;
      sweep_lines[s]     = 0;
      sweep_ingest[s]    = 0;
      sweep_forward[s]   = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        blacklist_at[s][bank] = -100;
        done_due[s][bank]     = -1;
        done_sent_at[s][bank] = -100;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      flush_allowed[c]  = 1'b0;
      phy_fall_edge[c]  = -1;
      phy_enter_at[c]   = 0.0;
      phy_enter_edges[c] = 0;
      phy_release_at[c] = 0.0;
      phy_in_reset[c]   = 1'b1;
    end
  end

  // ===================================================================
  // Core domain: sample, check, then plan the next inputs
  // ===================================================================
  always @(posedge core_clk) begin : core_side
    bit reset_acting;
    reset_acting = checks_on && !core_sync3 && core_run_q;
    if (core_sync3 && !core_run_q) begin
      core_start_cycle = cycle;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (flush_allowed[c] && $realtime > phy_enter_at[c]) begin
        phy_enter_edges[c]++;
      end
    end

    if (checks_on) begin
      check_core_outputs();
      sample_host();
      sample_forward();
      for (int s = 0; s < SUBCHANNELS; s++) begin
        sample_scheduler(s);
      end
      count_pair_cycles();
    end
    if (reset_acting) begin
      core_reset_acts();
    end
    for (int s = 0; s < SUBCHANNELS; s++) begin
      scoreboard.holds[s].step(cycle);
    end

    plan_host();
    plan_forward();
    for (int s = 0; s < SUBCHANNELS; s++) begin
      plan_scheduler(s);
    end

    core_sync1   <= rst_core_n;
    core_sync2   <= core_sync1;
    core_sync3   <= core_sync2;
    core_early_q <= core_sync2;
    core_run_q   <= core_sync3;
    core_run_qq  <= core_run_q;
    cycle        <= cycle + 1;
  end

  // Inputs change half a cycle after the edge that planned them
  always @(negedge core_clk) begin : core_drive
    host_valid <= host_offer;
    if (host_offer) begin
      host_addr <= host_offer_addr;
      host_data <= host_offer_data;
    end else begin
      host_addr <= {$urandom, $urandom};
      host_data <= {16{$urandom}};
    end

    fwd_req_valid <= fwd_offer;
    fwd_req_addr  <= fwd_offer ? fwd_offer_addr : {$urandom, $urandom};

    for (int s = 0; s < SUBCHANNELS; s++) begin
      sch_act_valid[s]                          <= act_drive[s];
      sch_act_bank[s*BANK_BITS +: BANK_BITS]    <= act_drive[s] ? act_current[s].bank[4:0] : 5'($urandom);
      sch_act_row[s*ROW_BITS +: ROW_BITS]       <= act_drive[s] ? act_current[s].row[17:0] : 18'($urandom);
      sch_rfm_done_valid[s]                     <= done_drive[s];
      sch_rfm_done_bank[s*BANK_BITS +: BANK_BITS] <= done_drive[s] ? done_bank[s][4:0] : 5'($urandom);
      sch_drain_credit[s]                       <= credit_drive[s];
    end
  end

  // -------------------------------------------------------------------
  // Outputs fixed by reset
  // -------------------------------------------------------------------
  task automatic check_core_outputs();
    // Ready falls after edge 3 of a reset and may rise after edge 5 of its release
    if ((!core_early_q || !core_run_qq) && (host_ready || fwd_req_ready)) begin
      fail($sformatf("ready high while the core logic is entering, in or leaving reset (host %b, forward %b)",
                     host_ready, fwd_req_ready));
    end
    if (core_start_cycle >= 0 && cycle == core_start_cycle + WQ_DEPTH_DEFAULT / 2 + 13 && !host_ready) begin
      fail($sformatf("host_ready still low %0d cycles after the core logic left reset",
                     WQ_DEPTH_DEFAULT / 2 + 12));
    end
    if (core_start_cycle >= 0 && cycle > core_start_cycle + 40 && cycle > last_accept_cycle + 32 &&
        core_sync3 && !fwd_req_ready) begin
      fail("fwd_req_ready low with no host writes");
    end
    if (!core_run_q) begin
      if (fwd_rsp_valid || sch_drain_valid != '0 || sch_drain_flush != '0 || sch_rfm_req != '0) begin
        fail("core outputs active while the core logic is in reset");
      end
    end
  endtask

  task automatic core_reset_acts();
    scoreboard.core_reset(cycle);
    fwd_outstanding.delete();
    for (int s = 0; s < SUBCHANNELS; s++) begin
      tracking[s]       = 1'b0;
      mode[s]           = MODE_NONE;
      credit_count[s]    = 0;
      credit_dropped[s]  = 0;
      credit_taken[s]    = 1'b0;
      credit_counting[s] = 1'b0;
      credit_counted[s]  = 1'b0;
      scoreboard.holds[s].min_interval = MIN_INTERVAL_RESET;
      for (int bank = 0; bank < BANKS; bank++) begin
        done_due[s][bank] = -1;
      end
      done_directed[s].delete();
    end
  endtask

  // -------------------------------------------------------------------
  // Host port
  // -------------------------------------------------------------------
  task automatic sample_host();
    if (host_valid) begin
      host_offered++;
      if (!host_ready) begin
        host_stalls++;
      end
    end
    if (host_valid && host_ready) begin
      scoreboard.host_write(host_addr, host_data, cycle);
      host_accepted++;
      last_accept_cycle = cycle;
      last_host_key     = key_of(host_addr);
      sub_write_cycle[key_subchannel(last_host_key)].push_back(cycle);
      if (sub_write_cycle[key_subchannel(last_host_key)].size() > 32) begin
        void'(sub_write_cycle[key_subchannel(last_host_key)].pop_front());
      end
      if (sweep_window) begin
        sweep_ingest[key_subchannel(last_host_key)]++;
      end
      if (pair_sub >= 0 && key_subchannel(last_host_key) == pair_sub) begin
        pair_taken[cycle + 1] = 1'b1;
      end
      recent_addr.push_back(host_addr);
      if (recent_addr.size() > 128) begin
        void'(recent_addr.pop_front());
      end
      host_offer = 1'b0;
    end
  endtask

  function automatic host_addr_t hot_line(int unsigned s, int unsigned index);
    return make_addr(s, (index * 7 + s) % BANKS, 1000 + index % 5, index * 3 + 1, $urandom);
  endfunction

  function automatic host_addr_t fresh_line(int unsigned s);
    host_fresh++;
    return make_addr(s, $urandom % BANKS, 2000 + (host_fresh * 97) % 200000, $urandom, $urandom);
  endfunction

  task automatic plan_host();
    host_addr_t addr;
    int unsigned s;
    if (host_offer) begin
      return;
    end
    if (host_timed.size() != 0 && host_timed[0].clock_edge <= cycle + 1) begin
      addr = host_timed.pop_front().addr;
    end else if (host_directed.size() != 0) begin
      addr = host_directed.pop_front();
    end else if (pair_sub >= 0) begin
      if (!pair_write(addr)) begin
        return;
      end
    end else if (host_rate > 0 && ($urandom % 100) < host_rate && host_mask != '0) begin
      if (host_spread) begin
        do begin
          host_round = (host_round + 1) % SUBCHANNELS;
        end while (!host_mask[host_round]);
        s = host_round;
      end else begin
        do begin
          s = $urandom % SUBCHANNELS;
        end while (!host_mask[s]);
      end
      if (host_hot_lines == 0 || ($urandom % 100) < host_fresh_rate) begin
        addr = fresh_line(s);
      end else begin
        addr = hot_line(s, $urandom % host_hot_lines);
      end
    end else begin
      return;
    end
    host_offer      = 1'b1;
    host_offer_addr = addr;
    host_offer_data = make_line(scoreboard.next_serial());
  endtask

  // Rewrites of the youngest queued lines of the loaded subchannel. New
  // lines take their place for a while after each PHY reset, because a
  // rewrite at every edge can hold a completion and with it the flush.
  // Returns 0 when there is nothing to offer.
  function automatic bit pair_write(output host_addr_t addr);
    int         channel;
    int         live;
    bit         fresh;
    host_addr_t candidates[$];
    channel = pair_sub / 2;
    fresh   = $realtime >= phy_release_at[channel] &&
              $realtime < phy_release_at[channel] + PAIR_FRESH_CYCLES * core_period;
    if (!fresh) begin
      for (int index = pair_lines.size() - 1; index >= 0 && index >= pair_lines.size() - PAIR_YOUNGEST; index--) begin
        if (scoreboard.queued[pair_sub].exists(key_of(pair_lines[index]))) begin
          candidates.push_back(pair_lines[index]);
        end
      end
      if (candidates.size() != 0) begin
        addr = candidates[$urandom % candidates.size()];
        addr[5:0] = $urandom;
        return 1'b1;
      end
    end
    live = scoreboard.queued_count(pair_sub) + scoreboard.in_flight[pair_sub].size();
    if (live >= PAIR_ROOM) begin
      return 1'b0;
    end
    addr = fresh_line(pair_sub);
    pair_lines.push_back(addr);
    return 1'b1;
  endfunction

  // Cycles of the loaded pool pair that no ingest write or forward read
  // took, each of which could serve one drain read. An ingest write taken
  // at edge A takes the pair at A + 1, and a forward hit sampled at edge
  // R was read at R - 3, so each cycle is judged three edges later.
  task automatic count_pair_cycles();
    if (pair_sub < 0 || pair_judged < 0 || cycle - 3 < pair_judged) begin
      return;
    end
    if (!pair_taken.exists(cycle - 3)) begin
      pair_free++;
    end else begin
      pair_taken.delete(cycle - 3);
    end
  endtask

  // -------------------------------------------------------------------
  // Forward requester
  // -------------------------------------------------------------------
  task automatic sample_forward();
    request_t request;
    if (fwd_req_valid && fwd_req_ready) begin
      request.key   = key_of(fwd_req_addr);
      request.cycle = cycle;
      request.at    = $realtime;
      fwd_outstanding.push_back(request);
      fwd_accepted++;
      if (key_subchannel(request.key) == trace_sub) begin
        $display("trace %0d: forward request %s", cycle, key_text(request.key));
      end
      if (host_valid && host_ready && key_of(host_addr) == request.key) begin
        same_cycle_cases++;
      end
      fwd_offer = 1'b0;
    end
    if (fwd_rsp_valid) begin
      if (fwd_outstanding.size() == 0) begin
        fail("forward response with no request outstanding");
      end else begin
        request = fwd_outstanding.pop_front();
        if (fwd_calibrated && cycle < response_due(request.cycle)) begin
          fail($sformatf("forward response sampled at cycle %0d for the request of cycle %0d, L_F is %0d", cycle,
                         request.cycle, scoreboard.forward_latency));
        end
        fwd_last_late     = cycle > response_due(request.cycle);
        fwd_last_response = cycle;
        if (key_subchannel(request.key) == trace_sub) begin
          $display("trace %0d: forward response %0d data of write %0d for request of cycle %0d",
                   cycle, fwd_rsp_hit, line_sequence(fwd_rsp_data), request.cycle);
        end
        scoreboard.forward_response(request.key, request.cycle, request.at, fwd_rsp_hit, fwd_rsp_data);
        if (sweep_window && fwd_rsp_hit) begin
          sweep_forward[key_subchannel(request.key)]++;
        end
        if (pair_sub >= 0 && fwd_rsp_hit && key_subchannel(request.key) == pair_sub) begin
          pair_taken[cycle - 3] = 1'b1;
        end
      end
    end
    if (fwd_outstanding.size() != 0) begin
      check_forward_latency(fwd_outstanding[0]);
    end

    // Pairing is lost after a missing response, so the run stops
    if (fwd_outstanding.size() != 0 && cycle - fwd_outstanding[0].cycle > FORWARD_TIMEOUT) begin
      fail($sformatf("forward request of cycle %0d for %s has no response after %0d cycles",
                     fwd_outstanding[0].cycle, key_text(fwd_outstanding[0].key), FORWARD_TIMEOUT));
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endtask

  // A response is registered L_F edges after its request and sampled one
  // edge later. It is later only when its pool read is refused, behind a
  // host write to its subchannel taken at the edge before the earliest
  // issue (L_F - 3 edges after the request) or later, or behind a late
  // response before it. Judged at the edge where the oldest request is due.
  function automatic longint response_due(longint request_cycle);
    return request_cycle + scoreboard.forward_latency + 1;
  endfunction

  function automatic bit ingest_near(int unsigned s, longint first, longint last);
    foreach (sub_write_cycle[s][index]) begin
      if (sub_write_cycle[s][index] >= first && sub_write_cycle[s][index] <= last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_forward_latency(request_t request);
    longint due;
    if (!fwd_calibrated) begin
      return;
    end
    due = response_due(request.cycle);
    if (cycle != due) begin
      return;
    end
    if (fwd_last_late && fwd_last_response >= request.cycle) begin
      return;
    end
    if (ingest_near(key_subchannel(request.key), request.cycle + scoreboard.forward_latency - 3, due)) begin
      return;
    end
    fail($sformatf("forward response for the request of cycle %0d not sampled at cycle %0d", request.cycle, due));
  endtask

  task automatic plan_forward();
    host_addr_t addr;
    int unsigned pick;
    if (fwd_offer) begin
      return;
    end
    if (fwd_directed.size() != 0) begin
      addr = fwd_directed.pop_front();
    end else if (pair_sub >= 0 && pair_lines.size() != 0) begin
      addr = pair_lines[$urandom % pair_lines.size()];
      addr[5:0] = $urandom;
    end else if (fwd_queued && fwd_rate > 0 && ($urandom % 100) < fwd_rate) begin
      if (!random_queued_line(addr)) begin
        return;
      end
    end else if (fwd_rate > 0 && ($urandom % 100) < fwd_rate) begin
      pick = $urandom % 100;
      if (pick < 60 && recent_addr.size() != 0) begin
        addr = recent_addr[recent_addr.size() - 1 - ($urandom % recent_addr.size())];
        addr[5:0] = $urandom;
      end else if (pick < 85) begin
        addr = hot_line($urandom % SUBCHANNELS, $urandom % (host_hot_lines == 0 ? 32 : host_hot_lines));
      end else begin
        addr = make_addr($urandom % SUBCHANNELS, $urandom % BANKS, 250000 + $urandom % 1000,
                         $urandom, $urandom);
      end
    end else begin
      return;
    end
    fwd_offer      = 1'b1;
    fwd_offer_addr = addr;
  endtask

  // A queued line of a random subchannel, or none when its queue is empty
  function automatic bit random_queued_line(output host_addr_t addr);
    int s;
    int chosen;
    int index;
    s = $urandom % SUBCHANNELS;
    if (scoreboard.queued[s].num() == 0) begin
      return 1'b0;
    end
    chosen = $urandom % scoreboard.queued[s].num();
    index  = 0;
    foreach (scoreboard.queued[s][key]) begin
      if (index == chosen) begin
        addr = {key, 6'($urandom)};
        return 1'b1;
      end
      index++;
    end
    return 1'b0;
  endfunction

  // -------------------------------------------------------------------
  // Scheduler, one subchannel
  // -------------------------------------------------------------------
  task automatic sample_scheduler(int s);
    logic [BANKS-1:0] rfm;
    line_key_t        key;
    int               channel;
    int               blacklist;

    channel = s / 2;
    rfm     = sch_rfm_req[s*BANKS +: BANKS];

    if (s == trace_sub) begin
      trace_scheduler(s, rfm);
    end

    // RFM requests against the model, every cycle
    if (scoreboard.holds[s].trusted(cycle) && rfm !== scoreboard.holds[s].pending) begin
      fail($sformatf("subchannel %0d sch_rfm_req %h, expected %h", s, rfm, scoreboard.holds[s].pending));
    end

    // Each announced line leaves within a liveness bound
    if (scoreboard.in_flight[s].size() != 0 && !scoreboard.in_flight[s][0].old && !flush_allowed[channel] &&
        cycle - scoreboard.in_flight[s][0].notice_cycle > LINE_TIMEOUT) begin
      fail($sformatf("subchannel %0d: the line of the drain notice at cycle %0d has not left after %0d cycles",
                     s, scoreboard.in_flight[s][0].notice_cycle, LINE_TIMEOUT));
      scoreboard.in_flight[s][0].notice_cycle = cycle;
    end

    // A certainly ready entry on an idle subchannel is picked at once, and
    // a pick two edges ago would be announced now
    if (!sch_drain_valid[s] && core_run_q && core_run_qq) begin
      wdb_tb_entry missed;
      missed = scoreboard.certain_pick(s, cycle - 2, credit_count[s],
                               !phy_in_reset[channel] && !flush_allowed[channel] &&
                               $realtime > phy_release_at[channel] + 200.0);
      if (missed != null) begin
        fail($sformatf("subchannel %0d: write %0d (%s) was ready with a credit at cycle %0d but not picked",
                       s, missed.age, key_text(missed.key), cycle - 2));
      end
    end

    // Drain notice
    if (sch_drain_valid[s]) begin
      key = drain_key(s, sch_drain_bank[s*BANK_BITS +: BANK_BITS], sch_drain_row[s*ROW_BITS +: ROW_BITS],
                      sch_drain_column[s*COLUMN_BITS +: COLUMN_BITS]);
      if (credit_count[s] == 0) begin
        fail($sformatf("subchannel %0d drain notice at cycle %0d without a drain credit", s, cycle));
      end else begin
        credit_count[s]--;
      end
      if (flush_cycle[s] >= 0 && (phy_in_reset[channel] ||
          $realtime < phy_release_at[channel] + 4 * PHY_PERIOD)) begin
        fail($sformatf("subchannel %0d drain notice at cycle %0d while its PHY side is in reset", s, cycle));
      end
      notice_log_cycle[s].push_back(cycle);
      notice_log_key[s].push_back(key);
      scoreboard.drain_notice(s, key, cycle);
      scoreboard.mark_backlog(s, scoreboard.pick_of_notice(cycle), credit_count[s] > 0);
    end

    // Flush pulse
    if (sch_drain_flush[s]) begin
      if (flush_previous[s]) begin
        fail($sformatf("subchannel %0d sch_drain_flush high for more than one cycle", s));
      end
      if (!flush_allowed[channel]) begin
        fail($sformatf("subchannel %0d sch_drain_flush with no PHY reset", s));
      end else if (cycle > phy_fall_edge[channel] + 24) begin
        fail($sformatf("subchannel %0d sch_drain_flush %0d cycles after rst_phy_n fell", s,
                       cycle - phy_fall_edge[channel] + 1));
      end else if (phy_enter_edges[channel] < FLUSH_EDGES_MIN + 1) begin
        fail($sformatf("subchannel %0d sch_drain_flush loaded at core edge %0d after the PHY side entered reset, not before edge %0d",
                       s, phy_enter_edges[channel] - 1, FLUSH_EDGES_MIN));
      end
      flush_count[s]++;
      flush_cycle[s] = cycle;
      scoreboard.drain_flush(s, cycle);
    end
    flush_previous[s] = sch_drain_flush[s];

    // Inputs taken only while the partition's core side runs
    if (core_sync3) begin
      if (act_drive[s] && sch_act_valid[s]) begin
        blacklist = act_current[s].expect_blacklist;
        if (blacklist < 0) begin
          blacklist = tracking[s] && mode[s] == MODE_ALL;
        end
        if (blacklist != 0) begin
          scoreboard.holds[s].blacklisting(cycle, act_current[s].bank, act_current[s].row, act_current[s].action);
          blacklist_at[s][act_current[s].bank] = cycle;
        end
      end
      if (done_drive[s] && sch_rfm_done_valid[s]) begin
        scoreboard.holds[s].done(cycle, done_bank[s]);
        done_sent_at[s][done_bank[s]] = cycle;
      end
    end

    // A credit taken at edge 1 is counted at edge 2, after that edge's
    // pick. The bench applies it at edge 4, where the notice of that pick
    // has just been sampled, so credit_count is what a pick two edges ago
    // saw.
    if (credit_counted[s]) begin
      if (credit_count[s] == DRAIN_CREDIT_MAX) begin
        credit_dropped[s]++;
      end else begin
        credit_count[s]++;
      end
    end
    credit_counted[s]  = credit_counting[s];
    credit_counting[s] = credit_taken[s];
    credit_taken[s]    = core_sync3 && credit_drive[s] && sch_drain_credit[s];
    if (act_drive[s]) begin
      act_last[s] = cycle;
    end

    // Dones for requests seen at the port
    for (int bank = 0; bank < BANKS; bank++) begin
      if (done_auto[s] && rfm[bank] && done_due[s][bank] < 0 && cycle - done_sent_at[s][bank] > 12) begin
        done_due[s][bank] = cycle + done_delay_min + $urandom % (done_delay_max - done_delay_min + 1);
      end
    end
  endtask

  logic [BANKS-1:0] trace_rfm_last;

  task automatic trace_scheduler(int s, logic [BANKS-1:0] rfm);
    if (rfm != trace_rfm_last) begin
      $display("trace %0d: sch_rfm_req %h (model %h)", cycle, rfm, scoreboard.holds[s].pending);
    end
    trace_rfm_last = rfm;
    if (sch_act_valid[s]) begin
      $display("trace %0d: notice bank %0d row %0d", cycle, sch_act_bank[s*BANK_BITS +: BANK_BITS],
               sch_act_row[s*ROW_BITS +: ROW_BITS]);
    end
    if (sch_rfm_done_valid[s]) begin
      $display("trace %0d: done bank %0d", cycle, sch_rfm_done_bank[s*BANK_BITS +: BANK_BITS]);
    end
    if (sch_drain_credit[s]) begin
      $display("trace %0d: credit", cycle);
    end
    if (sch_drain_valid[s]) begin
      $display("trace %0d: drain notice bank %0d row %0d column %0d", cycle,
               sch_drain_bank[s*BANK_BITS +: BANK_BITS], sch_drain_row[s*ROW_BITS +: ROW_BITS],
               sch_drain_column[s*COLUMN_BITS +: COLUMN_BITS]);
    end
    if (sch_drain_flush[s]) begin
      $display("trace %0d: flush", cycle);
    end
    if (host_valid && host_ready && key_subchannel(key_of(host_addr)) == s) begin
      $display("trace %0d: host write %0d to %s", cycle, scoreboard.next_serial() - 1, key_text(key_of(host_addr)));
    end
  endtask

  task automatic plan_scheduler(int s);
    // Activation notice, at most one every two cycles
    act_drive[s] = 1'b0;
    if (act_last[s] < cycle) begin
      if (act_timed[s].size() != 0 && act_timed[s][0].clock_edge <= cycle + 1) begin
        act_current[s] = act_timed[s].pop_front();
        act_drive[s]   = 1'b1;
      end else if (act_timed[s].size() == 0 && act_rate[s] > 0 && ($urandom % 100) < act_rate[s]) begin
        timed_act_t notice;
        notice.clock_edge             = cycle + 1;
        notice.bank             = $urandom % act_banks[s];
        notice.row              = $urandom % act_rows[s];
        notice.expect_blacklist = -1;
        notice.action           = -1;
        // Keep a blacklisting clear of a done of its bank
        if (done_due[s][notice.bank] < 0 && cycle + 1 - done_sent_at[s][notice.bank] >= 8) begin
          act_current[s] = notice;
          act_drive[s]   = 1'b1;
        end
      end
    end

    // Refresh-management done, one per cycle
    done_drive[s] = 1'b0;
    if (done_timed[s].size() != 0 && done_timed[s][0].clock_edge <= cycle + 1) begin
      done_bank[s]  = done_timed[s].pop_front().bank;
      done_drive[s] = 1'b1;
    end else if (done_directed[s].size() != 0) begin
      done_bank[s]  = done_directed[s].pop_front();
      done_drive[s] = 1'b1;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (done_due[s][bank] >= 0 && done_due[s][bank] <= cycle + 1 &&
            cycle + 1 - blacklist_at[s][bank] >= 7) begin
          done_bank[s]      = bank;
          done_drive[s]     = 1'b1;
          done_due[s][bank] = -1;
          break;
        end
      end
    end

    // Drain credits
    credit_drive[s] = 1'b0;
    if (credit_timed[s].size() != 0 && credit_timed[s][0] <= cycle + 1) begin
      void'(credit_timed[s].pop_front());
      credit_drive[s] = 1'b1;
    end else if (credit_directed[s] > 0) begin
      credit_directed[s]--;
      credit_drive[s] = 1'b1;
    end else if (credit_mode[s] == 1 && core_sync3 &&
                 credit_count[s] + credit_taken[s] + credit_counting[s] + credit_counted[s] < credit_target[s]) begin
      credit_drive[s] = 1'b1;
    end
    if (boundary_probe) begin
      boundary_credits(s);
    end
  endtask

  // Credits and dones aimed at the last edge in reset and the first out
  task automatic boundary_credits(int s);
    if (core_sync1 && !core_sync2 && !core_sync3) begin
      if (s == 6) begin
        credit_drive[s] = 1'b1;
      end
      if (s == 4) begin
        done_drive[s] = 1'b1;
        done_bank[s]  = 3;
      end
    end
    if (core_sync2 && !core_sync3) begin
      if (s == 6) begin
        credit_drive[s] = 1'b1;
      end
      if (s == 5) begin
        done_drive[s] = 1'b1;
        done_bank[s]  = 3;
      end
    end
  endtask

  // ===================================================================
  // PHY side: ECC and DFI stage of each subchannel
  // ===================================================================
  for (genvar c = 0; c < CHANNELS; c++) begin : g_phy_side
    logic   sync1      = 1'b0;
    logic   sync2      = 1'b0;
    logic   sync3      = 1'b0;
    logic   run_q      = 1'b0;
    longint phy_count  = 0;

    always @(posedge phy_clk[c]) begin
      if (checks_on) begin
        for (int lane = 0; lane < 2; lane++) begin
          phy_sample(2 * c + lane, c, run_q, phy_count);
        end
      end
      phy_count <= phy_count + 1;
      sync1     <= rst_phy_n[c];
      sync2     <= sync1;
      sync3     <= sync2;
      run_q     <= sync3;
    end
  end

  // Drain beats of one subchannel; run is the PHY side's reset view one
  // edge ago, so a register reset at that edge reads low now.
  task automatic phy_sample(int s, int c, logic run, longint phy_count);
    logic [BEAT_BITS-1:0] beat;
    beat = drain_data[s*BEAT_BITS +: BEAT_BITS];
    if (!run && drain_valid[s]) begin
      fail($sformatf("subchannel %0d drain_valid high while its PHY side is in reset", s));
    end
    if (drain_valid[s]) begin
      if (beat_waiting[s]) begin
        beat_waiting[s] = 1'b0;
        scoreboard.drain_line(s, {beat, beat_low[s]});
      end else begin
        beat_waiting[s] = 1'b1;
        beat_low[s]     = beat;
        measure_rate(s, phy_count);
        measure_sweep(s, phy_count);
      end
    end else if (beat_waiting[s]) begin
      beat_waiting[s] = 1'b0;
      if (!flush_allowed[c]) begin
        fail($sformatf("subchannel %0d drain_ carried half a line", s));
      end
    end
  endtask

  // The first lines of a backlog fill the PHY FIFO and are not counted
  task automatic measure_rate(int s, longint phy_count);
    if (!rate_window || scoreboard.queued_count(s) < BACKLOG_MIN) begin
      rate_previous[s] = -1;
      rate_run[s]      = 0;
      return;
    end
    rate_run[s]++;
    if (rate_previous[s] >= 0 && rate_run[s] > 4) begin
      if (s == trace_sub && phy_count - rate_previous[s] != 2) begin
        $display("trace %0d: line %0d PHY cycles after the previous, %0d queued", cycle,
                 phy_count - rate_previous[s], scoreboard.queued_count(s));
      end
      rate_cycles[s] += phy_count - rate_previous[s];
      rate_lines[s]++;
    end
    rate_previous[s] = phy_count;
  endtask

  // Spacing of two line starts, counted when both lines were picked
  // with a ready line and a credit left behind
  task automatic measure_sweep(int s, longint phy_count);
    bit backlog;
    backlog = scoreboard.in_flight[s].size() != 0 && scoreboard.in_flight[s][0].backlog;
    if (sweep_window && sweep_previous[s] >= 0 && sweep_backlog[s] && backlog) begin
      if (s == trace_sub && phy_count - sweep_previous[s] != 2) begin
        $display("trace %0d: line %0d PHY cycles after the previous, both picked with a backlog", cycle,
                 phy_count - sweep_previous[s]);
      end
      sweep_cycles[s] += phy_count - sweep_previous[s];
      sweep_lines[s]++;
    end
    sweep_previous[s] = sweep_window ? phy_count : -1;
    sweep_backlog[s]  = backlog;
  endtask

  // ===================================================================
  // Ring master
  // ===================================================================
  always @(posedge ring_clk) begin : ring_side
    if (checks_on) begin
      if (!ring_run_q && ring_out_valid) begin
        fail("ring_out_valid high while the ring is in reset");
      end
      if (!ring_out_valid && ring_bytes.size() != 0 && ring_run_q) begin
        fail("ring_out_ frame with an idle cycle between its bytes");
        ring_bytes.delete();
      end
      if (ring_out_valid) begin
        ring_bytes.push_back(ring_out_data);
        if (ring_bytes.size() == RING_FRAME_BYTES) begin
          logic [79:0] frame;
          for (int index = 0; index < RING_FRAME_BYTES; index++) begin
            frame[8*index +: 8] = ring_bytes[index];
          end
          ring_frames.push_back(frame);
          ring_bytes.delete();
        end
      end
    end
    if (!rst_ring_n) begin
      ring_bytes.delete();
    end
    ring_sync1 <= rst_ring_n;
    ring_sync2 <= ring_sync1;
    ring_sync3 <= ring_sync2;
    ring_run_q <= ring_sync3;
  end

  task automatic ring_send(input logic [79:0] frame, input bit gaps);
    for (int index = 0; index < RING_FRAME_BYTES; index++) begin
      int idle;
      idle = (gaps && index != 0 && ($urandom % 3 == 0)) ? 1 + $urandom % 2 : 0;
      repeat (idle) begin
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data  <= $urandom;
      end
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= frame[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= $urandom;
  endtask

  // Half of the frames go without idle bytes, and these must come back
  // within 200 ring cycles of their first byte.
  task automatic ring_transfer(input logic [79:0] frame, output logic [79:0] reply, output bit ok);
    bit gaps;
    int elapsed;
    ring_frames.delete();
    ring_aborted = 1'b0;
    gaps = $urandom % 2;
    ring_send(frame, gaps);
    elapsed = RING_FRAME_BYTES;
    ok = 1'b0;
    for (int wait_cycles = 0; wait_cycles < ring_timeout_cycles; wait_cycles++) begin
      @(posedge ring_clk);
      #0.01;
      elapsed++;
      if (ring_frames.size() != 0) begin
        reply = ring_frames.pop_front();
        ok    = 1'b1;
        if (!gaps && elapsed > 201) begin
          fail($sformatf("ring frame %h came back %0d ring cycles after its first byte", frame, elapsed));
        end
        return;
      end
      if (ring_aborted) begin
        return;
      end
    end
    if (!ring_expect_loss) begin
      fail($sformatf("ring frame %h did not come back", frame));
    end
  endtask

  function automatic logic [3:0] node_hop(int node);
    return node < 0 ? 4'd0 : 4'(8 - node);
  endfunction

  function automatic string node_text(int node);
    return node < 0 ? "top" : $sformatf("partition %0d", node);
  endfunction

  // One register access; node -1 is the top. Returns the value read.
  task automatic ring_access(input int node, input logic [3:0] register, input bit write,
                             input logic [63:0] value, input bit expect_refused,
                             output logic [63:0] result);
    logic [79:0] frame;
    logic [79:0] reply;
    logic [7:0]  flags;
    logic [7:0]  expected_flags;
    bit          ok;

    flags = 8'h00;
    flags[write ? RING_FLAG_WRITE : RING_FLAG_READ] = 1'b1;
    frame = {value, flags, node_hop(node), register};
    ring_transfer(frame, reply, ok);
    result = 'x;
    if (!ok) begin
      return;
    end
    expected_flags = flags;
    expected_flags[RING_FLAG_DONE]    = 1'b1;
    expected_flags[RING_FLAG_REFUSED] = expect_refused;
    if (reply[7:0] != {RING_HOP_DONE, register} || reply[15:8] != expected_flags) begin
      fail($sformatf("%s register %0d %s: frame came back as %h, expected header %h%h",
                     node_text(node), register, write ? "write" : "read", reply, expected_flags,
                     {RING_HOP_DONE, register}));
    end
    if (write && reply[79:16] != value) begin
      fail($sformatf("%s register %0d write came back with value %h", node_text(node), register,
                     reply[79:16]));
    end
    result = reply[79:16];
  endtask

  task automatic reg_write(int node, logic [3:0] register, logic [63:0] value, bit expect_refused = 1'b0);
    logic [63:0] unused;
    ring_access(node, register, 1'b1, value, expect_refused, unused);
  endtask

  task automatic reg_read(int node, logic [3:0] register, output logic [63:0] value);
    ring_access(node, register, 1'b0, {$urandom, $urandom}, 1'b0, value);
  endtask

  task automatic reg_expect(int node, logic [3:0] register, logic [63:0] expected);
    logic [63:0] value;
    reg_read(node, register, value);
    if (value !== expected) begin
      fail($sformatf("%s register %0d reads %h, expected %h", node_text(node), register, value, expected));
    end
  endtask

  task automatic expect_free_lines(int expected[SUBCHANNELS]);
    logic [63:0] value;
    reg_read(-1, REG_FREE_LINES, value);
    for (int s = 0; s < SUBCHANNELS; s++) begin
      if (value[7*s +: 7] != 7'(expected[s])) begin
        fail($sformatf("FREE_LINES of subchannel %0d reads %0d, expected %0d", s, value[7*s +: 7],
                       expected[s]));
      end
    end
  endtask

  task automatic expect_all_lines_free();
    int expected[SUBCHANNELS];
    for (int s = 0; s < SUBCHANNELS; s++) begin
      expected[s] = POOL_LINES;
    end
    expect_free_lines(expected);
  endtask

  // Tracker settings of one partition, applied before any notice is sent to it
  task automatic set_tracker(int s, int threshold, int min_interval, bit enable);
    reg_write(s, REG_MIN_INTERVAL, min_interval);
    reg_write(s, REG_THRESHOLD, threshold);
    reg_write(s, REG_CONTROL, enable);
    scoreboard.holds[s].min_interval = min_interval;
    tracking[s] = enable;
    mode[s]     = threshold == 1 ? MODE_ALL : MODE_NONE;
  endtask

  // ===================================================================
  // Sequencing helpers
  // ===================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.01;
  endtask

  task automatic stop_traffic();
    host_rate = 0;
    fwd_rate  = 0;
    for (int s = 0; s < SUBCHANNELS; s++) begin
      act_rate[s] = 0;
    end
  endtask

  task automatic wait_host_idle(int limit = 2000);
    for (int count = 0; count < limit; count++) begin
      if (!host_offer && host_directed.size() == 0 && host_timed.size() == 0 && !host_valid) begin
        return;
      end
      wait_cycles(1);
    end
    fail("host writes still waiting at the port");
  endtask

  function automatic bit drained_all();
    for (int s = 0; s < SUBCHANNELS; s++) begin
      foreach (scoreboard.in_flight[s][index]) begin
        if (!scoreboard.in_flight[s][index].old) begin
          return 1'b0;
        end
      end
    end
    return scoreboard.undrained() == 0 && fwd_outstanding.size() == 0 && !fwd_offer && fwd_directed.size() == 0;
  endfunction

  // Let every write drain, then check that nothing was lost
  task automatic drain_everything(int limit);
    for (int s = 0; s < SUBCHANNELS; s++) begin
      credit_mode[s]   = 1;
      credit_target[s] = 12;
      done_auto[s]     = 1'b1;
    end
    wait_host_idle();
    for (int count = 0; count < limit; count++) begin
      if (drained_all()) begin
        break;
      end
      wait_cycles(1);
    end
    wait_cycles(40);
    scoreboard.final_check();
  endtask

  function automatic longint holds_end();
    longint finish;
    finish = cycle;
    for (int s = 0; s < SUBCHANNELS; s++) begin
      if (scoreboard.holds[s].holds_end() > finish) begin
        finish = scoreboard.holds[s].holds_end();
      end
    end
    return finish;
  endfunction

  task automatic finish_test();
    stop_traffic();
    drain_everything(int'(holds_end() - cycle) + 3000);
    expect_all_lines_free();
    $display("summary: %0d writes, %0d forward requests (%0d hits, %0d after drain, %0d misses), %0d lines returned by flushes, %0d order checks",
             host_accepted, fwd_accepted, scoreboard.forward_hits, scoreboard.forward_hits_after_drain, scoreboard.forward_misses,
             scoreboard.requeued, scoreboard.order_checks);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // All resets asserted together, then released at unrelated phases
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_phy_n  = '0;
    rst_ring_n = 1'b0;
    #(6 * RING_PERIOD);
    checks_on = 1'b1;
    $asserton;
    #(0.37 * RING_PERIOD);
    rst_ring_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      #(0.41 * PHY_PERIOD);
      rst_phy_n[c] = 1'b1;
      phy_release_at[c] = $realtime;
      phy_in_reset[c] = 1'b0;
    end
    @(posedge core_clk);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
    for (int count = 0; count < 200; count++) begin
      wait_cycles(1);
      if (host_ready) begin
        break;
      end
    end
    if (!host_ready) begin
      fail("host_ready did not rise after reset");
    end
    calibrate();
  endtask

  // L_E and L_F measured once on an idle block. A write taken at edge A
  // is picked at A + L_E + 2 and announced at the next edge, which the
  // bench samples at A + L_E + 4. A response registered at B + L_F is
  // sampled at B + L_F + 1.
  task automatic calibrate();
    host_addr_t addr;
    longint     accepted;
    longint     requested;
    int         mark;
    int         measured;
    addr = make_addr(0, 31, 262100, 5);
    scoreboard.core_period = core_period;
    mark = notice_log_key[0].size();
    host_directed.push_back(addr);
    wait_host_idle();
    accepted = last_accept_cycle;
    for (int count = 0; count < 40 && notice_log_key[0].size() == mark; count++) begin
      wait_cycles(1);
    end
    if (notice_log_key[0].size() == mark) begin
      fail("calibration write was not announced");
    end else begin
      measured = notice_log_cycle[0][mark] - accepted - 4;
      $display("measured L_E %0d core cycles", measured);
      if (measured != ENQUEUE_LATENCY) begin
        fail($sformatf("enqueue latency L_E measured as %0d, expected %0d", measured, ENQUEUE_LATENCY));
      end
    end
    wait_cycles(20);
    fwd_directed.push_back(addr);
    while (fwd_directed.size() != 0 || fwd_offer) begin
      wait_cycles(1);
    end
    requested = fwd_outstanding.size() != 0 ? fwd_outstanding[0].cycle : cycle;
    while (fwd_outstanding.size() != 0) begin
      wait_cycles(1);
    end
    measured = fwd_last_response - requested - 1;
    $display("measured L_F %0d core cycles", measured);
    if (measured != FORWARD_LATENCY) begin
      fail($sformatf("forward latency L_F measured as %0d, expected %0d", measured, FORWARD_LATENCY));
    end
    fwd_calibrated = 1'b1;
  endtask

  // ===================================================================
  // Core reset alone
  // ===================================================================
  task automatic pulse_core_reset(real fall_phase, real rise_phase, int length);
    @(posedge core_clk);
    #(fall_phase * core_period);
    rst_core_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(rise_phase * core_period);
    rst_core_n = 1'b1;
  endtask

  // ===================================================================
  // PHY reset alone
  // ===================================================================
  task automatic pulse_phy_reset(int c, real fall_phase, real rise_phase, int length);
    int flushes_before[2];
    flushes_before[0] = flush_count[2*c];
    flushes_before[1] = flush_count[2*c + 1];
    @(posedge phy_clk[c]);
    phy_enter_at[c]    = $realtime + 4 * PHY_PERIOD;
    phy_enter_edges[c] = 0;
    #(fall_phase * PHY_PERIOD);
    flush_allowed[c] = 1'b1;
    phy_in_reset[c]  = 1'b1;
    flush_cycle[2*c]     = -1;
    flush_cycle[2*c + 1] = -1;
    rst_phy_n[c] = 1'b0;
    phy_fall_edge[c] = cycle;
    scoreboard.phy_reset_falls(2 * c, cycle);
    scoreboard.phy_reset_falls(2 * c + 1, cycle);
    repeat (length) @(posedge phy_clk[c]);
    #(rise_phase * PHY_PERIOD);
    rst_phy_n[c] = 1'b1;
    phy_release_at[c] = $realtime;
    phy_in_reset[c] = 1'b0;
    wait_cycles(150);
    flush_allowed[c] = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (flush_count[2*c + lane] != flushes_before[lane] + 1) begin
        fail($sformatf("subchannel %0d gave %0d flush pulses for one PHY reset", 2*c + lane,
                       flush_count[2*c + lane] - flushes_before[lane]));
      end
    end
  endtask

  // ===================================================================
  // Ring reset alone
  // ===================================================================
  task automatic pulse_ring_reset(real fall_phase, real rise_phase, int length);
    @(posedge ring_clk);
    #(fall_phase * RING_PERIOD);
    rst_ring_n = 1'b0;
    ring_aborted = 1'b1;
    repeat (length) @(posedge ring_clk);
    #(rise_phase * RING_PERIOD);
    rst_ring_n = 1'b1;
  endtask

  `include "svendborg_wdb_tb_tests.svh"

  // ===================================================================
  // Main
  // ===================================================================
  initial begin
    // The reset synchronizers have no reset of their own, so in a run from
    // random start values the synchronized resets can read high for the
    // first edges. The design's assertions wait until power_on has held
    // every reset pin low for six ring cycles.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed) && seed == 0) begin
      $display("BENCH FAIL: +seed must not be 0");
      $finish;
    end
    void'($urandom(seed));
    void'($value$plusargs("trace=%d", trace_sub));
    void'($value$plusargs("max_errors=%d", error_limit));
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    wait (scoreboard != null);
    case (test_name)
      "workload":         watchdog_ns = 16000.0;
      "drain_rate":       watchdog_ns = 200000.0;
      "tracker":          watchdog_ns = 45000.0;
      "ring_key":         watchdog_ns = 60000.0;
      "history_overflow": watchdog_ns = 40000.0;
      "reset_phy":        watchdog_ns = 8000.0;
      default:            watchdog_ns = 16000.0;
    endcase
    watchdog_armed = 1'b1;
    case (test_name)
      "workload":         test_workload();
      "drain_rate":       test_drain_rate();
      "tracker":          test_tracker();
      "history_overflow": test_history_overflow();
      "forward":          test_forward();
      "holds_order":      test_holds_order();
      "reset_core":       test_reset_core();
      "reset_phy":        test_reset_phy();
      "reset_phy_reads":  test_reset_phy_reads();
      "reset_ring":       test_reset_ring();
      "ring_key":         test_ring_key();
      "full_port":        test_full_port();
      "epochs":           test_epochs();
      default: begin
        $display("BENCH FAIL: unknown test '%s'", test_name);
        $finish;
      end
    endcase
  end

  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog expired at %0.1f ns in test %s", $realtime, test_name);
    $finish;
  end

endmodule
