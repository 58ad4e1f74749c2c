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

  // SLOT RANGES AND SEARCHES
  // Slots of the ring in [from, to), from a split decode of each end. Equal ends give an empty
  // range when their wrap bits agree and the whole ring when they differ.
  function automatic logic [127:0] ring_range(input logic [7:0] from, input logic [7:0] to);
    logic [15:0]      from_upper_above;
    logic [15:0]      from_upper_equal;
    logic [7:0]       from_lower;
    logic [15:0]      to_upper_above;
    logic [15:0]      to_upper_equal;
    logic [7:0]       to_lower;
    logic [127:0]     result;
    for (int u = 0; u < 16; u++) begin
      from_upper_above[u] = 4'(u) > from[6:3];
      from_upper_equal[u] = 4'(u) == from[6:3];
      to_upper_above[u] = 4'(u) > to[6:3];
      to_upper_equal[u] = 4'(u) == to[6:3];
    end
    for (int l = 0; l < 8; l++) begin
      from_lower[l] = 3'(l) >= from[2:0];
      to_lower[l] = 3'(l) >= to[2:0];
    end
    for (int i = 0; i < 128; i++) begin
      result[i] = (from_upper_above[i / 8] || (from_upper_equal[i / 8] && from_lower[i % 8]))
                ^ (to_upper_above[i / 8] || (to_upper_equal[i / 8] && to_lower[i % 8]))
                ^ from[7] ^ to[7];
    end
    return result;
  endfunction

  // Lowest set bit of a 64-bit vector by a binary tree, as {found, index}.
  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic [63:0] found;
    logic [5:0]  index [64];
    for (int i = 0; i < 64; i++) begin
      found[i] = bits[i];
      index[i] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | 6'(1 << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

endpackage
