// =====================================================================
// wdb_pool_alloc.sv
// Pool line free maps and enqueue credits
// =====================================================================

module wdb_pool_alloc
  import wdb_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // Partition returns
  input  logic [SUBCHANNELS-1:0][1:0]                    enq_credit,
  input  logic [SUBCHANNELS-1:0]                         line_free_valid,
  input  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0]     line_free_line,

  // Ingest
  input  logic [SUBCHANNELS-1:0]                         allocate,
  output logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0]     alloc_line,
  output logic [SUBCHANNELS-1:0][5:0]                    credit_count,
  output logic [SUBCHANNELS-1:0][POOL_LINE_BITS:0]       free_count,

  // Frees checked against the forward reads
  output logic [SUBCHANNELS-1:0]                         free_valid,
  output logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0]     free_line,
  input  logic [SUBCHANNELS-1:0]                         free_held,

  // Held line after its last forward read
  input  logic                                           release_valid,
  input  logic [2:0]                                     release_subchannel,
  input  logic [POOL_LINE_BITS-1:0]                      release_line
);

  // ------------------------------------------------------------------
  // Line map helpers
  // ------------------------------------------------------------------
  function automatic logic [POOL_LINES-1:0] line_decode(input logic [POOL_LINE_BITS-1:0] line);
    return POOL_LINES'(1) << line;
  endfunction

  // Lowest free line, found among groups of eight and then inside the
  // chosen group, which keeps the refill path to about ten gates.
  localparam int GROUP_BITS = 8;
  localparam int GROUPS     = POOL_LINES / GROUP_BITS;

  function automatic logic [GROUP_BITS-1:0] lowest_of_eight(input logic [GROUP_BITS-1:0] bits);
    logic [GROUP_BITS-1:0] below;
    below = bits << 1;
    for (int shift = 1; shift < GROUP_BITS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [POOL_LINES-1:0] lowest_set(input logic [POOL_LINES-1:0] bits);
    logic [GROUPS-1:0]     group_any;
    logic [GROUPS-1:0]     group_first;
    logic [POOL_LINES-1:0] first;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |bits[group*GROUP_BITS +: GROUP_BITS];
    end
    group_first = lowest_of_eight(group_any);
    for (int group = 0; group < GROUPS; group++) begin
      first[group*GROUP_BITS +: GROUP_BITS] = group_first[group]
                                              ? lowest_of_eight(bits[group*GROUP_BITS +: GROUP_BITS])
                                              : '0;
    end
    return first;
  endfunction

  function automatic logic [2:0] index_of_eight(input logic [GROUP_BITS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int position = 0; position < GROUP_BITS; position++) begin
      if (onehot[position]) begin
        index = index | 3'(position);
      end
    end
    return index;
  endfunction

  function automatic logic [POOL_LINE_BITS-1:0] lowest_index(input logic [POOL_LINES-1:0] bits);
    logic [GROUPS-1:0]     group_any;
    logic [GROUPS-1:0]     group_first;
    logic [GROUP_BITS-1:0] chosen;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |bits[group*GROUP_BITS +: GROUP_BITS];
    end
    group_first = lowest_of_eight(group_any);
    chosen = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_first[group]) begin
        chosen = chosen | bits[group*GROUP_BITS +: GROUP_BITS];
      end
    end
    return {index_of_eight(group_first), index_of_eight(lowest_of_eight(chosen))};
  endfunction

  // ------------------------------------------------------------------
  // Per subchannel
  // ------------------------------------------------------------------
  for (genvar s = 0; s < SUBCHANNELS; s++) begin : g_subchannel

    logic [1:0]                credit_in_q;
    logic                      free_valid_q;
    logic [POOL_LINE_BITS-1:0] free_line_q;

    logic [5:0]                credit_q;
    logic [POOL_LINE_BITS:0]   count_q;
    logic [POOL_LINES-1:0]     map_q;
    logic                      candidate_valid_q;
    logic [POOL_LINE_BITS-1:0] candidate_line_q;

    logic                      direct_valid_q;
    logic [POOL_LINE_BITS-1:0] direct_line_q;
    logic                      release_here;
    logic [POOL_LINES-1:0]     free_lines;
    logic                      refill;
    logic [POOL_LINES-1:0]     first_free;

    // Port capture
    // The captures take no reset: they reload every cycle, and the
    // partition holds its outputs low through its own core reset.
    always_ff @(posedge clk) begin
      credit_in_q  <= enq_credit[s];
      free_valid_q <= line_free_valid[s];
      free_line_q  <= line_free_line[s];
    end

    // Forward read check
    // A line with a forward read still waiting stays allocated. The
    // forward unit marks the read and releases the line after it. Other
    // frees enter the map one edge after the check, to keep the check
    // out of the map update path.
    assign free_valid[s] = free_valid_q;
    assign free_line[s]  = free_line_q;
    assign release_here  = release_valid & (release_subchannel == 3'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        direct_valid_q <= 1'b0;
      end else begin
        direct_valid_q <= free_valid_q & ~free_held[s];
      end
    end

    always_ff @(posedge clk) begin
      direct_line_q <= free_line_q;
    end

    // Free map and candidate
    // The candidate line is kept out of the map, so the ingest takes it
    // straight from a register and the map refills it behind.
    assign free_lines = (direct_valid_q ? line_decode(direct_line_q) : '0)
                      | (release_here ? line_decode(release_line) : '0);
    assign refill     = ~candidate_valid_q | allocate[s];
    assign first_free = lowest_set(map_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        map_q             <= '1;
        candidate_valid_q <= 1'b0;
        candidate_line_q  <= '0;
      end else begin
        map_q <= (map_q & ~(refill ? first_free : '0)) | free_lines;
        if (refill) begin
          candidate_valid_q <= |map_q;
          candidate_line_q  <= lowest_index(map_q);
        end
      end
    end

    // Free line count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= (POOL_LINE_BITS + 1)'(POOL_LINES);
      end else begin
        count_q <= count_q
                 + (POOL_LINE_BITS + 1)'(direct_valid_q)
                 + (POOL_LINE_BITS + 1)'(release_here)
                 - (POOL_LINE_BITS + 1)'(allocate[s]);
      end
    end

    // Enqueue credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= '0;
      end else begin
        credit_q <= credit_q + 6'(credit_in_q) - 6'(allocate[s]);
      end
    end

    assign alloc_line[s]   = candidate_line_q;
    assign credit_count[s] = credit_q;
    assign free_count[s]   = count_q;

    // Checks
    allocate_has_line : assert property (
      @(posedge clk) disable iff (!rst_n) !allocate[s] || candidate_valid_q);
    allocate_has_credit : assert property (
      @(posedge clk) disable iff (!rst_n) !allocate[s] || credit_q != '0);
    free_of_free_line : assert property (
      @(posedge clk) disable iff (!rst_n)
      !free_valid_q || !(map_q[free_line_q] || (candidate_valid_q && candidate_line_q == free_line_q)));
    release_of_free_line : assert property (
      @(posedge clk) disable iff (!rst_n)
      !release_here || !(map_q[release_line] || (candidate_valid_q && candidate_line_q == release_line)));

  end

endmodule
