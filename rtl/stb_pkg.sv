// Shared sizes and sequence-number arithmetic of the store buffer.
package stb_pkg;

  localparam int RECORDS = 64;
  localparam int LINE_HOLD = 4;
  localparam int TAG_BITS = 8;   // record page tag, address bits [19:12]

  // SEQUENCE NUMBERS
  // A sequence number is {wrap, index} with the index counting modulo slots. Distances are taken
  // on the linear value wrap * slots + index, modulo 2 * slots. At 128 slots this is plain 8-bit
  // subtraction and the correction below folds away.

  /* verilator lint_off UNUSEDSIGNAL */

  function automatic logic [6:0] seq_index(input logic [7:0] seq);
    return seq[6:0];
  endfunction

  function automatic logic [7:0] seq_next(input logic [7:0] seq, input int slots);
    if (seq[6:0] == 7'(slots - 1)) begin
      return {~seq[7], 7'd0};
    end
    return {seq[7], seq[6:0] + 7'd1};
  endfunction

  function automatic logic [8:0] seq_linear(input logic [7:0] seq, input int slots);
    return {2'b00, seq[6:0]} + (seq[7] ? 9'(slots) : 9'd0);
  endfunction

  function automatic logic [7:0] seq_distance(input logic [7:0] a, input logic [7:0] b, input int slots);
    logic [8:0] difference;
    difference = seq_linear(a, slots) - seq_linear(b, slots);
    if (difference[8]) begin
      difference = difference + 9'(2 * slots);
    end
    return difference[7:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
