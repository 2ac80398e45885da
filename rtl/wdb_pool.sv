// =====================================================================
// wdb_pool.sv
// Write data pool SRAM pairs and their arbiters
// =====================================================================

module wdb_pool
  import wdb_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Ingest write
  input  logic [SUBCHANNELS-1:0]                     write,
  input  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] write_line,
  input  logic [BEAT_BITS-1:0]                       write_low,
  input  logic [BEAT_BITS-1:0]                       write_high,

  // Forward read
  input  logic [SUBCHANNELS-1:0]                     forward_request,
  input  logic [POOL_LINE_BITS-1:0]                  forward_line,

  // Drain read
  input  logic [SUBCHANNELS-1:0]                     drain_request,
  input  logic [SUBCHANNELS-1:0][POOL_LINE_BITS-1:0] drain_line,
  output logic [SUBCHANNELS-1:0]                     drain_grant,

  // Read data, SRAM A one edge after the operation, SRAM B two
  output logic [SUBCHANNELS-1:0][BEAT_BITS-1:0]      read_low,
  output logic [SUBCHANNELS-1:0][BEAT_BITS-1:0]      read_high
);

  for (genvar s = 0; s < SUBCHANNELS; s++) begin : g_pair

    logic                      low_enable;
    logic [POOL_LINE_BITS-1:0] low_line;
    logic                      high_enable_q;
    logic                      high_write_q;
    logic [POOL_LINE_BITS-1:0] high_line_q;

    // Arbiter
    // The ingest write is never refused, because its enqueue follows at a
    // fixed distance from the host port.
    assign drain_grant[s] = drain_request[s] & ~write[s] & ~forward_request[s];
    assign low_enable     = write[s] | forward_request[s] | drain_request[s];

    always_comb begin
      if (write[s]) begin
        low_line = write_line[s];
      end else if (forward_request[s]) begin
        low_line = forward_line;
      end else begin
        low_line = drain_line[s];
      end
    end

    // SRAM B follows SRAM A by one cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        high_enable_q <= 1'b0;
      end else begin
        high_enable_q <= low_enable;
      end
    end

    always_ff @(posedge clk) begin
      high_write_q <= write[s];
      high_line_q  <= low_line;
    end

    // Pair
    wdb_sram_64x256 u_low (
      .clk        (clk),
      .enable     (low_enable),
      .write      (write[s]),
      .addr       (low_line),
      .write_data (write_low),
      .read_data  (read_low[s])
    );

    wdb_sram_64x256 u_high (
      .clk        (clk),
      .enable     (high_enable_q),
      .write      (high_write_q),
      .addr       (high_line_q),
      .write_data (write_high),
      .read_data  (read_high[s])
    );

  end

endmodule
