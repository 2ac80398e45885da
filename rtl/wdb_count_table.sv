// =====================================================================
// wdb_count_table.sv
// Activation count table with lazy epoch clearing
// =====================================================================

module wdb_count_table
  import wdb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Notice, index held from the read cycle through the write cycle
  input  logic                  read,
  input  logic [8:0]            index,

  // Epoch and threshold
  input  logic                  parity,
  input  logic                  tick,
  input  logic [COUNT_BITS-1:0] threshold_minus_one,

  // Active count at or above the threshold, in the write cycle
  output logic                  reached
);

  localparam int ENTRY_BITS = 2 * COUNT_BITS;

  logic [7:0]              word;
  logic                    half;
  logic                    write_q;
  logic [63:0]             read_word;
  logic [63:0]             write_word;

  // Ages, thermometer coded: aged is one boundary or more since the
  // word was written, expired is two or more
  logic                    age_enable;
  logic                    age_clk;
  logic [TABLE_WORDS-1:0]  written;
  logic [TABLE_WORDS-1:0]  aged_q;
  logic [TABLE_WORDS-1:0]  expired_q;
  logic                    word_aged_q;
  logic                    word_expired_q;

  logic                    clear_low;
  logic                    clear_high;
  logic [ENTRY_BITS-1:0]   entry   [2];
  logic [ENTRY_BITS-1:0]   kept    [2];
  logic [ENTRY_BITS-1:0]   counted [2];
  logic [ENTRY_BITS-1:0]   selected;
  logic [COUNT_BITS-1:0]   active;
  logic                    floor_reached;

  // ------------------------------------------------------------------
  // Compare tree
  // ------------------------------------------------------------------

  // Greater and equal flags merged pairwise, four levels for 16 bits
  function automatic logic at_least(input logic [COUNT_BITS-1:0] value,
                                    input logic [COUNT_BITS-1:0] bound);
    logic [COUNT_BITS-1:0] greater;
    logic [COUNT_BITS-1:0] equal;
    greater = value & ~bound;
    equal   = ~(value ^ bound);
    for (int width = 1; width < COUNT_BITS; width = width * 2) begin
      for (int i = 0; i < COUNT_BITS; i = i + 2 * width) begin
        greater[i] = greater[i+width] | (equal[i+width] & greater[i]);
        equal[i]   = equal[i+width] & equal[i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  assign word = index[8:1];
  assign half = index[0];

  // ------------------------------------------------------------------
  // SRAM, read then write one cycle later
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= read;
    end
  end

  wdb_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (read | write_q),
    .write      (write_q),
    .addr       (word),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // ------------------------------------------------------------------
  // Word ages
  // ------------------------------------------------------------------

  assign written    = {TABLE_WORDS{write_q}} & (TABLE_WORDS'(1) << word);
  assign age_enable = ~rst_n | tick | write_q;

  wdb_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (age_enable),
    .test_enable (test_enable),
    .gated_clk   (age_clk)
  );

  // A word written in the cycle of a boundary gets age one, because
  // its counts were computed in the old epoch.
  always_ff @(posedge age_clk) begin
    if (!rst_n) begin
      aged_q    <= '1;
      expired_q <= '1;
    end else if (tick) begin
      aged_q    <= '1;
      expired_q <= aged_q & ~written;
    end else begin
      aged_q    <= aged_q & ~written;
      expired_q <= expired_q & ~written;
    end
  end

  // Age of the word being read, as it stands after the read edge
  always_ff @(posedge clk) begin
    word_aged_q    <= aged_q[word] | tick;
    word_expired_q <= tick ? aged_q[word] : expired_q[word];
  end

  // ------------------------------------------------------------------
  // Lazy clear and increment
  // ------------------------------------------------------------------

  // Count slot p is cleared at the start of an epoch of parity p
  assign clear_low  = word_expired_q | (word_aged_q & ~parity);
  assign clear_high = word_expired_q | (word_aged_q & parity);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [COUNT_BITS-1:0] low;
    logic [COUNT_BITS-1:0] high;

    assign entry[e] = read_word[ENTRY_BITS*e +: ENTRY_BITS];
    assign low      = entry[e][COUNT_BITS-1:0];
    assign high     = entry[e][ENTRY_BITS-1:COUNT_BITS];

    assign kept[e][COUNT_BITS-1:0]          = clear_low  ? '0 : low;
    assign kept[e][ENTRY_BITS-1:COUNT_BITS] = clear_high ? '0 : high;

    assign counted[e][COUNT_BITS-1:0]          = clear_low  ? COUNT_BITS'(1) : low  + COUNT_BITS'(~&low);
    assign counted[e][ENTRY_BITS-1:COUNT_BITS] = clear_high ? COUNT_BITS'(1) : high + COUNT_BITS'(~&high);
  end

  assign write_word = half ? {counted[1], kept[0]} : {kept[1], counted[0]};

  // ------------------------------------------------------------------
  // Threshold compare
  // ------------------------------------------------------------------

  // The active slot is ~parity. Its count after the increment reaches
  // the threshold exactly when the stored count is at least
  // threshold - 1, so the compare runs beside the increment. An
  // expired word counts from zero and reaches only a threshold of 0 or 1.
  assign selected      = entry[half];
  assign active        = parity ? selected[COUNT_BITS-1:0] : selected[ENTRY_BITS-1:COUNT_BITS];
  assign floor_reached = (threshold_minus_one == '0);

  assign reached = write_q & (word_expired_q ? floor_reached : at_least(active, threshold_minus_one));

endmodule
