// =====================================================================
// wdb_drain_feed.sv
// Drain pool reads and beat launch to the partitions
// =====================================================================

module wdb_drain_feed
  import wdb_pkg::*;
#(
  parameter int QUEUE_DEPTH = PHY_FIFO_BEATS / 2
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       test_enable,

  // Partition requests
  input  logic [SUBCHANNELS-1:0]                     pool_read_valid,
  input  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] pool_read_line,

  // Pool
  output logic [SUBCHANNELS-1:0]                     drain_request,
  output logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] drain_line,
  input  logic [SUBCHANNELS-1:0]                     drain_grant,
  input  logic [SUBCHANNELS-1:0][BEAT_BITS-1:0]      read_low,
  input  logic [SUBCHANNELS-1:0][BEAT_BITS-1:0]      read_high,

  // Pool buses
  output logic [SUBCHANNELS-1:0]                     pool_beat_valid,
  output logic [SUBCHANNELS-1:0]                     pool_beat_last,
  output logic [SUBCHANNELS-1:0][BEAT_BITS-1:0]      pool_beat_data
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  for (genvar s = 0; s < SUBCHANNELS; s++) begin : g_subchannel

    logic                      request_valid_q;
    logic [POOL_LINE_BITS-1:0] request_line_q;

    logic [POOL_LINE_BITS-1:0] queue_line_q [QUEUE_DEPTH];
    logic [POINTER_BITS-1:0]   head_q;
    logic [POINTER_BITS-1:0]   tail_q;
    logic [POINTER_BITS:0]     count_q;
    logic                      queue_empty;
    logic                      push;
    logic                      pop;

    logic                      low_q;
    logic                      high_q;
    logic                      held_valid_q;
    logic                      held_last_q;
    logic [BEAT_BITS-1:0]      held_q;
    logic                      hold;
    logic                      hold_high_q;
    logic                      select_held_q;
    logic                      select_high_q;
    logic                      select_low_q;
    logic                      held_clk;
    logic                      beat_valid_q;
    logic                      beat_last_q;
    logic [BEAT_BITS-1:0]      beat_data_q;
    logic                      beat_clk;

    // Port capture
    // The capture takes no reset. It reloads every cycle, and the
    // partition holds its outputs low through its own core reset.
    always_ff @(posedge clk) begin
      request_valid_q <= pool_read_valid[s];
      request_line_q  <= pool_read_line[s];
    end

    // Request queue
    // Every request is written and every grant pops. A grant of the
    // bypassed request pops the entry written on the same edge, so the
    // queue writes never wait for the arbiter. A partition stops picking
    // while half its FIFO's worth of reads wait for beats, also across a
    // PHY clear, so the queue never overflows.
    assign queue_empty = (count_q == '0);
    assign pop         = drain_grant[s];
    assign push        = request_valid_q;

    always_ff @(posedge clk) begin
      if (push) begin
        queue_line_q[tail_q] <= request_line_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q  <= '0;
        tail_q  <= '0;
        count_q <= '0;
      end else begin
        if (pop) begin
          head_q <= (head_q == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : head_q + 1'b1;
        end
        if (push) begin
          tail_q <= (tail_q == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : tail_q + 1'b1;
        end
        count_q <= count_q + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      end
    end

    // Read request
    // A line takes two cycles on the pool bus. A read may still follow a
    // grant at the next cycle once, because one beat can wait in the hold
    // register, so a single pair cycle lost to an ingest write or a
    // forward read leaves no gap on the bus.
    assign drain_request[s] = ~(low_q & (high_q | held_valid_q)) & (request_valid_q | ~queue_empty);
    assign drain_line[s]    = queue_empty ? request_line_q : queue_line_q[head_q];

    // Beat launch
    // The oldest beat goes first: the held beat, then SRAM B's, then
    // SRAM A's. The newer of two waiting beats is held.
    assign hold = (held_valid_q & (low_q | high_q)) | (low_q & high_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_q        <= 1'b0;
        high_q       <= 1'b0;
        held_valid_q <= 1'b0;
        held_last_q  <= 1'b0;
        beat_valid_q <= 1'b0;
        beat_last_q  <= 1'b0;
      end else begin
        low_q        <= drain_grant[s];
        high_q       <= low_q;
        held_valid_q <= hold;
        held_last_q  <= held_valid_q & high_q;
        beat_valid_q <= held_valid_q | low_q | high_q;
        beat_last_q  <= held_valid_q ? held_last_q : high_q;
      end
    end

    // Beat selects
    // Each data select is decoded a cycle ahead from the flags' next
    // values, into a register of its own whose only loads are the 256
    // select gates, so that the data paths from the pool SRAMs start
    // from a register placed among those gates.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_high_q   <= 1'b0;
        select_held_q <= 1'b0;
        select_high_q <= 1'b0;
        select_low_q  <= 1'b1;
      end else begin
        hold_high_q   <= hold & low_q;
        select_held_q <= hold;
        select_high_q <= ~hold & low_q;
        select_low_q  <= ~hold & ~low_q;
      end
    end

    wdb_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (hold),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_q <= hold_high_q ? read_high[s] : read_low[s];
    end

    wdb_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (held_valid_q | low_q | high_q),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    // The selects are exclusive, so the select is a plain AND-OR.
    always_ff @(posedge beat_clk) begin
      beat_data_q <= ({BEAT_BITS{select_held_q}} & held_q) |
                     ({BEAT_BITS{select_high_q}} & read_high[s]) |
                     ({BEAT_BITS{select_low_q}} & read_low[s]);
    end

    assign pool_beat_valid[s] = beat_valid_q;
    assign pool_beat_last[s]  = beat_last_q;
    assign pool_beat_data[s]  = beat_data_q;

    // Checks
    queue_overflow : assert property (
      @(posedge clk) disable iff (!rst_n) !push || pop || count_q != (POINTER_BITS + 1)'(QUEUE_DEPTH));
    queue_underflow : assert property (
      @(posedge clk) disable iff (!rst_n) !pop || push || !queue_empty);
    beats_held_once : assert property (
      @(posedge clk) disable iff (!rst_n) !(held_valid_q & low_q & high_q));
    selects_decoded : assert property (
      @(posedge clk) disable iff (!rst_n)
        hold_high_q == (held_valid_q & high_q) && select_held_q == held_valid_q &&
        select_high_q == (~held_valid_q & high_q) && select_low_q == (~held_valid_q & ~high_q));

  end

endmodule
