`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;    // both clock pins at 10 ns in shift
  localparam int MARKER_BITS = 64;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open because no flop samples them while scan_en is high.
  midships_stb u_dut (
    .core_clk   (clock),
    .cfg_clk    (clock),
    .core_rst_n (1'b1),
    .cfg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(HALF_PERIOD) clock = ~clock;

  // CHAIN TABLE
  int length [CHAINS];
  int inverting [CHAINS];
  int longest;
  int stream_bits;

  initial begin
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT ERROR no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverting%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT ERROR no inversion parity for chain %0d", chain);
        $finish;
      end
      inverting[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    stream_bits = longest + MARKER_BITS;
  end

  // STREAM
  // Alternating bits fill the longest chain, then a single one and a single
  // zero whose places differ from chain to chain, so a shifted, inverted or
  // swapped chain shows at its marker.
  function automatic logic stream_bit(int chain, int index);
    int marker;
    if (index < longest) begin
      return logic'((index + chain) % 2);
    end
    marker = index - longest;
    if (marker < MARKER_BITS / 2) begin
      return logic'(marker == 5 + 3 * chain);
    end
    return logic'(marker != MARKER_BITS / 2 + 28 - 3 * chain);
  endfunction

  // SHIFT AND CHECK
  int edges = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];

  always @(posedge clock) begin
    edges <= edges + 1;
  end

  initial begin
    logic expected;
    logic passed;
    int   failed;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, 0);
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    while (edges < stream_bits + longest + 2) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edges - length[chain];
        if (index >= 0 && index < stream_bits) begin
          expected = stream_bit(chain, index) ^ logic'(inverting[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d bit %0d: scan_out %b, expected %b after %0d edges",
                       chain, index, scan_out[chain], expected, edges);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = edges < stream_bits ? stream_bit(chain, edges) : 1'b0;
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed = mismatches[chain] == 0 && checked[chain] == stream_bits;
      $display("chain %0d length %0d inverting %0d: %0d bits checked, %0d wrong, %s", chain, length[chain],
               inverting[chain], checked[chain], mismatches[chain], passed ? "PASS" : "FAIL");
      failed += !passed;
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
