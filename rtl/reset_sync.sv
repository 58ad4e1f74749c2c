// Two-flop synchronizer of an active-low reset pin, active-high output.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], ~reset_n_in};
  end

  assign reset = stage[1];

endmodule
