// =====================================================================
// svendborg_wdb_xcheck_tb.sv
// Four-state reset check of the top's control outputs
// =====================================================================

`timescale 1ns/1ps

module svendborg_wdb_xcheck_tb;

  import wdb_pkg::*;

  // ===================================================================
  // Clocks
  // ===================================================================
  localparam real CORE_PERIOD = 1.111;
  localparam real PHY_PERIOD  = 1.25;
  localparam real RING_PERIOD = 5.0;

  // Reset pins are released after this time, and traffic runs until the end.
  localparam real RELEASE_NS  = 61.3;
  localparam real END_NS      = 700.0;

  // Each domain has seen at least five edges with its reset pin low.
  localparam real IN_RESET_NS = 30.0;

  logic                       core_clk  = 1'b0;
  logic [CHANNELS-1:0]        phy_clk   = '0;
  logic                       ring_clk  = 1'b0;
  logic                       scan_clk  = 1'b0;
  logic                       test_mode = 1'b0;
  logic                       scan_en   = 1'b0;
  logic [ALL_SCAN_CHAINS-1:0] scan_in   = '0;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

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

  svendborg_wdb dut (.*);

  // ===================================================================
  // Reset
  // ===================================================================
  // Every pin is low from the start, with every clock running, and all
  // rise together between edges, as section "Resets" of the interface
  // allows.
  logic released = 1'b0;
  logic checking = 1'b0;

  initial begin
    #(IN_RESET_NS);
    checking = 1'b1;
    #(RELEASE_NS - IN_RESET_NS);
    rst_core_n = 1'b1;
    rst_phy_n  = '1;
    rst_ring_n = 1'b1;
    released   = 1'b1;
  end

  // ===================================================================
  // Traffic
  // ===================================================================
  // Writes to every subchannel, drain credits, activation notices and
  // RFM dones, and forward requests for written lines and for others.
  int writes_taken   = 0;
  int requests_taken = 0;
  int responses      = 0;
  int hits           = 0;
  int cycle          = 0;

  function automatic logic [HOST_ADDR_BITS-1:0] line_address(int index);
    logic [HOST_ADDR_BITS-1:0] address;
    address        = '0;
    address[8:6]   = index[2:0];
    address[15:9]  = 7'(index * 5);
    address[20:16] = 5'(index * 3);
    address[38:21] = 18'(index * 977);
    return address;
  endfunction

  always @(posedge core_clk) begin
    if (host_valid && host_ready) begin
      writes_taken <= writes_taken + 1;
    end
    if (fwd_req_valid && fwd_req_ready) begin
      requests_taken <= requests_taken + 1;
    end
    if (fwd_rsp_valid === 1'b1) begin
      responses <= responses + 1;
      hits      <= hits + (fwd_rsp_hit === 1'b1);
    end
  end

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (released) begin
      host_valid    <= writes_taken < 48;
      host_addr     <= line_address(writes_taken);
      host_data     <= {16{32'(writes_taken * 32'h9e37_79b9)}};
      fwd_req_valid <= requests_taken < 12 && writes_taken > 4;
      fwd_req_addr  <= line_address(requests_taken * 3);
      for (int s = 0; s < SUBCHANNELS; s++) begin
        sch_drain_credit[s]                    <= (cycle % 6) == s % 6;
        sch_act_valid[s]                       <= (cycle % 4) == s % 4;
        sch_act_bank[s*BANK_BITS +: BANK_BITS] <= 5'(cycle + s);
        sch_act_row[s*ROW_BITS +: ROW_BITS]    <= 18'(cycle * 131 + s);
        sch_rfm_done_valid[s]                  <= (cycle % 16) == s;
        sch_rfm_done_bank[s*BANK_BITS +: BANK_BITS] <= 5'(cycle);
      end
    end
  end

  int channel_beats [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_beats[c] = 0;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_phy_count
    always @(posedge phy_clk[c]) begin
      channel_beats[c] <= channel_beats[c] + (drain_valid[2*c] === 1'b1) + (drain_valid[2*c+1] === 1'b1);
    end
  end

  // ===================================================================
  // Checks
  // ===================================================================
  // The control outputs are those that the interface's port table gives
  // a reset value. Each is read half a cycle after the edge of its own
  // clock: while in reset it must equal that value, and afterwards it
  // must be 0 or 1. scan_out is left out on a netlist (+netlist), where
  // the stitched chains replace the RTL's constant and end on flops that
  // have no reset.
  int errors  = 0;
  int samples = 0;
  bit netlist = 1'b0;

  initial netlist = $test$plusargs("netlist");

  task automatic expect_known(string name, logic [1023:0] value, int width, bit in_reset);
    samples++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (in_reset ? value[bit_index] !== 1'b0 : $isunknown(value[bit_index])) begin
        errors++;
        if (errors <= 20) begin
          if (in_reset) begin
            $display("XCHECK ERROR %0t ps %s[%0d] is %b in reset", $time, name, bit_index, value[bit_index]);
          end else begin
            $display("XCHECK ERROR %0t ps %s[%0d] is %b after reset", $time, name, bit_index, value[bit_index]);
          end
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if (!netlist) begin
        expect_known("scan_out", 1024'(scan_out), ALL_SCAN_CHAINS, !released);
      end
      expect_known("host_ready", 1024'(host_ready), 1, !released);
      expect_known("fwd_req_ready", 1024'(fwd_req_ready), 1, !released);
      expect_known("fwd_rsp_valid", 1024'(fwd_rsp_valid), 1, !released);
      expect_known("fwd_rsp_hit", 1024'(fwd_rsp_hit), 1, !released);
      expect_known("sch_rfm_req", 1024'(sch_rfm_req), SUBCHANNELS * BANKS, !released);
      expect_known("sch_drain_valid", 1024'(sch_drain_valid), SUBCHANNELS, !released);
      expect_known("sch_drain_flush", 1024'(sch_drain_flush), SUBCHANNELS, !released);
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_phy_check
    always @(negedge phy_clk[c]) begin
      if (checking) begin
        expect_known($sformatf("drain_valid_channel%0d", c), 1024'(drain_valid[2*c +: 2]), 2, !released);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_known("ring_out_valid", 1024'(ring_out_valid), 1, !released);
    end
  end

  // Flops start unknown, so a four-state run shows unknown outputs
  // before the reset acts.
  int unknown_at_start = 0;

  initial begin
    #1;
    unknown_at_start = $countbits({host_ready, fwd_req_ready, fwd_rsp_valid, fwd_rsp_hit, sch_rfm_req,
                                 sch_drain_valid, sch_drain_flush, drain_valid, ring_out_valid}, 1'bx, 1'bz);
  end

  initial begin
    int beats;
    #(END_NS);
    beats = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      beats += channel_beats[c];
    end
    $display("XCHECK writes %0d, forward requests %0d, responses %0d (hits %0d), drain beats %0d",
             writes_taken, requests_taken, responses, hits, beats);
    $display("XCHECK %0d samples, %0d errors, %0d control bits unknown at the start",
             samples, errors, unknown_at_start);
    if (unknown_at_start == 0) begin
      $display("XCHECK FAIL: no control output was unknown before the reset acted");
    end else if (writes_taken == 0 || requests_taken == 0 || beats == 0) begin
      $display("XCHECK FAIL: no traffic passed after the reset");
    end else if (errors != 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
