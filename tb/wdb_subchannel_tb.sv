// =====================================================================
// wdb_subchannel_tb.sv
// Partition testbench for pool reads across PHY clears
// =====================================================================

`timescale 1ns/1ps

module wdb_subchannel_tb #(
  parameter int WQ_DEPTH = 48
);

  import wdb_pkg::*;
  import wdb_tb_pkg::*;

  // ===================================================================
  // Clocks
  // ===================================================================
  localparam real PHY_PERIOD  = 1.25;
  localparam real RING_PERIOD = 5.0;

  real                         core_period = 1.111;
  logic                        core_clk    = 1'b0;
  logic                        phy_clk     = 1'b0;
  logic                        ring_clk    = 1'b0;
  logic                        scan_clk    = 1'b0;
  logic                        test_mode   = 1'b0;
  logic                        scan_en     = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in     = '0;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #(PHY_PERIOD / 2.0) phy_clk = ~phy_clk;
  end

  initial begin
    #0.73;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ===================================================================
  // Design
  // ===================================================================
  logic                      rst_core_n = 1'b0;
  logic                      rst_phy_n  = 1'b0;
  logic                      rst_ring_n = 1'b0;

  logic                      sch_act_valid      = 1'b0;
  logic [BANK_BITS-1:0]      sch_act_bank       = '0;
  logic [ROW_BITS-1:0]       sch_act_row        = '0;
  logic [BANKS-1:0]          sch_rfm_req;
  logic                      sch_rfm_done_valid = 1'b0;
  logic [BANK_BITS-1:0]      sch_rfm_done_bank  = '0;
  logic                      sch_drain_credit   = 1'b0;
  logic                      sch_drain_valid;
  logic [BANK_BITS-1:0]      sch_drain_bank;
  logic [ROW_BITS-1:0]       sch_drain_row;
  logic [COLUMN_BITS-1:0]    sch_drain_column;
  logic                      sch_drain_flush;

  logic                      drain_valid;
  logic [BEAT_BITS-1:0]      drain_data;

  logic                      ring_in_valid = 1'b0;
  logic [7:0]                ring_in_data  = '0;
  logic                      ring_out_valid;
  logic [7:0]                ring_out_data;

  logic                      enq_valid     = 1'b0;
  logic [PART_ADDR_BITS-1:0] enq_addr      = '0;
  logic [POOL_LINE_BITS-1:0] enq_pool_line = '0;
  logic [1:0]                enq_credit;

  logic                      lookup_valid = 1'b0;
  logic [PART_ADDR_BITS-1:0] lookup_addr  = '0;
  logic                      lookup_hit;
  logic [POOL_LINE_BITS-1:0] lookup_pool_line;

  logic                      pool_read_valid;
  logic [POOL_LINE_BITS-1:0] pool_read_line;
  logic                      pool_beat_valid = 1'b0;
  logic                      pool_beat_last  = 1'b0;
  logic [BEAT_BITS-1:0]      pool_beat_data  = '0;

  logic                      line_free_valid;
  logic [POOL_LINE_BITS-1:0] line_free_line;

  wdb_subchannel #(
    .WQ_DEPTH (WQ_DEPTH)
  ) dut (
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
    .ring_out_data      (ring_out_data),
    .enq_valid          (enq_valid),
    .enq_addr           (enq_addr),
    .enq_pool_line      (enq_pool_line),
    .enq_credit         (enq_credit),
    .lookup_valid       (lookup_valid),
    .lookup_addr        (lookup_addr),
    .lookup_hit         (lookup_hit),
    .lookup_pool_line   (lookup_pool_line),
    .pool_read_valid    (pool_read_valid),
    .pool_read_line     (pool_read_line),
    .pool_beat_valid    (pool_beat_valid),
    .pool_beat_last     (pool_beat_last),
    .pool_beat_data     (pool_beat_data),
    .line_free_valid    (line_free_valid),
    .line_free_line     (line_free_line)
  );

  // ===================================================================
  // Test state
  // ===================================================================
  typedef logic [PART_ADDR_BITS-1:0] part_addr_t;

  // The top's read queue holds this many lines
  localparam int  READS_MAX    = 12;
  localparam int  LINES        = WQ_DEPTH < 40 ? WQ_DEPTH : 40;
  localparam int  PICKED       = 12;
  localparam int  RESETS       = 4;
  localparam int  RESET_GAP    = 80;
  localparam int  CREDIT_HELD  = 12;
  localparam int  LINE_TIMEOUT = 3000;

  typedef struct {
    logic [POOL_LINE_BITS-1:0] line;
    longint                    seen;
  } read_t;

  typedef struct {
    longint                    drive_at;
    bit                        last;
    logic [BEAT_BITS-1:0]      data;
  } beat_t;

  typedef struct {
    longint                    due;
    logic [POOL_LINE_BITS-1:0] line;
  } lookup_t;

  bit          running = 1'b0;
  longint      cycle   = 0;

  // Top side: credits, pool, reads and beats
  int          credits      = 0;
  int          credit_total = 0;
  bit          pool_used[POOL_LINES];
  line_t       pool_data[POOL_LINES];
  int          lines_freed  = 0;
  read_t       reads[$];
  beat_t       beats[$];
  longint      answered_at[$];
  bit          pair_busy[longint];
  longint      last_issue   = -10;
  int          requested    = 0;
  int          requested_at_flush = 0;
  bit          reads_reported = 1'b0;

  // Writes, by serial number
  part_addr_t  write_addr[$];
  line_t       write_data[$];
  int          live_line[part_addr_t];
  part_addr_t  live_list[$];

  // Stimulus
  int          enqueues_left = 0;
  bit          lookups_on    = 1'b0;
  bit          credits_on    = 1'b0;
  lookup_t     lookups[$];

  bit          next_enq;
  part_addr_t  next_enq_addr;
  logic [POOL_LINE_BITS-1:0] next_enq_line;
  bit          next_lookup;
  part_addr_t  next_lookup_addr;
  bit          next_credit;
  beat_t       next_beat;
  bit          next_beat_valid;

  // Scheduler and ECC and DFI stage
  part_addr_t  notices[$];
  int          notice_total   = 0;
  int          credit_given   = 0;
  int          flushes        = 0;
  int          drained[part_addr_t];
  int          drained_total  = 0;
  bit          beat_waiting   = 1'b0;
  logic [BEAT_BITS-1:0] beat_low;
  logic        phy_sync1 = 1'b0;
  logic        phy_sync2 = 1'b0;
  logic        phy_sync3 = 1'b0;
  logic        phy_run_q = 1'b0;
  bit          phy_resetting = 1'b0;

  function automatic part_addr_t line_address(int index);
    part_addr_t addr;
    int         column;
    column      = 3 * index + 1;
    addr[6:0]   = column[6:0];
    addr[11:7]  = index % BANKS;
    addr[29:12] = 500 + index;
    addr[36:30] = column[13:7];
    return addr;
  endfunction

  function automatic part_addr_t notice_address();
    return {sch_drain_column[13:7], sch_drain_row, sch_drain_bank, sch_drain_column[6:0]};
  endfunction

  function automatic string address_text(part_addr_t addr);
    return $sformatf("bank %0d row %0d column %0d", addr[11:7], addr[29:12], {addr[36:30], addr[6:0]});
  endfunction

  // Reads whose last beat the partition has captured by an edge
  function automatic int answered(longint clock_edge);
    int count;
    count = 0;
    foreach (answered_at[index]) begin
      if (answered_at[index] <= clock_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  // Reads picked before a pick edge whose last beat the partition had
  // not captured two edges earlier
  function automatic int outstanding(longint pick_edge);
    return requested - answered(pick_edge - 2);
  endfunction

  // ===================================================================
  // Core domain: sample, then plan the inputs of the next edge
  // ===================================================================
  always @(posedge core_clk) begin : core_side
    if (running) begin
      sample_core();
    end
    plan_core();
    cycle++;
  end

  always @(negedge core_clk) begin : core_drive
    enq_valid        <= next_enq;
    enq_addr         <= next_enq ? next_enq_addr : part_addr_t'({$urandom, $urandom});
    enq_pool_line    <= next_enq ? next_enq_line : POOL_LINE_BITS'($urandom);
    lookup_valid     <= next_lookup;
    lookup_addr      <= next_lookup ? next_lookup_addr : part_addr_t'({$urandom, $urandom});
    sch_drain_credit <= next_credit;
    pool_beat_valid  <= next_beat_valid;
    pool_beat_last   <= next_beat_valid && next_beat.last;
    pool_beat_data   <= next_beat_valid ? next_beat.data : BEAT_BITS'({8{$urandom}});
  end

  task automatic sample_core();
    // Queue credits and freed pool lines
    credits += enq_credit;
    credit_total += enq_credit;
    if (line_free_valid) begin
      if (!pool_used[line_free_line]) begin
        fail($sformatf("pool line %0d freed while not in use", line_free_line));
      end
      pool_used[line_free_line] = 1'b0;
      lines_freed++;
    end

    // Pool reads, loaded one edge after their pick
    if (pool_read_valid) begin
      read_t request;
      request.line = pool_read_line;
      request.seen = cycle;
      reads.push_back(request);
      requested++;
      if (outstanding(cycle - 2) > READS_MAX && !reads_reported) begin
        fail($sformatf("pool read of line %0d picked with %0d reads outstanding, the top queues %0d",
                       pool_read_line, outstanding(cycle - 2) - 1, READS_MAX));
        reads_reported = 1'b1;
      end
    end

    // Lookup answers, two edges after the capture
    if (lookups.size() != 0 && lookups[0].due == cycle) begin
      lookup_t expected;
      expected = lookups.pop_front();
      if (!lookup_hit || lookup_pool_line != expected.line) begin
        fail($sformatf("lookup answered hit %b line %0d, expected a hit on line %0d", lookup_hit,
                       lookup_pool_line, expected.line));
      end
    end else if (lookup_hit) begin
      fail("lookup_hit with no lookup");
    end

    // Drain notices and flushes
    if (sch_drain_valid) begin
      if (!live_line.exists(notice_address())) begin
        fail($sformatf("drain notice for %s, which was never enqueued", address_text(notice_address())));
      end
      notices.push_back(notice_address());
      notice_total++;
    end
    if (sch_drain_flush) begin
      $display("cycle %0d: flush voids %0d notices, %0d pool reads requested so far", cycle, notices.size(),
               requested);
      notices.delete();
      flushes++;
      requested_at_flush = requested;
    end
  endtask

  task automatic plan_core();
    int earlier;
    next_enq        = 1'b0;
    next_lookup     = 1'b0;
    next_credit     = 1'b0;
    next_beat_valid = 1'b0;

    // Enqueue of a new line, with a credit and a free pool line
    if (enqueues_left > 0 && credits > 0) begin
      int line;
      line = -1;
      for (int index = 0; index < POOL_LINES; index++) begin
        if (!pool_used[index]) begin
          line = index;
          break;
        end
      end
      if (line >= 0) begin
        next_enq      = 1'b1;
        next_enq_addr = line_address(write_addr.size());
        next_enq_line = line;
        credits--;
        enqueues_left--;
        pool_used[line] = 1'b1;
        pool_data[line] = make_line(write_addr.size());
        live_line[next_enq_addr] = line;
        live_list.push_back(next_enq_addr);
        write_addr.push_back(next_enq_addr);
        write_data.push_back(pool_data[line]);
        pair_busy[cycle] = 1'b1;
      end
    end

    // Lookup of a line enqueued at an earlier edge; its forward read
    // takes the pair when the top has the hit
    earlier = next_enq ? live_list.size() - 1 : live_list.size();
    if (lookups_on && earlier > 0) begin
      lookup_t expected;
      next_lookup      = 1'b1;
      next_lookup_addr = live_list[$urandom % earlier];
      expected.due     = cycle + 3;
      expected.line    = live_line[next_lookup_addr];
      lookups.push_back(expected);
      pair_busy[cycle + 4] = 1'b1;
    end

    // Drain credits up to a fixed number in hand
    if (credits_on && credit_given - notice_total < CREDIT_HELD) begin
      next_credit = 1'b1;
      credit_given++;
    end

    // Drain read: in request order, in a cycle free of ingest and forward
    // reads, never right after the previous one
    if (reads.size() != 0 && reads[0].seen <= cycle - 1 && !pair_busy.exists(cycle) && last_issue != cycle - 1) begin
      read_t request;
      beat_t beat;
      request    = reads.pop_front();
      last_issue = cycle;
      beat.drive_at = cycle + 1;
      beat.last     = 1'b0;
      beat.data     = pool_data[request.line][BEAT_BITS-1:0];
      beats.push_back(beat);
      beat.drive_at = cycle + 2;
      beat.last     = 1'b1;
      beat.data     = pool_data[request.line][LINE_BITS-1:BEAT_BITS];
      beats.push_back(beat);
      answered_at.push_back(cycle + 3);
    end
    if (beats.size() != 0 && beats[0].drive_at == cycle) begin
      next_beat       = beats.pop_front();
      next_beat_valid = 1'b1;
    end
    if (pair_busy.exists(cycle - 8)) begin
      pair_busy.delete(cycle - 8);
    end
  endtask

  // ===================================================================
  // PHY side: ECC and DFI stage
  // ===================================================================
  always @(posedge phy_clk) begin : phy_side
    logic [BEAT_BITS-1:0] beat;
    beat = drain_data;
    if (running) begin
      if (!phy_run_q && drain_valid) begin
        fail("drain_valid high while the PHY side is in reset");
      end
      if (drain_valid) begin
        if (beat_waiting) begin
          beat_waiting = 1'b0;
          drain_line({beat, beat_low});
        end else begin
          beat_waiting = 1'b1;
          beat_low     = beat;
        end
      end else if (beat_waiting) begin
        beat_waiting = 1'b0;
        if (!phy_resetting) begin
          fail("drain_ carried half a line");
        end
      end
    end
    phy_sync1 <= rst_phy_n;
    phy_sync2 <= phy_sync1;
    phy_sync3 <= phy_sync2;
    phy_run_q <= phy_sync3;
  end

  // The k-th complete line belongs to the k-th valid notice
  task automatic drain_line(line_t data);
    int unsigned serial;
    part_addr_t  expected;
    serial = line_sequence(data);
    if (notices.size() == 0) begin
      fail($sformatf("line of write %0d left on drain_ with no valid notice", serial));
      return;
    end
    expected = notices.pop_front();
    if (answered(cycle) <= requested_at_flush) begin
      fail($sformatf("line of write %0d left on drain_ when %0d of the %0d pool reads made before the last flush had been answered",
                     serial, answered(cycle), requested_at_flush));
    end
    if (serial >= write_addr.size() || data != write_data[serial]) begin
      fail($sformatf("line on drain_ for the notice of %s carries unknown data", address_text(expected)));
      return;
    end
    if (write_addr[serial] != expected) begin
      fail($sformatf("line of %s left on drain_ for the notice of %s", address_text(write_addr[serial]),
                     address_text(expected)));
      return;
    end
    drained[expected] = drained.exists(expected) ? drained[expected] + 1 : 1;
    drained_total++;
    if (drained[expected] > 1) begin
      fail($sformatf("line of %s left on drain_ twice", address_text(expected)));
    end
  endtask

  // ===================================================================
  // Sequencing
  // ===================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.01;
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_phy_n  = 1'b0;
    rst_ring_n = 1'b0;
    #(6 * RING_PERIOD);
    $asserton;
    running = 1'b1;
    #(0.37 * RING_PERIOD);
    rst_ring_n = 1'b1;
    #(0.41 * PHY_PERIOD);
    rst_phy_n = 1'b1;
    @(posedge core_clk);
    #(0.3 * core_period);
    rst_core_n = 1'b1;
    for (int count = 0; count < 200 && credit_total < WQ_DEPTH; count++) begin
      wait_cycles(1);
    end
    if (credit_total != WQ_DEPTH) begin
      fail($sformatf("the partition returned %0d credits after reset, expected %0d", credit_total, WQ_DEPTH));
    end
  endtask

  task automatic pulse_phy_reset(real fall_phase, real rise_phase);
    int flushes_before;
    flushes_before = flushes;
    @(posedge phy_clk);
    #(fall_phase * PHY_PERIOD);
    phy_resetting = 1'b1;
    rst_phy_n     = 1'b0;
    repeat (5) @(posedge phy_clk);
    #(rise_phase * PHY_PERIOD);
    rst_phy_n = 1'b1;
    wait_cycles(RESET_GAP);
    phy_resetting = 1'b0;
    if (flushes != flushes_before + 1) begin
      fail($sformatf("%0d flush pulses for one PHY reset", flushes - flushes_before));
    end
  endtask

  // Pool reads wait behind forward reads while the PHY side is reset four
  // times. After each clear the returned lines are picked again. Once the
  // forward reads stop, the top answers every read in order, and only
  // lines requested after the last clear may leave on drain_.
  task automatic test_reads_across_clears();
    real phases[RESETS] = '{0.15, 0.4, 0.65, 0.9};
    int  before_last;

    credits_on    = 1'b1;
    wait_cycles(20);
    enqueues_left = LINES;
    wait_cycles(LINES / 2);
    lookups_on = 1'b1;
    for (int count = 0; count < 200 && (enqueues_left != 0 || notice_total < PICKED); count++) begin
      wait_cycles(1);
    end
    if (enqueues_left != 0 || notice_total != PICKED) begin
      fail($sformatf("%0d lines enqueued and %0d picked before the first PHY reset, expected %0d and %0d",
                     LINES - enqueues_left, notice_total, LINES, PICKED));
    end
    wait_cycles(20);

    for (int round = 0; round < RESETS; round++) begin
      pulse_phy_reset(phases[round], phases[RESETS - 1 - round]);
    end
    if (drained_total != 0) begin
      fail($sformatf("%0d lines left while the pool pair was busy", drained_total));
    end
    before_last = requested_at_flush;
    lookups_on  = 1'b0;
    $display("pool reads: %0d requested, %0d of them before the last flush", requested, before_last);

    for (int count = 0; count < LINE_TIMEOUT && drained_total < LINES; count++) begin
      wait_cycles(1);
    end
    wait_cycles(100);
    credits_on = 1'b0;
  endtask

  task automatic final_checks();
    int in_use;
    foreach (write_addr[serial]) begin
      if (!drained.exists(write_addr[serial])) begin
        fail($sformatf("line of %s never left on drain_", address_text(write_addr[serial])));
        break;
      end
    end
    if (notices.size() != 0) begin
      fail($sformatf("%0d notices have no line", notices.size()));
    end
    if (reads.size() != 0 || beats.size() != 0) begin
      fail($sformatf("%0d pool reads still unanswered", reads.size()));
    end
    in_use = 0;
    foreach (pool_used[index]) begin
      in_use += pool_used[index];
    end
    if (in_use != 0) begin
      fail($sformatf("%0d pool lines never freed", in_use));
    end
    if (credits != WQ_DEPTH) begin
      fail($sformatf("%0d of %0d queue credits returned", credits, WQ_DEPTH));
    end
  endtask

  initial begin
    $assertoff;
    $display("partition bench, WQ_DEPTH %0d, %0d lines", WQ_DEPTH, LINES);
    foreach (pool_used[index]) begin
      pool_used[index] = 1'b0;
    end
    power_on();
    test_reads_across_clears();
    final_checks();
    $display("summary: %0d lines drained, %0d notices, %0d flushes, %0d pool reads, %0d pool lines freed",
             drained_total, notice_total, flushes, requested, lines_freed);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #20000.0;
    $display("BENCH FAIL: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
