// =====================================================================
// wdb_tb_pkg.sv
// Testbench types, addresses, line data and permutation
// =====================================================================

package wdb_tb_pkg;

  import wdb_pkg::*;

  // ------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------
  typedef logic [HOST_ADDR_BITS-1:0] host_addr_t;
  typedef logic [LINE_BITS-1:0]      line_t;
  typedef logic [39:0]               line_key_t;

  typedef struct {
    line_key_t key;
    line_t     data;
    longint    cycle;
    realtime   accepted_at;
    int        epoch;
    int        drains;
    realtime   last_done_at;
  } write_t;

  // ------------------------------------------------------------------
  // Error reporting
  // ------------------------------------------------------------------
  int unsigned error_count = 0;
  int unsigned error_limit = 12;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Addresses
  // ------------------------------------------------------------------
  function automatic host_addr_t make_addr(
    input int unsigned subchannel,
    input int unsigned bank,
    input int unsigned row,
    input int unsigned column,
    input int unsigned offset = 0
  );
    host_addr_t addr;
    addr[5:0]   = offset[5:0];
    addr[8:6]   = subchannel[2:0];
    addr[15:9]  = column[6:0];
    addr[20:16] = bank[4:0];
    addr[38:21] = row[17:0];
    addr[45:39] = column[13:7];
    return addr;
  endfunction

  function automatic line_key_t key_of(input host_addr_t addr);
    return addr[45:6];
  endfunction

  function automatic line_key_t drain_key(
    input int unsigned        subchannel,
    input logic [BANK_BITS-1:0]   bank,
    input logic [ROW_BITS-1:0]    row,
    input logic [COLUMN_BITS-1:0] column
  );
    return key_of(make_addr(subchannel, bank, row, column));
  endfunction

  function automatic int unsigned key_subchannel(input line_key_t key);
    return key[2:0];
  endfunction

  function automatic int unsigned key_bank(input line_key_t key);
    return key[14:10];
  endfunction

  function automatic int unsigned key_row(input line_key_t key);
    return key[32:15];
  endfunction

  function automatic string key_text(input line_key_t key);
    return $sformatf("sub %0d bank %0d row %0d col %0d", key[2:0], key[14:10], key[32:15],
                     {key[39:33], key[9:3]});
  endfunction

  // ------------------------------------------------------------------
  // Line data
  // ------------------------------------------------------------------
  // Word 0 of each half carries the sequence number, so a drained or
  // forwarded line names the write it came from, and mixed halves show.
  function automatic line_t make_line(input int unsigned serial);
    line_t data;
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      data[32*word +: 32] = $urandom;
    end
    data[31:0]    = serial;
    data[287:256] = ~serial;
    return data;
  endfunction

  function automatic int unsigned line_sequence(input line_t data);
    return data[31:0];
  endfunction

  // ------------------------------------------------------------------
  // Keyed row permutation
  // ------------------------------------------------------------------
  function automatic logic [11:0] rotl12(input logic [11:0] value, input int amount);
    return (value << amount) | (value >> (12 - amount));
  endfunction

  function automatic logic [11:0] round_function(input logic [11:0] right, input logic [11:0] subkey);
    logic [11:0] mixed;
    mixed = right ^ subkey;
    return rotl12(mixed, 1) ^ (rotl12(mixed, 3) & rotl12(mixed, 7)) ^ rotl12(mixed, 5);
  endfunction

  function automatic logic [23:0] permute(input logic [63:0] key, input logic [23:0] x);
    logic [11:0] left;
    logic [11:0] right;
    logic [11:0] next_right;
    left  = x[23:12];
    right = x[11:0];
    for (int round = 0; round < 4; round++) begin
      next_right = left ^ round_function(right, key[16*round +: 12]);
      left       = right;
      right      = next_right;
    end
    return {left, right};
  endfunction

  function automatic logic [23:0] unpermute(input logic [63:0] key, input logic [23:0] y);
    logic [11:0] left;
    logic [11:0] right;
    logic [11:0] previous_left;
    left  = y[23:12];
    right = y[11:0];
    for (int round = 3; round >= 0; round--) begin
      previous_left = right ^ round_function(left, key[16*round +: 12]);
      right         = left;
      left          = previous_left;
    end
    return {left, right};
  endfunction

  function automatic logic [23:0] tracker_input(input int unsigned bank, input int unsigned row);
    return {1'b0, bank[4:0], row[17:0]};
  endfunction

  // Another {bank, row} that shares both table entries with the given one
  // under this key, found by changing only the permuted bits above the
  // two table indices.
  function automatic logic [23:0] table_twin(input logic [63:0] key, input logic [23:0] x);
    logic [23:0] y;
    logic [23:0] candidate;
    y = permute(key, x);
    for (int upper = 1; upper < 64; upper++) begin
      candidate = unpermute(key, {y[23:18] ^ upper[5:0], y[17:0]});
      if (!candidate[23]) begin
        return candidate;
      end
    end
    return x;
  endfunction

endpackage
