// =====================================================================
// svendborg_wdb_tb_tests.svh
// Test sequences of the top-level testbench
// =====================================================================

  // ===================================================================
  // Helpers
  // ===================================================================
  task automatic add_timed_write(longint clock_edge, host_addr_t addr);
    timed_write_t entry;
    int position;
    entry.clock_edge = clock_edge;
    entry.addr = addr;
    position = host_timed.size();
    while (position > 0 && host_timed[position - 1].clock_edge > clock_edge) begin
      position--;
    end
    host_timed.insert(position, entry);
  endtask

  task automatic add_notice(int s, longint clock_edge, int bank, int row, int expect_blacklist = -1,
                            int action = -1);
    timed_act_t entry;
    entry.clock_edge             = clock_edge;
    entry.bank             = bank;
    entry.row              = row;
    entry.expect_blacklist = expect_blacklist;
    entry.action           = action;
    act_timed[s].push_back(entry);
  endtask

  task automatic add_done(int s, longint clock_edge, int bank);
    timed_act_t entry;
    entry.clock_edge = clock_edge;
    entry.bank       = bank;
    done_timed[s].push_back(entry);
  endtask

  task automatic wait_until_cycle(longint clock_edge);
    while (cycle < clock_edge) begin
      wait_cycles(1);
    end
  endtask

  task automatic wait_notices_sent(int s);
    while (act_timed[s].size() != 0) begin
      wait_cycles(1);
    end
  endtask

  task automatic set_credits(int mode_value, int target = 12);
    for (int s = 0; s < SUBCHANNELS; s++) begin
      credit_mode[s]   = mode_value;
      credit_target[s] = target;
    end
  endtask

  // Index of the next drain notice that a subchannel will log
  function automatic int notice_mark(int s);
    return notice_log_key[s].size();
  endfunction

  task automatic expect_notice_order(int s, int mark, line_key_t expected[$], string what);
    for (int index = 0; index < expected.size(); index++) begin
      if (mark + index >= notice_log_key[s].size()) begin
        fail($sformatf("%s: only %0d of %0d drain notices came", what, index, expected.size()));
        return;
      end
      if (notice_log_key[s][mark + index] != expected[index]) begin
        fail($sformatf("%s: drain notice %0d was %s, expected %s", what, index,
                       key_text(notice_log_key[s][mark + index]), key_text(expected[index])));
        return;
      end
    end
  endtask

  // First drain notice of a line after a log position, or -1
  function automatic longint first_notice(int s, line_key_t key, int mark = 0);
    for (int index = mark; index < notice_log_key[s].size(); index++) begin
      if (notice_log_key[s][index] == key) begin
        return notice_log_cycle[s][index];
      end
    end
    return -1;
  endfunction

  // Stop the credits of one subchannel and spend what the partition holds
  task automatic use_up_credits(int s);
    credit_mode[s]     = 0;
    credit_directed[s] = 0;
    while (credit_drive[s] || credit_taken[s] || credit_counting[s] || credit_counted[s]) begin
      wait_cycles(1);
    end
    for (int count = credit_count[s]; count > 0; count--) begin
      host_directed.push_back(fresh_line(s));
    end
    wait_host_idle();
    wait_queue_quiet(s);
    if (credit_count[s] != 0) begin
      fail($sformatf("bench: subchannel %0d still holds %0d credits", s, credit_count[s]));
    end
  endtask

  task automatic wait_queue_quiet(int s, int limit = 400);
    for (int count = 0; count < limit; count++) begin
      if (scoreboard.in_flight[s].size() == 0 && !host_offer && host_directed.size() == 0) begin
        wait_cycles(8);
        return;
      end
      wait_cycles(1);
    end
    fail($sformatf("subchannel %0d did not settle", s));
  endtask

  // ===================================================================
  // workload: sustained traffic on every unit, throughput figures
  // ===================================================================
  bit background_done = 1'b0;

  task automatic enable_background_tracking();
    for (int s = 1; s < SUBCHANNELS; s++) begin
      reg_write(s, REG_CONTROL, 1);
      tracking[s] = 1'b1;
    end
    background_done = 1'b1;
  endtask

  task automatic test_workload();
    longint offered_start;
    longint accepted_start;
    real    ingest;
    real    drain;
    real    worst;

    power_on();
    set_tracker(0, 1, 64, 1'b1);
    set_credits(1, 12);
    done_delay_min = 10;
    done_delay_max = 40;

    host_rate       = 100;
    host_spread     = 1'b1;
    host_hot_lines  = 48;
    host_fresh_rate = 50;
    fwd_rate        = 40;
    act_rate[0]     = 4;
    act_rows[0]     = 16;
    for (int s = 1; s < SUBCHANNELS; s++) begin
      act_rate[s] = 100;
      act_rows[s] = 4096;
    end
    fork
      enable_background_tracking();
    join_none

    // Ingest with the traffic spread over the subchannels
    wait_cycles(300);
    offered_start  = host_offered;
    accepted_start = host_accepted;
    wait_cycles(3000);
    ingest = real'(host_offered - offered_start) / real'(host_accepted - accepted_start);

    // Drain with a backlog on every subchannel
    act_rate[0] = 0;
    wait (background_done);
    wait_until_cycle(holds_end() + 60);
    host_fresh_rate = 100;
    for (int round = 0; round < 3; round++) begin
      int stalled;
      set_credits(0);
      stalled = 0;
      for (int count = 0; count < 800 && stalled < 30; count++) begin
        wait_cycles(1);
        stalled = host_valid && !host_ready ? stalled + 1 : 0;
      end
      rate_window = 1'b1;
      set_credits(1, DRAIN_CREDIT_MAX);
      for (int count = 0; count < 800; count++) begin
        bit backlog;
        wait_cycles(1);
        backlog = 1'b0;
        for (int s = 0; s < SUBCHANNELS; s++) begin
          if (scoreboard.queued_count(s) >= BACKLOG_MIN) begin
            backlog = 1'b1;
          end
        end
        if (!backlog) begin
          break;
        end
      end
      rate_window = 1'b0;
    end

    worst = 0.0;
    for (int s = 0; s < SUBCHANNELS; s++) begin
      if (rate_lines[s] == 0) begin
        fail($sformatf("subchannel %0d drained no line with a backlog", s));
        continue;
      end
      drain = real'(rate_cycles[s]) / real'(rate_lines[s]);
      $display("subchannel %0d: %0d lines with a backlog, %0.3f PHY cycles per line", s, rate_lines[s], drain);
      if (drain > worst) begin
        worst = drain;
      end
    end
    $display("FIGURE ingest_cycles_per_line %0.3f", ingest);
    $display("FIGURE drain_phy_cycles_per_line %0.3f", worst);
    if (ingest > 1.0) begin
      fail("host port did not take one write every cycle with room on all subchannels");
    end
    if (worst > 2.0) begin
      fail("a subchannel with a backlog drained slower than one line every two PHY cycles");
    end

    finish_test();
  endtask

  // drain_rate: the drain over three loads and three seeds each
  task automatic test_drain_rate();
    power_on();
    drain_rate_sweep();
    finish_test();
  endtask

  // ===================================================================
  // Drain rate under pool pair load, over loads and seeds
  // ===================================================================
  // Each round fills every queue with the drain credits held back, then
  // gives credits as fast as the count allows while host writes of new
  // lines and forward reads of queued lines take pool pair cycles. Load
  // 1 is the host alone at full rate, load 2 a write on 80% of cycles
  // with a forward request on every cycle, and load 3 a heavier mix set
  // by +drain_host_rate and +drain_forward_rate (percent of cycles).
  localparam int SWEEP_SEEDS = 3;
  localparam int SWEEP_FILL  = 300;
  localparam int SWEEP_DRAIN = 150;
  localparam int SWEEP_LOADS = 3;
  localparam int SWEEP_LINES = 20;

  task automatic sweep_round(int host_percent, int forward_percent);
    set_credits(0);
    host_rate = 100;
    fwd_rate  = 0;
    wait_cycles(SWEEP_FILL);
    set_credits(1, DRAIN_CREDIT_MAX);
    host_rate    = host_percent;
    fwd_rate     = forward_percent;
    sweep_window = 1'b1;
    wait_cycles(SWEEP_DRAIN);
    sweep_window = 1'b0;
  endtask

  task automatic sweep_load(int load, int seed_index, int rounds, int host_percent, int forward_percent,
                            inout real worst);
    int unsigned seed_value;
    real         slowest;
    real         rate;
    real         ingest_sum;
    real         forward_sum;
    real         ingest_top;
    real         forward_top;
    real         window;
    int          slowest_sub;

    seed_value = 1000 * seed + 10 * load + seed_index;
    void'($urandom(seed_value));
    for (int s = 0; s < SUBCHANNELS; s++) begin
      sweep_previous[s] = -1;
      sweep_cycles[s]   = 0;
      sweep_lines[s]    = 0;
      sweep_ingest[s]   = 0;
      sweep_forward[s]  = 0;
    end
    repeat (rounds) begin
      sweep_round(host_percent, forward_percent);
    end

    slowest     = 0.0;
    slowest_sub = 0;
    ingest_sum  = 0.0;
    forward_sum = 0.0;
    ingest_top  = 0.0;
    forward_top = 0.0;
    window      = real'(rounds * SWEEP_DRAIN);
    for (int s = 0; s < SUBCHANNELS; s++) begin
      ingest_sum  += sweep_ingest[s] / window;
      forward_sum += sweep_forward[s] / window;
      if (sweep_ingest[s] / window > ingest_top) begin
        ingest_top = sweep_ingest[s] / window;
      end
      if (sweep_forward[s] / window > forward_top) begin
        forward_top = sweep_forward[s] / window;
      end
      if (sweep_lines[s] < SWEEP_LINES) begin
        fail($sformatf("drain rate load %0d seed %0d: subchannel %0d drained only %0d lines with a backlog",
                       load, seed_index, s, sweep_lines[s]));
        continue;
      end
      rate = real'(sweep_cycles[s]) / real'(sweep_lines[s]);
      if (rate > slowest) begin
        slowest     = rate;
        slowest_sub = s;
      end
    end
    $display("drain rate load %0d seed %0d (%0d): ingest %0.1f%% (at most %0.1f%%) and forward reads %0.1f%% (at most %0.1f%%) of each pool pair's cycles, slowest subchannel %0d at %0.3f PHY cycles per line over %0d lines",
             load, seed_index, seed_value, 100.0 * ingest_sum / SUBCHANNELS, 100.0 * ingest_top,
             100.0 * forward_sum / SUBCHANNELS, 100.0 * forward_top, slowest_sub, slowest, sweep_lines[slowest_sub]);
    $display("FIGURE drain_rate_load%0d_seed%0d %0.3f", load, seed_index, slowest);
    if (slowest > 2.0) begin
      fail($sformatf("drain rate load %0d seed %0d: subchannel %0d drained %0.3f PHY cycles per line with a backlog",
                     load, seed_index, slowest_sub, slowest));
    end
    if (slowest > worst) begin
      worst = slowest;
    end
  endtask

  task automatic drain_rate_sweep();
    int  rounds[SWEEP_LOADS]  = '{8, 40, 8};
    int  host[SWEEP_LOADS]    = '{100, 80, 100};
    int  forward[SWEEP_LOADS] = '{0, 100, 100};
    real worst;

    void'($value$plusargs("drain_host_rate=%d", host[2]));
    void'($value$plusargs("drain_forward_rate=%d", forward[2]));
    for (int s = 0; s < SUBCHANNELS; s++) begin
      act_rate[s] = 0;
    end
    wait_until_cycle(holds_end() + 60);
    host_spread     = 1'b0;
    host_mask       = '1;
    host_fresh_rate = 100;
    fwd_queued      = 1'b1;

    worst = 0.0;
    for (int load = 0; load < SWEEP_LOADS; load++) begin
      for (int seed_index = 1; seed_index <= SWEEP_SEEDS; seed_index++) begin
        sweep_load(load + 1, seed_index, rounds[load], host[load], forward[load], worst);
      end
    end
    $display("FIGURE drain_rate_worst %0.3f", worst);
    fwd_queued = 1'b0;
  endtask

  // ===================================================================
  // tracker: notices from the reference model's case, outcome per notice
  // ===================================================================
  // Epoch boundaries to the edge, on a partition of its own: epochs of 1000
  // cycles from the first edge out of reset, threshold 2. A notice read
  // just before boundary B and one read just before B + 1000 blacklist;
  // one read just before B and one read at B + 1000 do not, because two
  // boundaries clear the count. The first of them also has its write-back
  // at the boundary edge itself.
  //
  // Then, at threshold 3, a row Z written in one epoch and read again at
  // the next boundary edge itself must read its new slot as cleared, so
  // a third notice two epochs on still counts only 2.
  localparam int BOUNDARY_SUB   = 7;
  localparam int BOUNDARY_EPOCH = 1000;
  longint        boundary_first;

  task automatic plan_boundary_notices();
    logic [23:0] row_x;
    logic [23:0] row_y;
    logic [23:0] row_z;
    logic [23:0] y_x;
    logic [23:0] y_y;
    logic [23:0] y_z;
    longint      boundary;
    int          attempt;
    attempt = 0;
    do begin
      row_x = tracker_input(1, 1234 + attempt);
      row_y = tracker_input(2, 4321 + attempt);
      row_z = tracker_input(3, 777 + attempt);
      y_x   = permute(64'h0, row_x);
      y_y   = permute(64'h0, row_y);
      y_z   = permute(64'h0, row_z);
      attempt++;
    end while (y_x[8:1] == y_y[8:1] || y_x[17:10] == y_y[17:10] ||
               y_z[8:1] == y_x[8:1] || y_z[17:10] == y_x[17:10] ||
               y_z[8:1] == y_y[8:1] || y_z[17:10] == y_y[17:10]);
    boundary = core_start_cycle + BOUNDARY_EPOCH - 1;
    while (boundary < cycle + 40) begin
      boundary += BOUNDARY_EPOCH;
    end
    boundary_first = boundary;
    add_notice(BOUNDARY_SUB, boundary - 5, 2, row_y[17:0], 0);
    add_notice(BOUNDARY_SUB, boundary - 3, 1, row_x[17:0], 0);
    add_notice(BOUNDARY_SUB, boundary + BOUNDARY_EPOCH - 4, 1, row_x[17:0], 1);
    add_notice(BOUNDARY_SUB, boundary + BOUNDARY_EPOCH - 2, 2, row_y[17:0], 0);
    add_notice(BOUNDARY_SUB, boundary + 2 * BOUNDARY_EPOCH - 200, 3, row_z[17:0], 0);
    add_notice(BOUNDARY_SUB, boundary + 2 * BOUNDARY_EPOCH - 2, 3, row_z[17:0], 0);
    add_notice(BOUNDARY_SUB, boundary + 3 * BOUNDARY_EPOCH + 100, 3, row_z[17:0], 0);
    fork
      raise_boundary_threshold();
    join_none
  endtask

  task automatic raise_boundary_threshold();
    wait_until_cycle(boundary_first + BOUNDARY_EPOCH + 10);
    reg_write(BOUNDARY_SUB, REG_THRESHOLD, 3);
    if (cycle >= boundary_first + 2 * BOUNDARY_EPOCH - 200) begin
      fail("bench: threshold 3 landed after the first notice of row Z");
    end
  endtask

  // The other partitions take one stream of notices under the reset key
  // and epoch, over rows that reach every word of both tables. The
  // outcome comes from the bench's own count of both tables.
  localparam int SPREAD_THRESHOLD = 3;
  localparam int SPREAD_GAP       = 3;
  int            spread_subs[$] = '{0, 1, 2, 4, 5, 6};

  task automatic setup_spread_notices();
    foreach (spread_subs[index]) begin
      reg_write(spread_subs[index], REG_THRESHOLD, SPREAD_THRESHOLD);
      reg_write(spread_subs[index], REG_CONTROL, 1);
      tracking[spread_subs[index]] = 1'b1;
      mode[spread_subs[index]]     = MODE_NONE;
    end
  endtask

  task automatic plan_spread_notices(longint start);
    logic [23:0] pool[$];
    logic [23:0] stream[$];
    bit          seen_a[256];
    bit          seen_b[256];
    int          missing;
    int unsigned count_a[512];
    int unsigned count_b[512];
    longint      clock_edge;

    // Rows until every word of both tables has been reached
    foreach (seen_a[index]) begin
      seen_a[index] = 1'b0;
      seen_b[index] = 1'b0;
    end
    missing = 512;
    while (missing != 0) begin
      logic [23:0] x;
      logic [23:0] y;
      x = tracker_input($urandom % BANKS, $urandom % (1 << ROW_BITS));
      y = permute(64'h0, x);
      if (!seen_a[y[8:1]] || !seen_b[y[17:10]]) begin
        missing -= int'(!seen_a[y[8:1]]) + int'(!seen_b[y[17:10]]);
        seen_a[y[8:1]]   = 1'b1;
        seen_b[y[17:10]] = 1'b1;
        pool.push_back(x);
      end
    end

    // Each row three times in a shuffled order
    for (int round = 0; round < SPREAD_THRESHOLD; round++) begin
      foreach (pool[index]) begin
        stream.push_back(pool[index]);
      end
    end
    stream.shuffle();

    foreach (count_a[index]) begin
      count_a[index] = 0;
      count_b[index] = 0;
    end
    clock_edge = start;
    foreach (stream[index]) begin
      logic [23:0] y;
      bit          blacklisted;
      y = permute(64'h0, stream[index]);
      count_a[y[8:0]]++;
      count_b[y[17:9]]++;
      blacklisted = count_a[y[8:0]] >= SPREAD_THRESHOLD && count_b[y[17:9]] >= SPREAD_THRESHOLD;
      foreach (spread_subs[sub]) begin
        add_notice(spread_subs[sub], clock_edge, stream[index][22:18], stream[index][17:0], blacklisted, -1);
        if (index % spread_subs.size() == sub) begin
          add_timed_write(clock_edge + 1 + $urandom % 8,
                          make_addr(spread_subs[sub], stream[index][22:18], stream[index][17:0], index % 128,
                                    $urandom));
        end
      end
      clock_edge += SPREAD_GAP;
    end
    $display("tracker: %0d rows, %0d notices on each of %0d other partitions", pool.size(), stream.size(),
             spread_subs.size());
  endtask

  task automatic test_tracker();
    logic [63:0] case_act[0:1023];
    logic [63:0] case_expect[0:1023];
    logic [63:0] key;
    int          threshold;
    int          min_interval;
    int          epoch_length;
    int          notices;
    int          status;
    longint      clock_edge;
    int          s;

    s = 3;
    for (int index = 0; index < 1024; index++) begin
      case_act[index]    = '0;
      case_expect[index] = '0;
    end
    $readmemh("tests/cases/tracker_act.hex", case_act);
    $readmemh("tests/cases/tracker_expect.hex", case_expect);
    key          = case_act[0];
    threshold    = case_act[1][63:48];
    min_interval = case_act[1][47:32];
    epoch_length = case_act[1][31:0];
    notices      = case_act[2][63:48];
    status       = case_act[2][15:0];
    if (notices == 0 || notices > 1000) begin
      fail("tracker case file missing or malformed");
      $display("BENCH FAIL");
      $finish;
    end

    // Epochs run from the core reset. The length is written before the
    // first boundary, so boundaries fall every EPOCH_LENGTH edges from
    // the first edge out of reset, and the case starts just after one.
    power_on();
    reg_write(BOUNDARY_SUB, REG_EPOCH_LENGTH, BOUNDARY_EPOCH);
    if (cycle >= core_start_cycle + BOUNDARY_EPOCH - 1) begin
      fail("bench: EPOCH_LENGTH of the boundary partition landed after its first boundary");
    end
    reg_write(s, REG_EPOCH_LENGTH, epoch_length);
    if (cycle - core_start_cycle > epoch_length - 50) begin
      fail("bench: EPOCH_LENGTH landed after the first epoch boundary");
    end
    reg_write(s, REG_KEY, key);
    reg_write(s, REG_THRESHOLD, threshold);
    reg_write(s, REG_MIN_INTERVAL, min_interval);
    scoreboard.holds[s].min_interval = min_interval;
    set_credits(1, 12);
    done_delay_min = 1;
    done_delay_max = 3;

    // Writes to the rows under test, so holds meet real decisions
    host_rate       = 25;
    host_spread     = 1'b0;
    host_fresh_rate = 0;
    fwd_rate        = 10;
    for (int index = 0; index < 24; index++) begin
      logic [63:0] notice;
      notice = case_act[3 + index * 5];
      add_timed_write(cycle + 10 + index, make_addr(s, notice[36:32], notice[17:0], index));
    end

    reg_write(BOUNDARY_SUB, REG_THRESHOLD, 2);
    reg_write(BOUNDARY_SUB, REG_CONTROL, 1);
    tracking[BOUNDARY_SUB] = 1'b1;
    reg_write(s, REG_CONTROL, 1);
    tracking[s] = 1'b1;
    mode[s]     = MODE_NONE;
    setup_spread_notices();
    plan_boundary_notices();
    plan_spread_notices(cycle + 20);

    clock_edge = core_start_cycle + epoch_length - 1;
    while (clock_edge + 200 < cycle + 20) begin
      clock_edge += epoch_length;
    end
    clock_edge += 200;
    for (int index = 0; index < notices; index++) begin
      logic [63:0] notice;
      logic [63:0] outcome;
      notice  = case_act[3 + index];
      outcome = case_expect[index];
      clock_edge    += notice[63:48];
      add_notice(s, clock_edge, notice[36:32], notice[17:0], outcome[63:60] != 0,
                 outcome[63:60] != 0 ? int'(outcome[59:56]) : -1);
      if (index % 6 == 0) begin
        add_timed_write(clock_edge + 1 + $urandom % 8, make_addr(s, notice[36:32], notice[17:0], 100 + index));
      end
    end

    // Each notice must leave on its own edge
    for (int index = 0; act_timed[s].size() != 0; index++) begin
      longint planned;
      longint sent;
      planned = act_timed[s][0].clock_edge;
      while (act_timed[s].size() != 0 && act_timed[s][0].clock_edge == planned) begin
        wait_cycles(1);
      end
      wait_cycles(1);
      sent = act_last[s];
      if (sent != planned) begin
        fail($sformatf("bench: notice planned for cycle %0d left at cycle %0d", planned, sent));
      end
    end
    foreach (spread_subs[index]) begin
      wait_notices_sent(spread_subs[index]);
    end
    wait_cycles(40);

    if (scoreboard.holds[s].action_mismatches != 0) begin
      $display("note: the history model of the bench disagreed %0d times with the case file",
               scoreboard.holds[s].action_mismatches);
    end
    $display("tracker: %0d notices, %0d entries made, %0d restarted, %0d overflows", notices,
             scoreboard.holds[s].actions[ACTION_MADE], scoreboard.holds[s].actions[ACTION_RESTARTED],
             scoreboard.holds[s].actions[ACTION_OVERFLOW]);
    reg_expect(s, REG_STATUS, status);

    finish_test();
  endtask

  // ===================================================================
  // history_overflow: more blacklisted rows than history entries
  // ===================================================================
  // Every partition runs the same case, with its banks rotated and its
  // rows moved into high row bits, so each copy of the history, the
  // overflow counters and the queue address bits is exercised.
  function automatic int overflow_bank(int s, int bank);
    return (bank + 22 * (s + SUBCHANNELS - 3)) % BANKS;
  endfunction

  function automatic int overflow_row(int s, int row);
    return s == 3 ? row : row + (s << 12);
  endfunction

  task automatic test_history_overflow();
    localparam int S        = 3;
    localparam int INTERVAL = 500;
    longint      base;
    line_key_t   free_bank[SUBCHANNELS][$];
    longint      release_bank3;
    longint      release_bank4;

    power_on();
    for (int s = 0; s < SUBCHANNELS; s++) begin
      set_tracker(s, 1, INTERVAL, 1'b1);
    end
    set_credits(1, 12);
    for (int s = 0; s < SUBCHANNELS; s++) begin
      use_up_credits(s);
    end
    done_delay_min  = 5;
    done_delay_max  = 15;
    host_rate       = 0;
    host_mask       = '0;
    host_spread     = 1'b1;
    host_fresh_rate = 30;
    fwd_rate        = 20;

    // Queued lines: free and overflowing banks, the listed rows and a
    // second line of one of them, so each queue holds 29 entries
    for (int s = 0; s < SUBCHANNELS; s++) begin
      for (int bank = 3; bank <= 5; bank++) begin
        for (int row = 900; row < 904; row++) begin
          host_addr_t addr;
          addr = make_addr(s, overflow_bank(s, bank), overflow_row(s, row), 5);
          host_directed.push_back({addr[45:6], 6'($urandom)});
          if (bank == 5) begin
            free_bank[s].push_back(key_of(addr));
          end
        end
      end
      for (int index = 0; index < HISTORY_ENTRIES; index++) begin
        host_directed.push_back(make_addr(s, overflow_bank(s, 6 + index % 4), overflow_row(s, 100 + index), 9,
                                          $urandom));
      end
      host_directed.push_back(make_addr(s, overflow_bank(s, 6), overflow_row(s, 108), 10, $urandom));
    end
    wait_host_idle();
    wait_cycles(20);

    // Sixteen entries, then overflows in banks 3 and 4 and a reload of 3
    base = cycle + 4;
    for (int s = 0; s < SUBCHANNELS; s++) begin
      for (int index = 0; index < HISTORY_ENTRIES; index++) begin
        add_notice(s, base + 2 * index, overflow_bank(s, 6 + index % 4), overflow_row(s, 100 + index), 1,
                   ACTION_MADE);
      end
      add_notice(s, base + 40, overflow_bank(s, 3), overflow_row(s, 200), 1, ACTION_OVERFLOW);
      add_notice(s, base + 140, overflow_bank(s, 4), overflow_row(s, 201), 1, ACTION_OVERFLOW);
      add_notice(s, base + 250, overflow_bank(s, 3), overflow_row(s, 202), 1, ACTION_OVERFLOW);
      add_notice(s, base + 252, overflow_bank(s, 6), overflow_row(s, 100), 1, ACTION_RESTARTED);

      // Restarts of four more entries, whose queued lines must stay held
      // to the new end of their intervals
      for (int index = 4; index < 8; index++) begin
        add_notice(s, base + 248 + 2 * index, overflow_bank(s, 6 + index % 4), overflow_row(s, 100 + index), 1,
                   ACTION_RESTARTED);
      end

      // Entry 1 expires at the edge of this blacklisting and is not yet
      // free; two cycles later it is
      add_timed_write(base + 480, make_addr(s, overflow_bank(s, 5), overflow_row(s, 998), 1, $urandom));
      add_notice(s, base + 502, overflow_bank(s, 5), overflow_row(s, 999), 1, ACTION_OVERFLOW);
      add_notice(s, base + 504, overflow_bank(s, 5), overflow_row(s, 997), 1, ACTION_MADE);
    end
    release_bank3 = base + 250 + NOTICE_TO_STATE + INTERVAL;
    release_bank4 = base + 140 + NOTICE_TO_STATE + INTERVAL;
    wait_until_cycle(base + 145);
    set_credits(1, 12);
    wait_cycles(150);

    // The free bank keeps draining
    for (int s = 0; s < SUBCHANNELS; s++) begin
      foreach (free_bank[s][index]) begin
        if (first_notice(s, free_bank[s][index]) < 0) begin
          fail($sformatf("line %s of a free bank did not drain beside the held banks",
                         key_text(free_bank[s][index])));
        end
      end
    end
    for (int s = 0; s < SUBCHANNELS; s++) begin
      reg_expect(s, REG_STATUS, 64'h1 << STATUS_HISTORY_FULL);
    end

    // The overflowed banks are held to the end of their intervals
    wait_until_cycle(release_bank3 + 200);
    for (int s = 0; s < SUBCHANNELS; s++) begin
      for (int bank = 3; bank <= 4; bank++) begin
        for (int row = 900; row < 904; row++) begin
          longint drained;
          longint release_edge;
          drained = first_notice(s, key_of(make_addr(s, overflow_bank(s, bank), overflow_row(s, row), 5)));
          release_edge = bank == 3 ? release_bank3 : release_bank4;
          if (drained < 0) begin
            fail($sformatf("subchannel %0d bank %0d row %0d did not drain after its overflow interval", s,
                           overflow_bank(s, bank), row));
          end else if (scoreboard.pick_of_notice(drained) < release_edge + 1) begin
            fail($sformatf("subchannel %0d bank %0d row %0d picked at cycle %0d, before the overflow interval ended at %0d",
                           s, overflow_bank(s, bank), row, scoreboard.pick_of_notice(drained), release_edge));
          end
        end
      end
    end
    host_mask = '1;
    host_rate = 20;
    reg_write(S, REG_STATUS, 64'h1 << STATUS_HISTORY_FULL);

    // With an interval of two cycles the entries free again at once, so
    // the history never fills
    reg_write(S, REG_MIN_INTERVAL, 2);
    scoreboard.holds[S].min_interval = 2;
    base = cycle + 4;
    for (int index = 0; index < 20; index++) begin
      add_notice(S, base + 2 * index, 10 + index % 8, 400 + index, 1, -1);
    end
    wait_notices_sent(S);
    wait_cycles(20);
    reg_expect(S, REG_STATUS, 64'h0);

    finish_test();
  endtask

  // ===================================================================
  // holds_order: enqueue races with the history, held entries, pick order
  // ===================================================================
  task automatic test_holds_order();
    localparam int S           = 1;
    localparam int S_ROW       = 0;
    localparam int S_AGE       = 2;
    localparam int QUEUE_SLOTS = 32;
    localparam int INTERVAL    = 400;
    longint      base;
    longint      last_expiry;
    longint      notice_edge;
    longint      stalls_start;
    longint      offered_start;
    line_key_t   expected[$];
    line_key_t   held[$];
    int          mark;

    power_on();
    set_tracker(S, 1, INTERVAL, 1'b1);
    set_tracker(S_ROW, 1, INTERVAL, 1'b1);
    set_tracker(S_AGE, 1, INTERVAL, 1'b1);
    set_credits(1, 12);
    done_delay_min = 4;
    done_delay_max = 8;

    // Writes in each cycle around a blacklisting and around its expiry
    base = cycle + 20;
    for (int offset = -6; offset <= 6; offset++) begin
      int index;
      int bank;
      int row;
      index = offset + 6;
      bank  = 2 + index % 6;
      row   = 300 + index;
      notice_edge = base + 30 * index;
      add_notice(S, notice_edge, bank, row, 1, ACTION_MADE);
      add_timed_write(notice_edge + offset, make_addr(S, bank, row, 10, $urandom));
      add_timed_write(notice_edge + NOTICE_TO_STATE + INTERVAL - 3 + offset, make_addr(S, bank, row, 20, $urandom));
      last_expiry = notice_edge + NOTICE_TO_STATE + INTERVAL;
    end
    wait_until_cycle(last_expiry + 150);
    if (scoreboard.undrained() != 0) begin
      fail($sformatf("%0d lines still held 150 cycles after their rows' intervals ended", scoreboard.undrained()));
    end

    // A held row with a stream behind it
    notice_edge = cycle + 4;
    add_notice(S, notice_edge, 7, 50, 1, ACTION_MADE);
    wait_cycles(12);
    for (int column = 0; column < 6; column++) begin
      host_directed.push_back(make_addr(S, 7, 50, column, $urandom));
      held.push_back(key_of(make_addr(S, 7, 50, column)));
    end
    wait_host_idle();
    host_rate       = 100;
    host_spread     = 1'b1;
    host_fresh_rate = 100;
    fwd_rate        = 30;
    wait_cycles(50);
    stalls_start  = host_stalls;
    offered_start = host_offered;
    wait_cycles(300);
    if (host_stalls != stalls_start) begin
      fail($sformatf("host port stalled %0d of %0d cycles with held entries queued",
                     host_stalls - stalls_start, host_offered - offered_start));
    end
    host_rate = 0;
    fwd_rate  = 0;
    wait_host_idle();

    // Pick order behind the held entries, credit by credit. The row's
    // entry is restarted first, so its interval covers this part.
    notice_edge = cycle + 4;
    add_notice(S, notice_edge, 7, 50, 1);
    use_up_credits(S);
    for (int index = 0; index < 16; index++) begin
      host_addr_t addr;
      if (index == 4 || index == 11) begin
        addr = make_addr(S, 7, 50, 6 + index, $urandom);
        held.push_back(key_of(addr));
      end else begin
        addr = make_addr(S, (index * 13) % BANKS == 7 ? 8 : (index * 13) % BANKS, 60 + index, index, $urandom);
        expected.push_back(key_of(addr));
      end
      host_directed.push_back(addr);
    end
    wait_host_idle();
    wait_cycles(20);
    mark = notice_mark(S);
    credit_directed[S] = 10;
    wait_cycles(120);
    if (notice_mark(S) != mark + 10) begin
      fail($sformatf("%0d drain notices for 10 credits", notice_mark(S) - mark));
    end
    begin
      line_key_t first_ten[$];
      for (int index = 0; index < 10; index++) begin
        first_ten.push_back(expected[index]);
      end
      expect_notice_order(S, mark, first_ten, "oldest ready first");
    end
    credit_directed[S] = 4;
    wait_cycles(60);

    // The held row leaves first once its interval ends
    expected.delete();
    for (int index = 0; index < 5; index++) begin
      host_addr_t addr;
      addr = make_addr(S, 12 + index, 70 + index, 1, $urandom);
      host_directed.push_back(addr);
    end
    wait_host_idle();
    wait_until_cycle(notice_edge + NOTICE_TO_STATE + INTERVAL + 4);
    foreach (held[index]) begin
      expected.push_back(held[index]);
    end
    mark = notice_mark(S);
    credit_directed[S] = 13;
    wait_cycles(100);
    begin
      line_key_t first_held[$];
      foreach (held[index]) begin
        first_held.push_back(held[index]);
      end
      expect_notice_order(S, mark, first_held, "released held row");
    end
    credit_mode[S] = 1;

    // A history entry made over lines already queued. On S_ROW every
    // queue slot holds a line of the row in another bank, and none of
    // them may take the hold. With one credit a cycle from edge C, the
    // k-th of these lines is picked at C + 3 + k while the PHY FIFO has
    // room for 12 lines. Later ones follow the drain, one line every two
    // PHY cycles (2.25 core cycles), and are allowed three.
    begin
      int        sides[2];
      int        marks[2];
      line_key_t unheld[2][$];
      longint    credit_edge;
      sides = '{S, S_ROW};
      foreach (sides[side]) begin
        use_up_credits(sides[side]);
      end
      for (int column = 0; column < 4; column++) begin
        host_directed.push_back(make_addr(S, 11, 9, column, $urandom));
        host_directed.push_back(make_addr(S, 13, 9, column, $urandom));
        unheld[0].push_back(key_of(make_addr(S, 13, 9, column)));
      end
      for (int column = 0; column < QUEUE_SLOTS; column++) begin
        host_directed.push_back(make_addr(S_ROW, 13, 9, column, $urandom));
        unheld[1].push_back(key_of(make_addr(S_ROW, 13, 9, column)));
      end
      wait_host_idle();
      wait_cycles(10);
      notice_edge = cycle + 3;
      foreach (sides[side]) begin
        add_notice(sides[side], notice_edge, 11, 9, 1, ACTION_MADE);
        marks[side] = notice_mark(sides[side]);
      end
      wait_cycles(12);
      credit_edge = cycle;
      foreach (sides[side]) begin
        credit_mode[sides[side]] = 1;
      end
      wait_cycles(150);
      foreach (sides[side]) begin
        foreach (unheld[side][index]) begin
          longint drained;
          longint due;
          drained = first_notice(sides[side], unheld[side][index], marks[side]);
          due     = credit_edge + 3 + (index < 12 ? index : 3 * index);
          if (drained < 0) begin
            fail($sformatf("subchannel %0d: %s did not drain beside the held bank 11 row 9", sides[side],
                           key_text(unheld[side][index])));
          end else if (scoreboard.pick_of_notice(drained) > due) begin
            fail($sformatf("subchannel %0d: %s picked at cycle %0d, not by cycle %0d beside the held bank 11 row 9",
                           sides[side], key_text(unheld[side][index]), scoreboard.pick_of_notice(drained), due));
          end
        end
      end
    end

    // Age order between queue slots 2 and 3, both ways. The queue fills
    // its lowest free slot. With slots 0 and 1 taken by a held row, the
    // next two writes take slots 2 and 3 in age order. A write made after
    // the first of them has completed takes slot 2 again as the younger.
    begin
      line_key_t first_line;
      line_key_t second_line;
      line_key_t third_line;
      use_up_credits(S_AGE);
      notice_edge = cycle + 4;
      add_notice(S_AGE, notice_edge, 20, 700, 1, ACTION_MADE);
      wait_cycles(12);
      host_directed.push_back(make_addr(S_AGE, 20, 700, 0, $urandom));
      host_directed.push_back(make_addr(S_AGE, 20, 700, 1, $urandom));
      host_directed.push_back(make_addr(S_AGE, 21, 30, 0, $urandom));
      host_directed.push_back(make_addr(S_AGE, 22, 31, 0, $urandom));
      first_line  = key_of(make_addr(S_AGE, 21, 30, 0));
      second_line = key_of(make_addr(S_AGE, 22, 31, 0));
      third_line  = key_of(make_addr(S_AGE, 23, 32, 0));
      wait_host_idle();
      wait_cycles(10);
      mark = notice_mark(S_AGE);
      credit_directed[S_AGE] = 1;
      wait_cycles(20);
      if (notice_mark(S_AGE) != mark + 1) begin
        fail($sformatf("%0d drain notices for 1 credit with the older slot first", notice_mark(S_AGE) - mark));
      end
      expected.delete();
      expected.push_back(first_line);
      expect_notice_order(S_AGE, mark, expected, "slot 2 older than slot 3");
      wait_queue_quiet(S_AGE);
      host_directed.push_back(make_addr(S_AGE, 23, 32, 0, $urandom));
      wait_host_idle();
      wait_cycles(10);
      mark = notice_mark(S_AGE);
      credit_directed[S_AGE] = 2;
      wait_cycles(20);
      if (notice_mark(S_AGE) != mark + 2) begin
        fail($sformatf("%0d drain notices for 2 credits with the older slot last", notice_mark(S_AGE) - mark));
      end
      expected.delete();
      expected.push_back(second_line);
      expected.push_back(third_line);
      expect_notice_order(S_AGE, mark, expected, "slot 3 older than slot 2");
      credit_mode[S_AGE] = 1;
    end

    // Blacklisted again at the edge its entry expires: the entry restarts
    // and the row stays held until the pick at edge MIN_INTERVAL + 5 of
    // the second notice
    notice_edge = cycle + 4;
    add_notice(S, notice_edge, 5, 600, 1, ACTION_MADE);
    add_timed_write(notice_edge + 10, make_addr(S, 5, 600, 1, $urandom));
    add_notice(S, notice_edge + INTERVAL, 5, 600, 1, ACTION_RESTARTED);
    wait_until_cycle(notice_edge + 2 * INTERVAL + 20);
    begin
      longint drained;
      drained = first_notice(S, key_of(make_addr(S, 5, 600, 1)));
      if (drained < 0) begin
        fail("a row blacklisted again at its expiry edge did not drain after its interval");
      end else if (scoreboard.pick_of_notice(drained) < notice_edge + 2 * INTERVAL + NOTICE_TO_STATE + 1) begin
        fail($sformatf("a row blacklisted again at its expiry edge was picked at cycle %0d",
                       scoreboard.pick_of_notice(drained)));
      end
    end

    // Every queue slot filled with writes to one held row, after a later
    // blacklisting of another row. Each write keeps the hold of its own
    // row, so all leave once that row's interval ends, well before the
    // other row's entry expires.
    for (int count = 0; count < 400 && scoreboard.queued_count(S) != 0; count++) begin
      wait_cycles(1);
    end
    wait_queue_quiet(S);
    held.delete();
    notice_edge = cycle + 4;
    add_notice(S, notice_edge, 9, 800, 1, ACTION_MADE);
    add_notice(S, notice_edge + 300, 10, 801, 1, ACTION_MADE);
    wait_until_cycle(notice_edge + 310);
    for (int column = 0; column < 48; column++) begin
      host_addr_t addr;
      addr = make_addr(S, 9, 800, 40 + column, $urandom);
      host_directed.push_back(addr);
      held.push_back(key_of(addr));
    end
    wait_until_cycle(notice_edge + NOTICE_TO_STATE + INTERVAL + 200);
    foreach (held[index]) begin
      if (first_notice(S, held[index]) < 0) begin
        fail($sformatf("write to %s still held 200 cycles after its row's interval ended",
                       key_text(held[index])));
        break;
      end
    end

    finish_test();
  endtask

  // ===================================================================
  // forward: lookups around writes, replacements under a hold, drains
  // ===================================================================
  task automatic test_forward();
    localparam int S = 5;
    longint      base;
    host_addr_t  line;
    host_addr_t  rewritten;
    int          free_expected[SUBCHANNELS];
    longint      due[$];
    host_addr_t  due_addr[$];

    power_on();
    set_tracker(S, 1, 200, 1'b1);
    set_credits(1, 12);

    // Requests in every cycle around two writes of one line
    for (int index = 0; index < 24; index++) begin
      int s;
      s = index % SUBCHANNELS == S ? 6 : index % SUBCHANNELS;
      line = make_addr(s, index % BANKS, 40 + index, 7, $urandom);
      base = cycle + 6;
      add_timed_write(base, line);
      add_timed_write(base + 5, line);
      for (int count = 0; count < 14; count++) begin
        fwd_directed.push_back({line[45:6], 6'($urandom)});
      end
      wait_cycles(24);
    end
    if (same_cycle_cases == 0) begin
      fail("no forward request met a write of its line in one cycle");
    end

    // Replacements of one line while its bank is held
    done_auto[S] = 1'b0;
    add_notice(S, cycle + 2, 9, 77, 1, ACTION_MADE);
    wait_cycles(10);
    rewritten = make_addr(S, 9, 500, 3);
    for (int index = 0; index < 80; index++) begin
      host_directed.push_back({rewritten[45:6], 6'($urandom)});
      fwd_directed.push_back(rewritten);
      if (index % 16 == 0) begin
        host_directed.push_back(make_addr(S, 9, 510 + index / 16, 3, $urandom));
      end
    end
    wait_host_idle();
    wait_cycles(60);
    for (int s = 0; s < SUBCHANNELS; s++) begin
      free_expected[s] = POOL_LINES;
    end
    free_expected[S] = POOL_LINES - 6;
    expect_free_lines(free_expected);
    done_directed[S].push_back(9);
    done_auto[S] = 1'b1;
    wait_cycles(100);

    // Hits whose lines leave before the forward read
    for (int index = 0; index < 48; index++) begin
      line = make_addr(6, index % BANKS, 700 + index, 1, $urandom);
      host_directed.push_back(line);
      due.push_back(cycle + 1 + index % 24);
      due_addr.push_back(line);
      wait_cycles(2);
      for (int pending = due.size() - 1; pending >= 0; pending--) begin
        if (due[pending] <= cycle) begin
          fwd_directed.push_back(due_addr[pending]);
          due.delete(pending);
          due_addr.delete(pending);
        end
      end
    end
    foreach (due_addr[index]) begin
      fwd_directed.push_back(due_addr[index]);
    end

    // Mixed traffic on a small set of lines
    host_rate       = 70;
    host_spread     = 1'b0;
    host_hot_lines  = 12;
    host_fresh_rate = 10;
    fwd_rate        = 90;
    for (int s = 0; s < SUBCHANNELS; s++) begin
      credit_target[s] = 2 + $urandom % 12;
    end
    wait_cycles(2000);

    $display("forward: %0d same-cycle write and lookup cases, %0d hits answered after the drain",
             same_cycle_cases, scoreboard.forward_hits_after_drain);
    finish_test();
  endtask

  // ===================================================================
  // epochs: lazy clearing across epochs, one-cycle epochs
  // ===================================================================
  // Epochs of 1000 cycles from the first edge out of reset and threshold
  // 4. Epoch 1 has parity 1, so count slot 0 is active. A row whose table
  // B entry already holds 3 is counted three times, and its table A count
  // must not reach the threshold. A second row is counted three times as
  // well. Its words are two boundaries old in epoch 3, where a row that
  // shares its table A entry brings that entry to 3 again. The second
  // row's table B count must then start from zero.
  localparam int EPOCH_SUB       = 4;
  localparam int EPOCH_CYCLES    = 1000;
  localparam int EPOCH_THRESHOLD = 4;
  localparam int EPOCH_GAP       = 4;
  localparam int SHORT_SUB       = 6;

  // Another {bank, row} under this key that shares the table A entry
  // (same_a) or the table B entry of x, in another word of the other table
  function automatic logic [23:0] entry_twin(input logic [63:0] key, input logic [23:0] x, input bit same_a);
    logic [23:0] y;
    logic [23:0] candidate;
    y = permute(key, x);
    for (int other = 1; other < 256; other++) begin
      for (int upper = 0; upper < 64; upper++) begin
        if (same_a) begin
          candidate = unpermute(key, {y[23:18] ^ upper[5:0], y[17:10] ^ other[7:0], y[9:0]});
        end else begin
          candidate = unpermute(key, {y[23:18] ^ upper[5:0], y[17:9], y[8:1] ^ other[7:0], y[0]});
        end
        if (!candidate[23]) begin
          return candidate;
        end
      end
    end
    return x;
  endfunction

  function automatic bit words_apart(input logic [23:0] rows[$], input bit table_b);
    foreach (rows[first]) begin
      for (int second = first + 1; second < rows.size(); second++) begin
        logic [23:0] y_first;
        logic [23:0] y_second;
        y_first  = permute(64'h0, rows[first]);
        y_second = permute(64'h0, rows[second]);
        if (table_b ? y_first[17:10] == y_second[17:10] : y_first[8:1] == y_second[8:1]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic add_notices(int s, inout longint clock_edge, input logic [23:0] x, input int count,
                             input int gap);
    for (int index = 0; index < count; index++) begin
      add_notice(s, clock_edge, x[22:18], x[17:0], 0);
      clock_edge += gap;
    end
  endtask

  task automatic test_epochs();
    logic [23:0] row_a;
    logic [23:0] twin_b;
    logic [23:0] row_c;
    logic [23:0] twin_a;
    logic [23:0] row_s;
    longint      first_boundary;
    longint      clock_edge;
    int          attempt;

    power_on();
    reg_write(EPOCH_SUB, REG_EPOCH_LENGTH, EPOCH_CYCLES);
    first_boundary = core_start_cycle + EPOCH_CYCLES - 1;
    if (cycle >= first_boundary) begin
      fail("bench: EPOCH_LENGTH landed after the first epoch boundary");
    end
    reg_write(EPOCH_SUB, REG_THRESHOLD, EPOCH_THRESHOLD);
    reg_write(EPOCH_SUB, REG_CONTROL, 1);
    tracking[EPOCH_SUB] = 1'b1;
    mode[EPOCH_SUB]     = MODE_NONE;

    // Rows in words of their own, apart from the shared entries
    attempt = 0;
    do begin
      row_a  = tracker_input(3, 5000 + attempt);
      row_c  = tracker_input(11, 7000 + 3 * attempt);
      twin_b = entry_twin(64'h0, row_a, 1'b0);
      twin_a = entry_twin(64'h0, row_c, 1'b1);
      attempt++;
    end while (twin_b == row_a || twin_a == row_c ||
               !words_apart('{row_a, twin_b, row_c}, 1'b0) || !words_apart('{row_a, row_c, twin_a}, 1'b1));

    // Epoch 1: table B ahead of table A, then the second row
    clock_edge = cycle + 10 > first_boundary + 10 ? cycle + 10 : first_boundary + 10;
    if (clock_edge + 10 * EPOCH_GAP >= first_boundary + EPOCH_CYCLES) begin
      fail("bench: no room left in epoch 1 for its notices");
    end
    add_notices(EPOCH_SUB, clock_edge, twin_b, EPOCH_THRESHOLD - 1, EPOCH_GAP);
    add_notices(EPOCH_SUB, clock_edge, row_a, EPOCH_THRESHOLD - 1, EPOCH_GAP);
    add_notices(EPOCH_SUB, clock_edge, row_c, EPOCH_THRESHOLD - 1, EPOCH_GAP);

    // Epoch 3: table A ahead, table B two boundaries old
    clock_edge = first_boundary + 2 * EPOCH_CYCLES + 10;
    add_notices(EPOCH_SUB, clock_edge, twin_a, EPOCH_THRESHOLD - 1, EPOCH_GAP);
    add_notices(EPOCH_SUB, clock_edge, row_c, 2, EPOCH_GAP);

    // Epochs of one cycle: every edge is a boundary, so every read finds
    // its word two boundaries old and no count passes 1
    reg_write(SHORT_SUB, REG_EPOCH_LENGTH, 1);
    reg_write(SHORT_SUB, REG_THRESHOLD, 2);
    reg_write(SHORT_SUB, REG_CONTROL, 1);
    tracking[SHORT_SUB] = 1'b1;
    mode[SHORT_SUB]     = MODE_NONE;
    row_s      = tracker_input(17, 9000);
    clock_edge = cycle + 4;
    add_notices(SHORT_SUB, clock_edge, row_s, 6, 2);
    add_notices(SHORT_SUB, clock_edge, row_s, 4, 3);

    wait_notices_sent(EPOCH_SUB);
    wait_notices_sent(SHORT_SUB);
    wait_cycles(20);
    finish_test();
  endtask

  // ===================================================================
  // reset_core: core reset alone in mid-traffic
  // ===================================================================
  bit ring_drop_checked = 1'b0;

  task automatic ring_expect_drop(int node, logic [3:0] register);
    logic [79:0] reply;
    bit          ok;
    int          saved;
    saved = ring_timeout_cycles;
    ring_timeout_cycles = 200;
    ring_expect_loss = 1'b1;
    ring_transfer({64'h0, 8'h02, node_hop(node), register}, reply, ok);
    ring_expect_loss = 1'b0;
    ring_timeout_cycles = saved;
    if (ok) begin
      fail($sformatf("frame for %s came back although its core side was in reset", node_text(node)));
    end
    ring_drop_checked = 1'b1;
  endtask

  task automatic test_reset_core();
    real phases[4] = '{0.12, 0.37, 0.62, 0.87};
    int  notices_before;

    power_on();
    set_tracker(0, 1, 100, 1'b1);
    set_credits(1, 12);
    host_rate       = 90;
    host_spread     = 1'b0;
    host_hot_lines  = 24;
    host_fresh_rate = 40;
    fwd_rate        = 50;
    act_rate[0]     = 10;
    act_rows[0]     = 8;

    for (int round = 0; round < 4; round++) begin
      wait_cycles(350);
      host_rate      = 100;
      fwd_rate       = 100;
      boundary_probe = round == 0;
      if (round == 0) begin
        host_mask      = ~(8'b1 << 6);
        credit_mode[6] = 0;
      end
      // The last reset is long, and a frame for a partition arrives while
      // its core side is in reset and is dropped.
      if (round == 3) begin
        fork
          ring_expect_drop(5, REG_THRESHOLD);
        join_none
        pulse_core_reset(phases[round], phases[3 - round], 400);
      end else begin
        pulse_core_reset(phases[round], phases[3 - round], 5 + round);
      end
      act_rate[0] = 0;
      wait_cycles(40);
      host_rate = 90;
      fwd_rate  = 50;

      // The first cycle out of reset takes the credit and the done
      wait_cycles(8);
      boundary_probe = 1'b0;
      if (round == 0) begin
        host_rate = 0;
        fwd_rate  = 0;
        wait_host_idle();
        notices_before = notice_mark(6);
        for (int index = 0; index < 3; index++) begin
          host_directed.push_back(make_addr(6, 20 + index, 5, 5, $urandom));
        end
        wait_host_idle();
        wait_cycles(60);
        if (notice_mark(6) != notices_before + 1) begin
          fail($sformatf("subchannel 6 gave %0d drain notices for the one credit taken at reset release",
                         notice_mark(6) - notices_before));
        end
        credit_mode[6] = 1;
        host_mask      = '1;
        reg_expect(4, REG_STATUS, 64'h0);
        reg_expect(5, REG_STATUS, 64'h1 << STATUS_DONE_UNMATCHED);
        reg_expect(0, REG_THRESHOLD, THRESHOLD_RESET);
        reg_expect(0, REG_CONTROL, 64'h0);
        host_rate = 90;
        fwd_rate  = 50;
      end
    end

    wait_cycles(300);
    while (!ring_drop_checked) begin
      wait_cycles(1);
    end
    finish_test();
  endtask

  // ===================================================================
  // reset_phy: PHY reset of one channel alone in mid-traffic
  // ===================================================================
  task automatic test_reset_phy();
    real phases[5] = '{0.12, 0.37, 0.62, 0.87, 0.5};

    power_on();
    set_credits(1, 12);
    host_rate       = 100;
    host_spread     = 1'b1;
    host_hot_lines  = 24;
    host_fresh_rate = 40;
    fwd_rate        = 60;

    // Traffic into the channel under reset builds a backlog, so picks
    // and pool reads are in flight when the reset comes
    for (int round = 0; round < 5; round++) begin
      host_mask = 8'b11 << (2 * (round % CHANNELS));
      wait_cycles(250);
      pulse_phy_reset(round % CHANNELS, phases[round], phases[4 - round], 4 + round);
      host_mask = '1;
    end

    host_rate = 0;
    fwd_rate  = 0;
    phy_reset_under_rewrites(2);

    wait_cycles(200);
    finish_test();
  endtask

  // Eight lines are picked and then superseded, and the PHY reset voids
  // their notices. A rewrite of a queued line at every edge keeps the
  // pool pair busy, so none of the eight is sent, and keeps line_free_
  // busy while the superseded entries complete after the flush. All of
  // their pool lines must still be freed.
  task automatic phy_reset_under_rewrites(int s);
    localparam int LINES  = 8;
    localparam int STREAM = 90;
    host_addr_t picked[$];
    host_addr_t waiting[$];
    longint     base;
    longint     stalls_start;

    wait_host_idle();
    use_up_credits(s);
    for (int index = 0; index < LINES; index++) begin
      picked.push_back(make_addr(s, 4 + index, 900 + index, index));
      host_directed.push_back({picked[index][45:6], 6'($urandom)});
    end
    for (int index = 0; index < 4; index++) begin
      waiting.push_back(make_addr(s, 20 + index, 950 + index, index));
      host_directed.push_back({waiting[index][45:6], 6'($urandom)});
    end
    wait_host_idle();
    wait_cycles(10);

    // Credits for the older eight alone, taken while the stream runs
    base = cycle + 4;
    for (int index = 0; index < LINES; index++) begin
      credit_timed[s].push_back(base + 1 + index);
    end
    for (int index = 0; index < STREAM; index++) begin
      if (index < 13) begin
        add_timed_write(base + index, waiting[index % 4]);
      end else if (index < 13 + LINES) begin
        add_timed_write(base + index, picked[index - 13]);
      end else if ((index - 13) % 12 < 4) begin
        add_timed_write(base + index, waiting[(index - 13) % 12]);
      end else begin
        add_timed_write(base + index, picked[(index - 13) % 12 - 4]);
      end
    end
    stalls_start = host_stalls;
    wait_until_cycle(base + 23);
    pulse_phy_reset(s / 2, 0.3, 0.6, 6);
    if (host_stalls != stalls_start || last_accept_cycle != base + STREAM - 1) begin
      fail("bench: the rewrite stream was not taken at every edge");
    end
    credit_mode[s] = 1;
  endtask

  // ===================================================================
  // reset_phy_reads: PHY resets while pool reads wait for the pool pair
  // ===================================================================
  // Eight lines are picked while rewrites and forward reads take the
  // pool pair of their subchannel at every edge, so none of their pool
  // reads is answered. PHY resets of the channel follow with the pair
  // still busy. The reads from before a clear stay outstanding, so no
  // pick may follow the first flush while no pair cycle is left for a
  // drain read. Every read must be kept and answered in order once the
  // load stops, the beats of lines requested before a clear must be
  // discarded, and each line on drain_ must belong to its notice.
  localparam int PAIR_LOADED = 4;
  localparam int PAIR_RESETS = 4;

  task automatic test_reset_phy_reads();
    real    phases[PAIR_RESETS] = '{0.21, 0.48, 0.73, 0.94};
    int     mark;
    int     drained;
    int     picks;
    longint first_flush;

    power_on();
    set_credits(1, 12);
    use_up_credits(PAIR_LOADED);

    // Twelve new lines with no credit in hand
    for (int index = 0; index < 12; index++) begin
      pair_lines.push_back(make_addr(PAIR_LOADED, 3 + index, 1200 + index, 40 + index));
      host_directed.push_back({pair_lines[index][45:6], 6'($urandom)});
    end
    wait_host_idle();
    wait_cycles(10);

    // The load starts, then the credits: eight lines are picked
    drained     = scoreboard.lines_drained[PAIR_LOADED];
    pair_sub    = PAIR_LOADED;
    pair_judged = cycle + 4;
    wait_cycles(20);
    mark = notice_mark(PAIR_LOADED);
    credit_mode[PAIR_LOADED] = 1;
    for (int count = 0; count < 100 && notice_mark(PAIR_LOADED) < mark + 8; count++) begin
      wait_cycles(1);
    end
    if (notice_mark(PAIR_LOADED) != mark + 8) begin
      fail($sformatf("bench: %0d of 8 lines picked before the first PHY reset", notice_mark(PAIR_LOADED) - mark));
    end
    wait_cycles(10);

    first_flush = -1;
    for (int round = 0; round < PAIR_RESETS; round++) begin
      pulse_phy_reset(PAIR_LOADED / 2, phases[round], phases[PAIR_RESETS - 1 - round], 5);
      if (round == 0) begin
        first_flush = flush_cycle[PAIR_LOADED];
      end
      wait_cycles(30);
    end

    // Picks after the first flush, against the pair cycles left free
    picks = 0;
    foreach (notice_log_cycle[PAIR_LOADED][index]) begin
      if (notice_log_cycle[PAIR_LOADED][index] > first_flush) begin
        picks++;
      end
    end
    $display("reset_phy_reads: %0d lines of subchannel %0d queued, %0d resets under load, %0d pool pair cycles free, %0d picks after the first flush",
             pair_lines.size(), PAIR_LOADED, PAIR_RESETS, pair_free, picks);
    if (first_flush < 0 || picks > pair_free) begin
      fail($sformatf("%0d picks after the first flush while 8 pool reads waited, with %0d pool pair cycles free to answer them",
                     picks, pair_free));
    end
    if (scoreboard.lines_drained[PAIR_LOADED] != drained) begin
      fail($sformatf("bench: %0d lines left while the pool pair was busy",
                     scoreboard.lines_drained[PAIR_LOADED] - drained));
    end

    pair_sub    = -1;
    pair_judged = -1;
    finish_test();
  endtask

  // ===================================================================
  // reset_ring: ring reset alone while the tracker works
  // ===================================================================
  // A write of the value the register already holds, so the settings are
  // the same whether or not the dropped frame took effect
  task automatic ring_frame_in_flight(int delay);
    fork
      reg_write(2, REG_THRESHOLD, 1);
    join_none
    repeat (delay) @(posedge ring_clk);
  endtask

  task automatic test_reset_ring();
    real phases[4] = '{0.1, 0.35, 0.6, 0.85};
    int  delays[4] = '{3, 25, 60, 95};

    power_on();
    set_tracker(2, 1, 150, 1'b1);
    set_credits(1, 12);
    host_rate       = 60;
    host_spread     = 1'b1;
    host_hot_lines  = 24;
    host_fresh_rate = 40;
    fwd_rate        = 30;
    act_rate[2]     = 6;
    act_rows[2]     = 12;

    for (int round = 0; round < 4; round++) begin
      ring_frame_in_flight(delays[round]);
      pulse_ring_reset(phases[round], phases[3 - round], 4 + round);
      disable fork;
      ring_in_valid <= 1'b0;

      // A frame whose first byte arrives at the first edge out of reset.
      // After an edge with the second stage set and the third clear, the
      // edge after next is the first normal one.
      do begin
        @(posedge ring_clk);
        #0.01;
      end while (!(ring_sync2 && !ring_sync3));
      @(posedge ring_clk);
      ring_aborted = 1'b0;
      reg_expect(2, round % 2 == 0 ? REG_THRESHOLD : REG_MIN_INTERVAL, round % 2 == 0 ? 1 : 150);
      wait_cycles(100);
    end
    reg_expect(2, REG_CONTROL, 1);
    finish_test();
  endtask

  // ===================================================================
  // ring_key: key refused while tracking, register reads
  // ===================================================================
  // Counts of both tables under one key, for threshold 2
  int unsigned key_count_a[int];
  int unsigned key_count_b[int];

  function automatic bit key_notice(logic [63:0] key, logic [23:0] x);
    logic [23:0] y;
    y = permute(key, x);
    key_count_a[y[8:0]]  = key_count_a.exists(y[8:0])  ? key_count_a[y[8:0]] + 1  : 1;
    key_count_b[y[17:9]] = key_count_b.exists(y[17:9]) ? key_count_b[y[17:9]] + 1 : 1;
    return key_count_a[y[8:0]] >= 2 && key_count_b[y[17:9]] >= 2;
  endfunction

  task automatic send_key_notice(int s, logic [63:0] key, logic [23:0] x, int must);
    bit blacklisted;
    blacklisted = key_notice(key, x);
    if (must >= 0 && blacklisted != must) begin
      fail("bench: key case does not give the intended collision");
    end
    add_notice(s, cycle + 2, x[22:18], x[17:0], blacklisted, -1);
    wait_notices_sent(s);
    wait_cycles(12);
  endtask

  localparam int LONG_SUB      = 4;
  localparam int LONG_INTERVAL = 9000;
  localparam int MALFORMED_SUB = 6;
  logic [7:0]    malformed_flags[2] = '{8'h03, 8'h00};
  longint        long_notice;
  line_key_t     long_line;

  task automatic test_ring_key();
    localparam int S = 3;
    logic [63:0] key_one;
    logic [63:0] key_two;
    logic [23:0] row_one;
    logic [23:0] twin_one;
    logic [23:0] row_two;
    logic [23:0] twin_two;
    logic [63:0] value;
    logic [79:0] reply;
    bit          ok;

    power_on();
    set_credits(1, 12);
    host_rate      = 30;
    host_hot_lines = 16;
    fwd_rate       = 20;

    // Top registers and refused frames
    reg_expect(-1, REG_IDENT, IDENT_VALUE);
    reg_write(-1, REG_IDENT, 64'h1234, 1'b1);
    ring_access(-1, 4'd7, 1'b0, 64'h0, 1'b1, value);
    ring_transfer({64'h0, 8'h03, node_hop(4), REG_THRESHOLD}, reply, ok);
    if (ok && reply[15:0] != {8'hc3, RING_HOP_DONE, REG_THRESHOLD}) begin
      fail($sformatf("frame with both write and read came back as %h", reply));
    end
    ring_transfer({64'h0, 8'h00, node_hop(4), REG_CONTROL}, reply, ok);
    if (ok && reply[15:0] != {8'hc0, RING_HOP_DONE, REG_CONTROL}) begin
      fail($sformatf("frame with neither write nor read came back as %h", reply));
    end
    ring_access(4, 4'd9, 1'b0, 64'h0, 1'b1, value);

    // Frames addressed past the last node come back unexecuted
    ring_transfer({64'hfeed_0000_cafe_0001, 8'h02, 4'd12, REG_THRESHOLD}, reply, ok);
    if (ok && reply != {64'hfeed_0000_cafe_0001, 8'h02, 4'd3, REG_THRESHOLD}) begin
      fail($sformatf("frame with hop 12 came back as %h", reply));
    end

    // Reset values at both ends of the ring
    reg_expect(0, REG_KEY, 64'h0);
    reg_expect(0, REG_EPOCH_LENGTH, EPOCH_LENGTH_RESET);
    reg_expect(0, REG_MIN_INTERVAL, MIN_INTERVAL_RESET);
    reg_expect(0, REG_STATUS, 64'h0);
    reg_expect(7, REG_CONTROL, 64'h0);
    reg_expect(7, REG_THRESHOLD, THRESHOLD_RESET);

    // Every other partition: a long epoch and a refused key, both with
    // bit 0 clear, must leave CONTROL set
    for (int s = 0; s < SUBCHANNELS; s++) begin
      logic [63:0] length;
      if (s == S) begin
        continue;
      end
      length = 64'h0000_0000_0123_4560 + 64'(s << 21);
      reg_write(s, REG_CONTROL, 1);
      tracking[s] = 1'b1;
      reg_write(s, REG_EPOCH_LENGTH, length);
      reg_write(s, REG_KEY, {$urandom, $urandom} & ~64'h1, 1'b1);
      reg_expect(s, REG_CONTROL, 64'h1);

      // A minimum interval longer than 8,192 cycles still ends
      if (s == LONG_SUB) begin
        reg_write(s, REG_MIN_INTERVAL, LONG_INTERVAL);
        reg_write(s, REG_THRESHOLD, 1);
        scoreboard.holds[s].min_interval = LONG_INTERVAL;
        long_notice = cycle + 4;
        add_notice(s, long_notice, 5, 4321, 1, ACTION_MADE);
        wait_cycles(12);
        long_line = key_of(make_addr(s, 5, 4321, 3));
        host_directed.push_back(make_addr(s, 5, 4321, 3, $urandom));
      end
    end

    // Malformed frames to a sealed key are refused and set no status bit
    reg_write(MALFORMED_SUB, REG_CONTROL, 1);
    reg_write(MALFORMED_SUB, REG_STATUS, 64'hf);
    reg_expect(MALFORMED_SUB, REG_STATUS, 64'h0);
    foreach (malformed_flags[index]) begin
      value = {$urandom, $urandom};
      ring_transfer({value, malformed_flags[index], node_hop(MALFORMED_SUB), REG_KEY}, reply, ok);
      if (ok && reply != {value, malformed_flags[index] | 8'hc0, RING_HOP_DONE, REG_KEY}) begin
        fail($sformatf("KEY frame with flags %h to a sealed key came back as %h", malformed_flags[index], reply));
      end
      reg_expect(MALFORMED_SUB, REG_STATUS, 64'h0);
    end

    // Rows that share both entries under the first key but not the second
    key_one = {$urandom, $urandom};
    do begin
      key_two  = {$urandom, $urandom};
      row_one  = tracker_input($urandom % BANKS, $urandom);
      twin_one = table_twin(key_one, row_one);
      row_two  = tracker_input($urandom % BANKS, $urandom);
      twin_two = table_twin(key_two, row_two);
    end while (twin_one == row_one || twin_two == row_two ||
               permute(key_one, row_two)[17:0] == permute(key_one, twin_two)[17:0]);

    // Settings: upper bits ignored, zero refused
    reg_write(S, REG_KEY, key_one);
    reg_write(S, REG_THRESHOLD, 64'hffff_0000_dead_0002);
    reg_expect(S, REG_THRESHOLD, 2);
    reg_write(S, REG_MIN_INTERVAL, 0, 1'b1);
    reg_write(S, REG_EPOCH_LENGTH, 0, 1'b1);
    reg_write(S, REG_MIN_INTERVAL, 80);
    scoreboard.holds[S].min_interval = 80;
    reg_write(S, REG_CONTROL, 1);
    tracking[S] = 1'b1;

    // Sealed by the enable: same permutation and counts after a refused key
    send_key_notice(S, key_one, row_one, 0);
    send_key_notice(S, key_one, row_two, -1);
    reg_write(S, REG_KEY, key_two, 1'b1);
    send_key_notice(S, key_one, twin_two, -1);
    send_key_notice(S, key_one, twin_one, 1);
    reg_expect(S, REG_STATUS, 64'h1 << STATUS_KEY_REFUSED);
    reg_write(S, REG_STATUS, 64'h1 << STATUS_KEY_REFUSED);

    // Still sealed with tracking disabled again
    reg_write(S, REG_CONTROL, 0);
    tracking[S] = 1'b0;
    reg_write(S, REG_KEY, key_two, 1'b1);
    reg_write(S, REG_CONTROL, 1);
    tracking[S] = 1'b1;
    send_key_notice(S, key_one, row_one, 1);
    reg_expect(S, REG_STATUS, 64'h1 << STATUS_KEY_REFUSED);
    reg_expect(S, REG_KEY, 64'h0);

    wait_until_cycle(long_notice + NOTICE_TO_STATE + LONG_INTERVAL + 100);
    if (first_notice(LONG_SUB, long_line) < 0) begin
      fail($sformatf("write to %s still held 100 cycles after an interval of %0d cycles ended",
                     key_text(long_line), LONG_INTERVAL));
    end

    finish_test();
  endtask

  // ===================================================================
  // full_port: full queue, pool accounting, credits above the counter
  // ===================================================================
  task automatic test_full_port();
    localparam int S      = 2;
    localparam int CREDIT = 7;
    longint base;
    int     dropped_before;
    longint accept_edge;
    longint accepted_start;
    longint accepted_full;
    int     free_expected[SUBCHANNELS];
    int     mark;

    power_on();
    set_tracker(S, 1, 100, 1'b1);
    set_credits(1, 12);

    // Queue full of a held bank: the port stops and stays stopped
    done_auto[S] = 1'b0;
    add_notice(S, cycle + 2, 6, 1, 1, ACTION_MADE);
    wait_cycles(10);
    accepted_start = host_accepted;
    for (int index = 0; index < 60; index++) begin
      host_directed.push_back(make_addr(S, 6, 10 + index, index, $urandom));
    end
    wait_cycles(120);
    accepted_full = host_accepted - accepted_start;
    if (accepted_full > 40 || accepted_full < 32) begin
      fail($sformatf("host port took %0d writes into a 40-entry queue of a held bank", accepted_full));
    end
    for (int index = 0; index < 8; index++) begin
      fwd_directed.push_back(make_addr(S, 6, 10 + index, index));
    end
    wait_cycles(200);
    if (host_accepted - accepted_start != accepted_full) begin
      fail("host port took a write while the queue was full");
    end
    for (int s = 0; s < SUBCHANNELS; s++) begin
      free_expected[s] = POOL_LINES;
    end
    free_expected[S] = POOL_LINES - accepted_full;
    expect_free_lines(free_expected);
    done_directed[S].push_back(6);
    done_auto[S] = 1'b1;
    wait_host_idle();

    // Second blacklisting of a pending bank, and a done with none pending
    done_auto[S] = 1'b0;
    add_notice(S, cycle + 2, 8, 3, 1, ACTION_MADE);
    add_notice(S, cycle + 10, 8, 4, 1, ACTION_MADE);
    wait_cycles(20);
    done_directed[S].push_back(20);
    wait_cycles(4);
    done_directed[S].push_back(8);
    wait_cycles(6);

    // A done and a second blacklisting of a pending bank close together:
    // the set wins two edges before the done, the done three edges after
    base = cycle + 4;
    add_notice(S, base, 12, 7, 1);
    add_notice(S, base + 2, 13, 7, 1);
    add_notice(S, base + 20, 12, 8, 1);
    add_notice(S, base + 22, 13, 8, 1);
    add_done(S, base + 22, 12);
    add_done(S, base + 25, 13);
    wait_cycles(40);
    done_auto[S] = 1'b1;
    reg_expect(S, REG_STATUS, 64'h1 << STATUS_DONE_UNMATCHED);

    // Pool pressure from rewrites with forward reads pending
    host_rate       = 100;
    host_spread     = 1'b0;
    host_mask       = 8'b1 << S;
    host_hot_lines  = 4;
    host_fresh_rate = 0;
    fwd_rate        = 100;
    wait_cycles(400);
    host_rate = 0;
    fwd_rate  = 0;
    host_mask = '1;
    wait_host_idle();

    // Credits beyond the counter are dropped and flagged
    use_up_credits(CREDIT);
    credit_directed[CREDIT] = DRAIN_CREDIT_MAX + 5;
    wait_cycles(40);
    mark = notice_mark(CREDIT);
    for (int index = 0; index < 20; index++) begin
      host_directed.push_back(make_addr(CREDIT, index, 30, index, $urandom));
    end
    wait_host_idle();
    wait_cycles(150);
    if (notice_mark(CREDIT) - mark != DRAIN_CREDIT_MAX) begin
      fail($sformatf("%0d drain notices for a full credit counter of %0d", notice_mark(CREDIT) - mark,
                     DRAIN_CREDIT_MAX));
    end
    credit_directed[CREDIT] = 1;
    wait_cycles(60);
    if (notice_mark(CREDIT) - mark != DRAIN_CREDIT_MAX + 1) begin
      fail("a credit after the counter emptied gave no drain notice");
    end
    reg_expect(CREDIT, REG_STATUS, 64'h1 << STATUS_CREDIT_DROPPED);
    reg_write(CREDIT, REG_STATUS, 64'h1 << STATUS_CREDIT_DROPPED);

    // A credit at a full counter is kept when a pick takes one at the edge
    // that counts it
    use_up_credits(CREDIT);
    credit_directed[CREDIT] = DRAIN_CREDIT_MAX;
    wait_cycles(30);
    dropped_before = credit_dropped[CREDIT];
    accept_edge = cycle + 4;
    add_timed_write(accept_edge, make_addr(CREDIT, 3, 31, 3, $urandom));
    credit_timed[CREDIT].push_back(accept_edge + scoreboard.enqueue_latency + 1);
    wait_cycles(30);
    if (credit_dropped[CREDIT] != dropped_before || last_accept_cycle != accept_edge) begin
      fail("bench: the credit did not meet the pick at a full counter");
    end
    reg_expect(CREDIT, REG_STATUS, 64'h0);
    credit_mode[CREDIT] = 1;

    finish_test();
  endtask
