// =====================================================================
// wdb_forward.sv
// Forward request, lookup answer, pool read and response
// =====================================================================

module wdb_forward
  import wdb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       rst_early_n,
  input  logic                                       test_enable,

  // Forward port
  input  logic                                       fwd_req_valid,
  output logic                                       fwd_req_ready,
  input  logic [HOST_ADDR_BITS-1:6]                  fwd_req_addr,
  output logic                                       fwd_rsp_valid,
  output logic                                       fwd_rsp_hit,
  output logic [LINE_BITS-1:0]                       fwd_rsp_data,

  // Request to the lookup launch
  output logic                                       request_valid,
  output logic [HOST_ADDR_BITS-1:6]                  request_addr,

  // Partition answers
  input  logic [SUBCHANNELS-1:0]                     lookup_hit,
  input  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] lookup_pool_line,

  // Pool
  input  logic [SUBCHANNELS-1:0]                     pool_write,
  output logic [SUBCHANNELS-1:0]                     forward_request,
  output logic [POOL_LINE_BITS-1:0]                  forward_line,
  input  logic [SUBCHANNELS-1:0][BEAT_BITS-1:0]      read_low,
  input  logic [SUBCHANNELS-1:0][BEAT_BITS-1:0]      read_high,

  // Allocator frees, held while a forward read of the line waits
  input  logic [SUBCHANNELS-1:0]                     free_valid,
  input  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] free_line,
  output logic [SUBCHANNELS-1:0]                     free_held,
  output logic                                       release_valid,
  output logic [2:0]                                 release_subchannel,
  output logic [POOL_LINE_BITS-1:0]                  release_line
);

  localparam int POINTER_BITS  = $clog2(QUEUE_DEPTH);
  localparam int LOOKUP_STAGES = 3;

  // Tower logic channel of each pool pair, 0 west and 1 east
  // (specification, section "Tower")
  localparam logic [SUBCHANNELS-1:0] POOL_CHANNEL = 8'b1001_1100;

  logic                          ready_q;
  logic                          running_q;
  logic                          request_valid_q;
  logic [HOST_ADDR_BITS-1:6]     request_addr_q;
  logic [POINTER_BITS:0]         outstanding_q;

  logic [LOOKUP_STAGES-1:0]      stage_valid_q;
  logic [2:0]                    stage_subchannel_q [LOOKUP_STAGES];

  logic                          answer_hit_q;
  logic [POOL_LINE_BITS-1:0]     answer_line_q;
  logic                          answer_valid_q;
  logic [2:0]                    answer_subchannel_q;
  logic                          answer_hit;
  logic [POOL_LINE_BITS-1:0]     answer_line;

  logic [QUEUE_DEPTH-1:0]        queue_valid_q;
  logic [QUEUE_DEPTH-1:0]        queue_hit_q;
  logic [QUEUE_DEPTH-1:0]        queue_freed_q;
  logic [2:0]                    queue_subchannel_q [QUEUE_DEPTH];
  logic [POOL_LINE_BITS-1:0]     queue_line_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]        head_q;
  logic [QUEUE_DEPTH-1:0]        tail_q;
  logic                          queue_empty;

  logic                          answer_freed;
  logic [QUEUE_DEPTH-1:0]        queue_freed;
  logic                          low_shared;
  logic                          release_valid_q;
  logic [2:0]                    release_subchannel_q;
  logic [POOL_LINE_BITS-1:0]     release_line_q;

  logic                          head_valid;
  logic                          head_hit;
  logic                          head_freed;
  logic [2:0]                    head_subchannel;
  logic [POOL_LINE_BITS-1:0]     head_line;
  logic                          issue;
  logic                          push;
  logic                          pop;

  logic                          low_valid_q;
  logic                          low_hit_q;
  logic                          low_freed_q;
  logic [2:0]                    low_subchannel_q;
  logic [POOL_LINE_BITS-1:0]     low_line_q;
  logic                          high_valid_q;
  logic                          high_hit_q;
  logic [2:0]                    high_subchannel_q;
  logic [BEAT_BITS-1:0]          low_data_q;
  (* keep *) logic [BEAT_BITS-1:0] low_half [2];
  (* keep *) logic [BEAT_BITS-1:0] high_half [2];
  logic [BEAT_BITS-1:0]          low_word;
  logic [BEAT_BITS-1:0]          high_word;
  logic                          low_clk;
  logic                          response_clk;

  logic                          response_valid_q;
  logic                          response_hit_q;
  logic [LINE_BITS-1:0]          response_data_q;

  // ------------------------------------------------------------------
  // Port capture
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= fwd_req_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_req_valid & ready_q) begin
      request_addr_q <= fwd_req_addr;
    end
  end

  assign request_valid = request_valid_q;
  assign request_addr  = request_addr_q;

  // ------------------------------------------------------------------
  // Request ready
  // ------------------------------------------------------------------
  // Every request taken and not yet issued can end up in the queue,
  // because an ingest stream to one subchannel can hold the head.
  // The count lags the port register by one edge, and a request can
  // still arrive on the next edge while ready is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q
                     + (POINTER_BITS + 1)'(request_valid_q)
                     - (POINTER_BITS + 1)'(issue);
    end
  end

  // Ready rises one edge after the first edge out of reset, and falls
  // from the early reset tap one edge before the logic enters reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= running_q
                 && ({1'b0, outstanding_q}
                     + (POINTER_BITS + 2)'(request_valid_q)
                     + (POINTER_BITS + 2)'(ready_q)) < (POINTER_BITS + 2)'(QUEUE_DEPTH);
    end
  end

  assign fwd_req_ready = ready_q;

  // ------------------------------------------------------------------
  // Lookup in flight
  // ------------------------------------------------------------------
  // Launch, partition capture and partition answer. The answer is
  // captured with the last stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q  <= '0;
      answer_valid_q <= 1'b0;
    end else begin
      stage_valid_q  <= {stage_valid_q[LOOKUP_STAGES-2:0], request_valid_q};
      answer_valid_q <= stage_valid_q[LOOKUP_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_subchannel_q[0] <= request_addr_q[8:6];
    for (int stage = 1; stage < LOOKUP_STAGES; stage++) begin
      stage_subchannel_q[stage] <= stage_subchannel_q[stage-1];
    end
    answer_subchannel_q <= stage_subchannel_q[LOOKUP_STAGES-1];
  end

  // Answer capture
  // The asked partition's answer is selected ahead of the capture, by
  // the last stage's subchannel, which is a register. The answer then
  // leaves a register of its own towards the pool address muxes, with
  // no select behind it.
  always_ff @(posedge clk) begin
    answer_hit_q  <= lookup_hit[stage_subchannel_q[LOOKUP_STAGES-1]];
    answer_line_q <= lookup_pool_line[stage_subchannel_q[LOOKUP_STAGES-1]];
  end

  assign answer_hit  = answer_valid_q & answer_hit_q;
  assign answer_line = answer_line_q;

  // ------------------------------------------------------------------
  // Read queue
  // ------------------------------------------------------------------
  // The queue is bypassed when empty. Every answer is written and every
  // issue pops, so an answer that issues at once is written and popped on
  // the same edge and the queue writes never wait for the issue. A hit
  // waits while the ingest writes its pool pair, as in the pool arbiter.
  assign queue_empty = ~|(queue_valid_q & head_q);

  always_comb begin
    head_valid      = answer_valid_q;
    head_hit        = answer_hit;
    head_freed      = answer_freed;
    head_subchannel = answer_subchannel_q;
    head_line       = answer_line;
    if (!queue_empty) begin
      head_valid      = 1'b1;
      head_hit        = 1'b0;
      head_freed      = 1'b0;
      head_subchannel = '0;
      head_line       = '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (head_q[entry]) begin
          head_hit        = head_hit | queue_hit_q[entry];
          head_freed      = head_freed | queue_freed_q[entry] | queue_freed[entry];
          head_subchannel = head_subchannel | queue_subchannel_q[entry];
          head_line       = head_line | queue_line_q[entry];
        end
      end
    end
  end

  assign issue = head_valid & ~(head_hit & pool_write[head_subchannel]);
  assign pop   = issue;
  assign push  = answer_valid_q;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (push && tail_q[entry]) begin
        queue_hit_q[entry]        <= answer_hit;
        queue_subchannel_q[entry] <= answer_subchannel_q;
        queue_line_q[entry]       <= answer_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (push && tail_q[entry]) begin
        queue_freed_q[entry] <= answer_freed;
      end else if (queue_freed[entry]) begin
        queue_freed_q[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      head_q        <= QUEUE_DEPTH'(1);
      tail_q        <= QUEUE_DEPTH'(1);
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (push && tail_q[entry]) begin
          queue_valid_q[entry] <= ~(pop & queue_empty);
        end else if (pop && head_q[entry]) begin
          queue_valid_q[entry] <= 1'b0;
        end
      end
      if (pop) begin
        head_q <= {head_q[QUEUE_DEPTH-2:0], head_q[QUEUE_DEPTH-1]};
      end
      if (push) begin
        tail_q <= {tail_q[QUEUE_DEPTH-2:0], tail_q[QUEUE_DEPTH-1]};
      end
    end
  end

  always_comb begin
    forward_request                  = '0;
    forward_request[head_subchannel] = head_valid & head_hit;
  end

  assign forward_line = head_line;

  // Held lines
  // A free of a line that a waiting hit will read is held, and every
  // waiting hit of that line is marked. A hit stops holding its line once
  // its SRAM A read is done, because a reallocated line is written no
  // earlier than two edges after the SRAM B read.
  function automatic logic freed_by(input logic                                       valid,
                                    input logic [2:0]                                 subchannel,
                                    input logic [POOL_LINE_BITS-1:0]                  line,
                                    input logic [SUBCHANNELS-1:0]                     frees,
                                    input logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] lines);
    return valid & frees[subchannel] & (lines[subchannel] == line);
  endfunction

  assign answer_freed = freed_by(answer_hit, answer_subchannel_q, answer_line, free_valid, free_line);

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_freed[entry] = freed_by(queue_valid_q[entry] & queue_hit_q[entry], queue_subchannel_q[entry],
                                    queue_line_q[entry], free_valid, free_line);
    end
  end

  always_comb begin
    free_held                      = '0;
    free_held[answer_subchannel_q] = answer_freed;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_freed[entry]) begin
        free_held[queue_subchannel_q[entry]] = 1'b1;
      end
    end
  end

  // A later hit of the same line keeps it held
  always_comb begin
    low_shared = answer_hit
                 && answer_subchannel_q == low_subchannel_q
                 && answer_line == low_line_q;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_valid_q[entry] && queue_hit_q[entry]
          && queue_subchannel_q[entry] == low_subchannel_q
          && queue_line_q[entry] == low_line_q) begin
        low_shared = 1'b1;
      end
    end
  end

  // The release is registered, so the line enters the free map one edge
  // later, which only lengthens the hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= low_valid_q & low_hit_q & low_freed_q & ~low_shared;
    end
  end

  always_ff @(posedge clk) begin
    release_subchannel_q <= low_subchannel_q;
    release_line_q       <= low_line_q;
  end

  assign release_valid      = release_valid_q;
  assign release_subchannel = release_subchannel_q;
  assign release_line       = release_line_q;

  // ------------------------------------------------------------------
  // Pool read
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid_q  <= 1'b0;
      high_valid_q <= 1'b0;
    end else begin
      low_valid_q  <= issue;
      high_valid_q <= low_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    low_hit_q         <= head_hit;
    low_freed_q       <= head_freed;
    low_subchannel_q  <= head_subchannel;
    low_line_q        <= head_line;
    high_hit_q        <= low_hit_q;
    high_subchannel_q <= low_subchannel_q;
  end

  // A miss selects no pair, so its data reads as zero.
  //
  // The pairs are gathered in two halves, one for each logic channel of
  // the tower, and the halves are kept through synthesis. Gathered in
  // one tree, the read data of both channels met in the SRAM row gaps and
  // overflowed the global route there.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      low_half[half]  = '0;
      high_half[half] = '0;
    end
    for (int s = 0; s < SUBCHANNELS; s++) begin
      if (low_hit_q && low_subchannel_q == 3'(s)) begin
        low_half[POOL_CHANNEL[s]] = low_half[POOL_CHANNEL[s]] | read_low[s];
      end
      if (high_hit_q && high_subchannel_q == 3'(s)) begin
        high_half[POOL_CHANNEL[s]] = high_half[POOL_CHANNEL[s]] | read_high[s];
      end
    end
  end

  assign low_word  = low_half[0] | low_half[1];
  assign high_word = high_half[0] | high_half[1];

  wdb_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_valid_q),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data_q <= low_word;
  end

  // ------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------
  wdb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (high_valid_q),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_q <= {high_word, low_data_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      response_hit_q   <= 1'b0;
    end else begin
      response_valid_q <= high_valid_q;
      response_hit_q   <= high_valid_q & high_hit_q;
    end
  end

  assign fwd_rsp_valid = response_valid_q;
  assign fwd_rsp_hit   = response_hit_q;
  assign fwd_rsp_data  = response_data_q;

  // Checks
  queue_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) !push || !(|(queue_valid_q & tail_q)));

endmodule
