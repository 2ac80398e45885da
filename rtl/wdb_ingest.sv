// =====================================================================
// wdb_ingest.sv
// Host port, pool write and partition request buses
// =====================================================================

module wdb_ingest
  import wdb_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       rst_early_n,
  input  logic                                       test_enable,

  // Host port
  input  logic                                       host_valid,
  output logic                                       host_ready,
  input  logic [HOST_ADDR_BITS-1:6]                  host_addr,
  input  logic [LINE_BITS-1:0]                       host_data,

  // Forward request from its port register
  input  logic                                       forward_valid,
  input  logic [HOST_ADDR_BITS-1:6]                  forward_addr,

  // Allocator
  input  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] alloc_line,
  input  logic [SUBCHANNELS-1:0][5:0]                credit_count,
  input  logic [SUBCHANNELS-1:0][POOL_LINE_BITS:0]   free_count,

  // Pool write, low half now and high half one cycle later
  output logic [SUBCHANNELS-1:0]                     pool_write,
  output logic [BEAT_BITS-1:0]                       pool_write_low,
  output logic [BEAT_BITS-1:0]                       pool_write_high,

  // Partition buses
  output logic [SUBCHANNELS-1:0]                     enq_valid,
  output logic [PART_ADDR_BITS-1:0]                  enq_addr,
  output logic [POOL_LINE_BITS-1:0]                  enq_pool_line,
  output logic [SUBCHANNELS-1:0]                     lookup_valid,
  output logic [PART_ADDR_BITS-1:0]                  lookup_addr
);

  logic                          host_ready_q;
  logic                          transfer;
  logic                          capture_clk;
  logic                          high_clk;

  logic                          write_valid_q;
  logic [HOST_ADDR_BITS-1:6]     write_addr_q;
  logic [LINE_BITS-1:0]          write_data_q;
  logic [BEAT_BITS-1:0]          write_high_q;
  logic [2:0]                    write_subchannel;

  logic [SUBCHANNELS-1:0]        enq_valid_q;
  logic [PART_ADDR_BITS-1:0]     enq_addr_q;
  logic [POOL_LINE_BITS-1:0]     enq_line_q;
  logic [SUBCHANNELS-1:0]        lookup_valid_q;
  logic [PART_ADDR_BITS-1:0]     lookup_addr_q;

  logic                          ready_next;

  // ------------------------------------------------------------------
  // Port capture
  // ------------------------------------------------------------------
  assign transfer = host_valid & host_ready_q;

  wdb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_addr_q <= host_addr;
    write_data_q <= host_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= transfer;
    end
  end

  assign write_subchannel = write_addr_q[8:6];

  // ------------------------------------------------------------------
  // Pool write
  // ------------------------------------------------------------------
  // Low half to SRAM A one edge after the port, high half to SRAM B on
  // the edge after that.
  always_comb begin
    pool_write                   = '0;
    pool_write[write_subchannel] = write_valid_q;
  end

  wdb_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (write_valid_q),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    write_high_q <= write_data_q[LINE_BITS-1:BEAT_BITS];
  end

  assign pool_write_low  = write_data_q[BEAT_BITS-1:0];
  assign pool_write_high = write_high_q;

  // ------------------------------------------------------------------
  // Enqueue launch
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid_q <= '0;
    end else begin
      enq_valid_q <= pool_write;
    end
  end

  always_ff @(posedge clk) begin
    enq_addr_q <= write_addr_q[HOST_ADDR_BITS-1:9];
    enq_line_q <= alloc_line[write_subchannel];
  end

  assign enq_valid     = enq_valid_q;
  assign enq_addr      = enq_addr_q;
  assign enq_pool_line = enq_line_q;

  // ------------------------------------------------------------------
  // Lookup launch
  // ------------------------------------------------------------------
  // Same distance from the ports as the enqueue, so a lookup sees every
  // write taken on an earlier edge and none taken on its own edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= '0;
    end else begin
      lookup_valid_q                    <= '0;
      lookup_valid_q[forward_addr[8:6]] <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_addr_q <= forward_addr[HOST_ADDR_BITS-1:9];
  end

  assign lookup_valid = lookup_valid_q;
  assign lookup_addr  = lookup_addr_q;

  // ------------------------------------------------------------------
  // Host ready
  // ------------------------------------------------------------------
  // The counts lag the port by one edge. Each subchannel must cover the
  // write in the port register, one more on the next edge while ready
  // is high, and the one that the new ready admits.
  always_comb begin
    logic [1:0] need;
    ready_next = 1'b1;
    for (int s = 0; s < SUBCHANNELS; s++) begin
      need = 2'd1 + 2'(host_ready_q) + 2'(pool_write[s]);
      if (credit_count[s] < 6'(need) || free_count[s] < (POOL_LINE_BITS + 1)'(need)) begin
        ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      host_ready_q <= 1'b0;
    end else begin
      host_ready_q <= ready_next;
    end
  end

  assign host_ready = host_ready_q;

endmodule
