// Event counters and the status word, in the core clock domain.
module event_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         count_enable,
  input  logic         counter_clear,

  input  logic         load0_accept,
  input  logic         load1_accept,
  input  logic         load0_resp_valid,
  input  logic [1:0]   load0_resp_outcome,
  input  logic         load1_resp_valid,
  input  logic [1:0]   load1_resp_outcome,
  input  logic         store_accept,
  input  logic         inversion,
  input  logic         line_accept,
  input  logic         rollback_accept,

  input  logic [7:0]   head_seq,
  input  logic [2:0]   open_count,
  input  logic         line_waiting,

  output logic [31:0]  status,
  output logic [255:0] counters
);

  localparam logic [1:0] OUTCOME_CACHE   = 2'd0;
  localparam logic [1:0] OUTCOME_FORWARD = 2'd1;
  localparam logic [1:0] OUTCOME_REPLAY  = 2'd2;

  localparam int LOADS      = 0;
  localparam int FORWARDS   = 1;
  localparam int REPLAYS    = 2;
  localparam int CACHE      = 3;
  localparam int STORES     = 4;
  localparam int INVERSIONS = 5;
  localparam int LINES      = 6;
  localparam int ROLLBACKS  = 7;

  logic [1:0] increment [8];

  // EVENTS PER CYCLE
  always_comb begin
    increment[LOADS]      = 2'(load0_accept) + 2'(load1_accept);
    increment[FORWARDS]   = 2'(load0_resp_valid && load0_resp_outcome == OUTCOME_FORWARD)
                          + 2'(load1_resp_valid && load1_resp_outcome == OUTCOME_FORWARD);
    increment[REPLAYS]    = 2'(load0_resp_valid && load0_resp_outcome == OUTCOME_REPLAY)
                          + 2'(load1_resp_valid && load1_resp_outcome == OUTCOME_REPLAY);
    increment[CACHE]      = 2'(load0_resp_valid && load0_resp_outcome == OUTCOME_CACHE)
                          + 2'(load1_resp_valid && load1_resp_outcome == OUTCOME_CACHE);
    increment[STORES]     = 2'(store_accept);
    increment[INVERSIONS] = 2'(inversion);
    increment[LINES]      = 2'(line_accept);
    increment[ROLLBACKS]  = 2'(rollback_accept);
  end

  // Events are registered before they are added, which keeps the port inputs away from the 32-bit
  // adders. A counter therefore shows an event one cycle after it.
  logic [1:0] counted [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        counted[k] <= 2'd0;
      end else begin
        counted[k] <= count_enable ? increment[k] : 2'd0;
      end
    end
  end

  // COUNTERS
  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic [31:0] count;

    always_ff @(posedge clk) begin
      if (rst || counter_clear) begin
        count <= '0;
      end else begin
        count <= count + 32'(counted[k]);
      end
    end

    assign counters[32*k +: 32] = count;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= {15'd0, line_waiting, 5'd0, open_count, head_seq};
    end
  end

endmodule
