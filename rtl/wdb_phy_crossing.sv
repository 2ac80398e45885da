// =====================================================================
// wdb_phy_crossing.sv
// Drain FIFO from core clock to PHY clock
// =====================================================================

module wdb_phy_crossing
  import wdb_pkg::*;
(
  // Core side
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 test_enable,
  input  logic                 pick,
  input  logic                 beat_valid,
  input  logic                 beat_last,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 line_taken,
  input  logic                 flight_empty,
  output logic                 fifo_room,
  output logic                 phy_ready,
  output logic                 line_sent,
  output logic                 flush_return,
  output logic                 flush_active,
  output logic                 drain_flush,

  // PHY side
  input  logic                 phy_clk,
  input  logic                 phy_rst_n,
  output logic                 drain_valid,
  output logic [BEAT_BITS-1:0] drain_data
);

  localparam int PLACES          = PHY_FIFO_BEATS;
  localparam int PLACE_BITS      = $clog2(PLACES);
  localparam int PTR_BITS        = PLACE_BITS + 1;
  localparam int LINES           = PLACES / 2;
  localparam int LINE_COUNT_BITS = $clog2(PLACES) + 1;

  typedef enum logic [2:0] {
    CORE_RUN,
    CORE_DRAIN,
    CORE_VOID,
    CORE_REQUEST,
    CORE_RELEASE
  } core_state_t;

  // Beat storage
  logic [PLACES-1:0]           place_enable;
  logic [PLACES-1:0]           place_clk;
  logic [BEAT_BITS-1:0]        place_q [PLACES];

  // Core side
  core_state_t                 core_state_q;
  logic                        request_q;
  logic                        zeroed_q;
  logic [1:0]                  settle_q;
  logic [PTR_BITS-1:0]         write_ptr_q;
  logic [PLACE_BITS-1:0]       write_place_q;
  logic [PTR_BITS-1:0]         write_ptr_d;
  logic [PTR_BITS-1:0]         write_gray_q;
  logic [PTR_BITS-1:0]         completed_q;
  logic [PTR_BITS-1:0]         used_q;
  logic [PTR_BITS-1:0]         used_d;
  logic                        places_room_q;
  logic [LINE_COUNT_BITS-1:0]  lines_out_q;
  logic [LINE_COUNT_BITS-1:0]  lines_out_d;
  logic [LINE_COUNT_BITS-1:0]  discard_q;
  logic                        reads_room_q;
  logic                        accept;
  logic                        arrive_last;
  logic                        clearing;
  logic                        need_sync;
  logic                        ack_sync;
  logic [PTR_BITS-1:0]         read_gray_sync;
  logic [PTR_BITS-1:0]         read_seen;
  logic [PTR_BITS-1:0]         sent_unclaimed;

  // PHY side
  logic                        need_q;
  logic                        ack_q;
  logic                        second_q;
  logic [PTR_BITS-1:0]         read_ptr_q;
  logic [PTR_BITS-1:0]         read_ptr_d;
  logic [PTR_BITS-1:0]         read_gray_q;
  logic                        request_sync;
  logic [PTR_BITS-1:0]         write_gray_sync;
  logic [PTR_BITS-1:0]         write_seen;
  logic [PTR_BITS-1:0]         present;
  logic                        start;
  logic                        advance;
  logic                        data_clk;
  logic [PLACES-1:0]           read_select_q;
  logic [BEAT_BITS-1:0]        read_beat;

  // ------------------------------------------------------------------
  // Gray code
  // ------------------------------------------------------------------

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int b = PTR_BITS - 2; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  wdb_sync #(
    .WIDTH (PTR_BITS + 2)
  ) u_to_core (
    .clk (core_clk),
    .d   ({read_gray_q, need_q, ack_q}),
    .q   ({read_gray_sync, need_sync, ack_sync})
  );

  wdb_sync #(
    .WIDTH (PTR_BITS + 1)
  ) u_to_phy (
    .clk (phy_clk),
    .d   ({write_gray_q, request_q}),
    .q   ({write_gray_sync, request_sync})
  );

  // ------------------------------------------------------------------
  // Core side control
  // ------------------------------------------------------------------

  // Core reset holds the side in CORE_REQUEST with its pointers and
  // beats untouched, so the PHY side can finish a started line. The
  // pointers are zeroed only once the PHY side has acknowledged.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state_q <= CORE_REQUEST;
      request_q    <= 1'b1;
      zeroed_q     <= 1'b0;
      settle_q     <= '0;
      drain_flush  <= 1'b0;
    end else begin
      drain_flush <= 1'b0;
      case (core_state_q)
        CORE_RUN: begin
          if (need_sync) begin
            core_state_q <= CORE_DRAIN;
            settle_q     <= 2'd2;
          end
        end
        // The read pointer stopped before the PHY side raised its need,
        // and two cycles let its synchronizer settle on the last value.
        // Once the lines sent in full have completed, the rest return to
        // the queue at the edge of the flush.
        CORE_DRAIN: begin
          if (settle_q != '0) begin
            settle_q <= settle_q - 1'b1;
          end else if (!line_sent) begin
            core_state_q <= CORE_VOID;
            drain_flush  <= 1'b1;
          end
        end
        CORE_VOID: begin
          if (flight_empty) begin
            core_state_q <= CORE_REQUEST;
            request_q    <= 1'b1;
          end
        end
        CORE_REQUEST: begin
          if (zeroed_q) begin
            core_state_q <= CORE_RELEASE;
            request_q    <= 1'b0;
            zeroed_q     <= 1'b0;
          end else if (ack_sync) begin
            zeroed_q <= 1'b1;
          end
        end
        CORE_RELEASE: begin
          if (!ack_sync) begin
            core_state_q <= CORE_RUN;
          end
        end
        default: begin
          core_state_q <= CORE_REQUEST;
          request_q    <= 1'b1;
        end
      endcase
    end
  end

  assign clearing     = (core_state_q == CORE_REQUEST) & ack_sync;
  assign phy_ready    = (core_state_q == CORE_RUN) & ~need_sync;
  assign flush_return = (core_state_q == CORE_DRAIN) & (settle_q == '0) & ~line_sent;
  assign flush_active = (core_state_q == CORE_VOID);

  // ------------------------------------------------------------------
  // Core side pointers
  // ------------------------------------------------------------------

  // Beats requested before a clear are dropped as they arrive.
  assign arrive_last = beat_valid & beat_last;
  assign accept      = beat_valid & (core_state_q == CORE_RUN) & (discard_q == '0);
  assign lines_out_d = lines_out_q + LINE_COUNT_BITS'(pick) - LINE_COUNT_BITS'(arrive_last);

  // Reads made before a clear still count, so the pick stops while half
  // the places' worth of lines, old or new, wait for their beats. This
  // bounds the top's read queue and these counts after any run of resets.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lines_out_q  <= '0;
      discard_q    <= '0;
      reads_room_q <= 1'b1;
    end else begin
      lines_out_q  <= lines_out_d;
      reads_room_q <= (lines_out_d < LINE_COUNT_BITS'(LINES));
      if ((core_state_q == CORE_VOID) & flight_empty) begin
        discard_q <= lines_out_d;
      end else if (arrive_last & (discard_q != '0)) begin
        discard_q <= discard_q - 1'b1;
      end
    end
  end

  assign write_ptr_d = write_ptr_q + PTR_BITS'(accept);

  // Places are reserved two at each pick and returned at completion, so
  // the in-flight lines never exceed half the places. The pointers count
  // modulo a power of two for their Gray code, and the place index wraps
  // at the FIFO depth on its own.
  always_comb begin
    used_d = used_q;
    if (pick & ~line_taken) begin
      used_d = used_q + PTR_BITS'(2);
    end else if (~pick & line_taken) begin
      used_d = used_q - PTR_BITS'(2);
    end
  end

  always_ff @(posedge core_clk) begin
    if (clearing) begin
      write_ptr_q   <= '0;
      write_gray_q  <= '0;
      write_place_q <= '0;
      completed_q   <= '0;
      used_q        <= '0;
      places_room_q <= 1'b1;
    end else begin
      write_ptr_q   <= write_ptr_d;
      write_gray_q  <= to_gray(write_ptr_d);
      if (accept) begin
        write_place_q <= (write_place_q == PLACE_BITS'(PLACES - 1)) ? '0 : write_place_q + 1'b1;
      end
      if (line_taken) begin
        completed_q <= completed_q + PTR_BITS'(2);
      end
      used_q        <= used_d;
      places_room_q <= (used_d <= PTR_BITS'(PLACES - 2));
    end
  end

  assign fifo_room = places_room_q & reads_room_q;

  assign read_seen      = from_gray(read_gray_sync);
  assign sent_unclaimed = read_seen - completed_q;
  assign line_sent      = ((core_state_q == CORE_RUN) | (core_state_q == CORE_DRAIN)) & (sent_unclaimed > PTR_BITS'(1));

  // ------------------------------------------------------------------
  // Beat storage
  // ------------------------------------------------------------------

  for (genvar k = 0; k < PLACES; k++) begin : g_place
    assign place_enable[k] = accept & (write_place_q == PLACE_BITS'(k));

    wdb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (place_enable[k]),
      .test_enable (test_enable),
      .gated_clk   (place_clk[k])
    );

    logic [BEAT_BITS-1:0] beat_q;

    always_ff @(posedge place_clk[k]) begin
      beat_q <= beat_data;
    end

    assign place_q[k] = beat_q;
  end

  // ------------------------------------------------------------------
  // PHY side control
  // ------------------------------------------------------------------

  // A line starts only with both beats present and goes out on two
  // consecutive cycles. A clear request waits for a started line.
  assign write_seen = from_gray(write_gray_sync);
  assign present    = write_seen - read_ptr_q;
  assign start      = ~need_q & ~ack_q & ~second_q & ~request_sync & (present > PTR_BITS'(1));
  assign advance    = start | second_q;
  assign read_ptr_d = read_ptr_q + PTR_BITS'(advance);

  // PHY reset leaves the read pointer as it stood, so the core side can
  // still complete the lines sent in full before the reset.
  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      need_q      <= 1'b1;
      ack_q       <= 1'b0;
      second_q    <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      second_q    <= start;
      drain_valid <= advance;
      if (need_q) begin
        if (request_sync) begin
          need_q <= 1'b0;
          ack_q  <= 1'b1;
        end
      end else if (ack_q) begin
        if (!request_sync) begin
          ack_q <= 1'b0;
        end
      end else if (request_sync & ~second_q) begin
        ack_q <= 1'b1;
      end
    end
  end

  // The place is also kept one-hot, so the read is a plain AND-OR.
  always_ff @(posedge phy_clk) begin
    if (phy_rst_n & request_sync & ~ack_q & ~second_q) begin
      read_ptr_q    <= '0;
      read_gray_q   <= '0;
      read_select_q <= PLACES'(1);
    end else if (phy_rst_n) begin
      read_ptr_q  <= read_ptr_d;
      read_gray_q <= to_gray(read_ptr_d);
      if (advance) begin
        read_select_q <= {read_select_q[PLACES-2:0], read_select_q[PLACES-1]};
      end
    end
  end

  always_comb begin
    read_beat = '0;
    for (int k = 0; k < PLACES; k++) begin
      read_beat = read_beat | (place_q[k] & {BEAT_BITS{read_select_q[k]}});
    end
  end

  wdb_clock_gate u_data_gate (
    .clk         (phy_clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    drain_data <= read_beat;
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  reads_bounded : assert property (
    @(posedge core_clk) disable iff (!core_rst_n) lines_out_q <= LINE_COUNT_BITS'(LINES));

endmodule
