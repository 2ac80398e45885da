// =====================================================================
// wdb_row_permute.sv
// Keyed Feistel permutation of bank and row
// =====================================================================

module wdb_row_permute
  import wdb_pkg::*;
(
  input  logic                 clk,
  // The top four bits of each 16-bit key field are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          key,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BANK_BITS-1:0] bank,
  input  logic [ROW_BITS-1:0]  row,
  output logic [8:0]           index_a,
  output logic [8:0]           index_b
);

  localparam int ROUNDS = 4;
  localparam int HALF   = 12;

  logic [HALF-1:0] left;
  logic [HALF-1:0] right;
  logic [HALF-1:0] swapped;

  // ------------------------------------------------------------------
  // Round function
  // ------------------------------------------------------------------

  function automatic logic [HALF-1:0] rotate(input logic [HALF-1:0] value, input int amount);
    return (value << amount) | (value >> (HALF - amount));
  endfunction

  function automatic logic [HALF-1:0] round_function(input logic [HALF-1:0] half_in,
                                                     input logic [HALF-1:0] subkey);
    logic [HALF-1:0] mixed;
    mixed = half_in ^ subkey;
    return rotate(mixed, 1) ^ (rotate(mixed, 3) & rotate(mixed, 7)) ^ rotate(mixed, 5);
  endfunction

  // ------------------------------------------------------------------
  // Four rounds
  // ------------------------------------------------------------------

  // Each round takes the low 12 bits of its 16-bit key field
  always_comb begin
    left  = {1'b0, bank, row[17:12]};
    right = row[11:0];
    for (int i = 0; i < ROUNDS; i++) begin
      swapped = right;
      right   = left ^ round_function(right, key[16*i +: HALF]);
      left    = swapped;
    end
  end

  // Result register, table A from bits 8:0 and table B from bits 17:9
  always_ff @(posedge clk) begin
    index_a <= right[8:0];
    index_b <= {left[5:0], right[11:9]};
  end

endmodule
