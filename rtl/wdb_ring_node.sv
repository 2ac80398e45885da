// =====================================================================
// wdb_ring_node.sv
// Register ring node with core clock handshake
// =====================================================================

module wdb_ring_node
  import wdb_pkg::*;
(
  // Clocks, resets and test
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,

  // Ring, on ring_clk
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Register access, on core_clk
  output logic        reg_valid,
  output logic        reg_write,
  output logic        reg_read,
  output logic [3:0]  reg_addr,
  output logic [63:0] reg_wdata,
  input  logic [63:0] reg_rdata,
  input  logic        reg_refused
);

  localparam int         FRAME_BITS = RING_FRAME_BYTES * 8;
  localparam logic [3:0] LAST_BYTE  = 4'(RING_FRAME_BYTES - 1);
  localparam int         FLAGS_LSB  = 8;
  localparam int         VALUE_LSB  = 16;

  // Ring side
  logic                  receiving;
  logic                  last_byte_in;
  logic [3:0]            arriving_hop;
  logic                  executes;
  logic                  forwards;
  logic                  response_seen;
  logic                  load_response;
  logic                  frame_enable;
  logic                  frame_clk;
  logic [FRAME_BITS-1:0] frame_d;
  logic [FRAME_BITS-1:0] frame_q;
  logic [3:0]            byte_count_q;
  logic                  holding_q;
  logic                  sending_q;
  logic                  request_q;
  logic                  ack_sync;
  logic                  core_running;

  // Core side
  logic                  request_sync;
  logic                  ring_running;
  logic                  core_open;
  logic                  new_request;
  logic                  response_clk;
  logic                  ack_q;
  logic                  response_abort_q;
  logic                  response_refused_q;
  logic [63:0]           response_data_q;

  // ------------------------------------------------------------------
  // Crossing synchronizers
  // ------------------------------------------------------------------

  wdb_sync #(
    .WIDTH (2)
  ) u_to_core (
    .clk (core_clk),
    .d   ({request_q, ring_rst_n}),
    .q   ({request_sync, ring_running})
  );

  wdb_sync #(
    .WIDTH (2)
  ) u_to_ring (
    .clk (ring_clk),
    .d   ({ack_q, core_rst_n}),
    .q   ({ack_sync, core_running})
  );

  // ------------------------------------------------------------------
  // Ring side: receive, hold, send
  // ------------------------------------------------------------------

  // Frame decode. While the last byte arrives, byte 0 is still one
  // byte above its final place.
  assign receiving     = ~holding_q & ~sending_q;
  assign last_byte_in  = receiving & ring_in_valid & (byte_count_q == LAST_BYTE);
  assign arriving_hop  = frame_q[15:12];
  assign executes      = (arriving_hop == 4'd0);
  assign forwards      = ~executes & (arriving_hop != RING_HOP_DONE);
  assign response_seen = holding_q & request_q & ack_sync;
  assign load_response = response_seen & ~response_abort_q;

  // Frame sequence
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_count_q <= '0;
      holding_q    <= 1'b0;
      sending_q    <= 1'b0;
      request_q    <= 1'b0;
    end else if (sending_q) begin
      if (byte_count_q == LAST_BYTE) begin
        byte_count_q <= '0;
        sending_q    <= 1'b0;
      end else begin
        byte_count_q <= byte_count_q + 4'd1;
      end
    end else if (holding_q) begin
      // A raised request always waits for its answer, which is an abort
      // if the core side was in reset, so a frame is returned exactly
      // when its access was made.
      if (response_seen) begin
        holding_q <= 1'b0;
        request_q <= 1'b0;
        sending_q <= ~response_abort_q;
      end else if (!request_q && !core_running) begin
        holding_q <= 1'b0;
      end else if (!ack_sync) begin
        request_q <= 1'b1;
      end
    end else if (ring_in_valid) begin
      if (byte_count_q == LAST_BYTE) begin
        byte_count_q <= '0;
        holding_q    <= executes & core_running;
        sending_q    <= ~executes;
      end else begin
        byte_count_q <= byte_count_q + 4'd1;
      end
    end
  end

  // Frame shift register
  assign frame_enable = load_response | sending_q | (receiving & ring_in_valid);

  wdb_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (frame_enable),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_comb begin
    frame_d = {ring_in_data, frame_q[FRAME_BITS-1:8]};
    if (last_byte_in && forwards) begin
      frame_d[7:4] = arriving_hop - 4'd1;
    end
    if (load_response) begin
      frame_d                                = frame_q;
      frame_d[7:4]                           = RING_HOP_DONE;
      frame_d[FLAGS_LSB + RING_FLAG_DONE]    = 1'b1;
      frame_d[FLAGS_LSB + RING_FLAG_REFUSED] = response_refused_q;
      if (reg_read && !response_refused_q) begin
        frame_d[FRAME_BITS-1:VALUE_LSB] = response_data_q;
      end
    end
  end

  always_ff @(posedge frame_clk) begin
    frame_q <= frame_d;
  end

  // Ring output. The data also moves while a frame is received, and
  // only the valid marks a byte.
  assign ring_out_valid = sending_q;
  assign ring_out_data  = frame_q[7:0];

  // ------------------------------------------------------------------
  // Core side: four-phase handshake
  // ------------------------------------------------------------------

  // The access fields come straight from the held frame. They are
  // stable from a ring cycle before the request rises until it falls.
  assign reg_addr  = frame_q[3:0];
  assign reg_write = frame_q[FLAGS_LSB + RING_FLAG_WRITE];
  assign reg_read  = frame_q[FLAGS_LSB + RING_FLAG_READ];
  assign reg_wdata = frame_q[FRAME_BITS-1:VALUE_LSB];

  // Request edge
  assign core_open   = core_rst_n & ring_running;
  assign new_request = request_sync & ~ack_q;
  assign reg_valid   = new_request & core_open;

  // The acknowledge is not cleared by a core reset. It keeps following
  // the request, so a request is answered exactly once, with an abort
  // while the core side is in reset, and the response stays stable
  // while the ring side may still be sampling it.
  always_ff @(posedge core_clk) begin
    if (!ring_running) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_sync;
    end
  end

  // Response register
  wdb_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (new_request),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_abort_q   <= ~core_open;
    response_refused_q <= reg_refused;
    response_data_q    <= reg_rdata;
  end

endmodule
