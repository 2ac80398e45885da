// =====================================================================
// wdb_subchannel_xcheck_tb.sv
// Four-state reset check of the partition's control outputs
// =====================================================================

`timescale 1ns/1ps

module wdb_subchannel_xcheck_tb;

  import wdb_pkg::*;

  // ===================================================================
  // Clocks
  // ===================================================================
  localparam real CORE_PERIOD = 1.111;
  localparam real PHY_PERIOD  = 1.25;
  localparam real RING_PERIOD = 5.0;

  localparam real IN_RESET_NS = 30.0;
  localparam real RELEASE_NS  = 61.3;
  localparam real END_NS      = 500.0;

  logic                        core_clk  = 1'b0;
  logic                        phy_clk   = 1'b0;
  logic                        ring_clk  = 1'b0;
  logic                        scan_clk  = 1'b0;
  logic                        test_mode = 1'b0;
  logic                        scan_en   = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in   = '0;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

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

  wdb_subchannel dut (.*);

  // ===================================================================
  // Reset
  // ===================================================================
  logic released = 1'b0;
  logic checking = 1'b0;

  initial begin
    #(IN_RESET_NS);
    checking = 1'b1;
    #(RELEASE_NS - IN_RESET_NS);
    rst_core_n = 1'b1;
    rst_phy_n  = 1'b1;
    rst_ring_n = 1'b1;
    released   = 1'b1;
  end

  // ===================================================================
  // Traffic
  // ===================================================================
  // Enqueues within the returned credits, lookups of written and other
  // lines, drain credits, notices and dones, and the top's pool beats
  // for every read, in request order.
  localparam int WRITES = 24;

  int credits  = 0;
  int enqueued = 0;
  int lookups  = 0;
  int hits     = 0;
  int reads    = 0;
  int frees    = 0;
  int beats    = 0;
  int cycle    = 0;

  logic [POOL_LINE_BITS-1:0] read_queue [$];
  int                        beat_wait  = 0;
  int                        beat_index = 0;

  function automatic logic [PART_ADDR_BITS-1:0] line_address(int index);
    logic [PART_ADDR_BITS-1:0] address;
    address        = '0;
    address[6:0]   = 7'(index * 5);
    address[11:7]  = 5'(index * 3);
    address[29:12] = 18'(index * 977);
    return address;
  endfunction

  always @(posedge core_clk) begin
    if (released) begin
      credits <= credits + (enq_credit === 2'd1) + 2 * (enq_credit === 2'd2) - (enq_valid ? 1 : 0);
      if (lookup_hit === 1'b1) begin
        hits <= hits + 1;
      end
      if (line_free_valid === 1'b1) begin
        frees <= frees + 1;
      end
      if (pool_read_valid === 1'b1) begin
        read_queue.push_back(pool_read_line);
        reads <= reads + 1;
      end
    end
  end

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (released) begin
      enq_valid     <= credits > 1 && enqueued < WRITES && !enq_valid;
      enq_addr      <= line_address(enqueued);
      enq_pool_line <= POOL_LINE_BITS'(enqueued);
      if (enq_valid) begin
        enqueued <= enqueued + 1;
      end
      lookup_valid       <= (cycle % 7) == 0;
      lookup_addr        <= line_address(lookups);
      lookups            <= lookups + ((cycle % 7) == 0);
      sch_drain_credit   <= (cycle % 5) == 0;
      sch_act_valid      <= (cycle % 4) == 0;
      sch_act_bank       <= BANK_BITS'(cycle);
      sch_act_row        <= ROW_BITS'(cycle * 131);
      sch_rfm_done_valid <= (cycle % 16) == 3;
      sch_rfm_done_bank  <= BANK_BITS'(cycle);

      // Two beats per read on consecutive cycles, a few cycles after it.
      pool_beat_valid <= 1'b0;
      pool_beat_last  <= 1'b0;
      if (read_queue.size() != 0) begin
        if (beat_wait < 3) begin
          beat_wait++;
        end else begin
          pool_beat_valid <= 1'b1;
          pool_beat_last  <= beat_index == 1;
          pool_beat_data  <= {8{32'(read_queue[0] * 32'h9e37_79b9 + beat_index)}};
          if (beat_index == 1) begin
            void'(read_queue.pop_front());
            beat_index = 0;
            beat_wait  = 0;
          end else begin
            beat_index = 1;
          end
        end
      end
    end
  end

  always @(posedge phy_clk) begin
    if (drain_valid === 1'b1) begin
      beats <= beats + 1;
    end
  end

  // ===================================================================
  // Checks
  // ===================================================================
  // Control outputs are those with a reset value in the interface's
  // port table. scan_out is left out on a netlist (+netlist), where the
  // stitched chains replace the RTL's constant and end on flops that
  // have no reset.
  int  errors  = 0;
  int  samples = 0;
  bit  netlist = 1'b0;

  initial netlist = $test$plusargs("netlist");

  task automatic expect_known(string name, logic [63:0] value, int width, bit in_reset);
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
        expect_known("scan_out", 64'(scan_out), PART_SCAN_CHAINS, !released);
      end
      expect_known("sch_rfm_req", 64'(sch_rfm_req), BANKS, !released);
      expect_known("sch_drain_valid", 64'(sch_drain_valid), 1, !released);
      expect_known("sch_drain_flush", 64'(sch_drain_flush), 1, !released);
      expect_known("enq_credit", 64'(enq_credit), 2, !released);
      expect_known("lookup_hit", 64'(lookup_hit), 1, !released);
      expect_known("pool_read_valid", 64'(pool_read_valid), 1, !released);
      expect_known("line_free_valid", 64'(line_free_valid), 1, !released);
    end
  end

  always @(negedge phy_clk) begin
    if (checking) begin
      expect_known("drain_valid", 64'(drain_valid), 1, !released);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_known("ring_out_valid", 64'(ring_out_valid), 1, !released);
    end
  end

  // Flops start unknown, so a four-state run shows unknown outputs
  // before the reset acts.
  int unknown_at_start = 0;

  initial begin
    #1;
    unknown_at_start = $countbits({sch_rfm_req, sch_drain_valid, sch_drain_flush, enq_credit, lookup_hit,
                                 pool_read_valid, line_free_valid, drain_valid, ring_out_valid}, 1'bx, 1'bz);
  end

  initial begin
    #(END_NS);
    $display("XCHECK enqueued %0d, lookups %0d (hits %0d), pool reads %0d, drain beats %0d, frees %0d",
             enqueued, lookups, hits, reads, beats, frees);
    $display("XCHECK %0d samples, %0d errors, %0d control bits unknown at the start",
             samples, errors, unknown_at_start);
    if (unknown_at_start == 0) begin
      $display("XCHECK FAIL: no control output was unknown before the reset acted");
    end else if (enqueued == 0 || reads == 0 || beats == 0) begin
      $display("XCHECK FAIL: no traffic passed after the reset");
    end else if (errors != 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
