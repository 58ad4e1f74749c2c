// In-order commit of retired stores as merged line writes.
module commit
  import stb_pkg::*;
#(
  parameter int SLOTS = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_enable,

  input  logic [7:0]       retire_limit,
  input  logic             merge_enable,

  input  logic [SLOTS-1:0] slot_complete,
  output logic [6:0]       slot_index,
  input  logic [8:0]       slot_offset,
  input  logic [7:0]       slot_mask,

  output logic             memory_read_enable,
  output logic [6:0]       memory_read_index,
  input  logic [63:0]      data_read_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      tag_read_data,   // bundle half unused here
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             lw_valid,
  input  logic             lw_ready,
  output logic [47:6]      lw_addr,
  output logic [511:0]     lw_data,
  output logic [63:0]      lw_be,

  output logic [SLOTS-1:0] free_mask,
  output logic [7:0]       head_seq,
  output logic [7:0]       free_seq
);


  // A line takes at most five stores, so its first store goes out within eight cycles of
  // becoming committable even in a long run of stores to one line.
  localparam logic [2:0] LINE_STORES = 3'd5;

  logic line_open;     // line buffer holds a line that the next store joins
  logic line_closed;   // line buffer holds a line offered on lw_*
  logic stall;
  logic line_accept;

  assign lw_valid = line_closed && !rst;
  assign line_accept = lw_valid && lw_ready;

  // READ STAGE
  logic [7:0] read_seq;
  logic       read_issue;

  assign read_issue = read_seq != retire_limit && !stall;
  assign slot_index = seq_index(read_seq);
  assign memory_read_enable = read_issue;
  assign memory_read_index = seq_index(read_seq);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_seq <= 8'd0;
    end else if (read_issue) begin
      read_seq <= seq_next(read_seq, SLOTS);
    end
  end

  // Retire takes only complete regions, so every slot read here holds both halves.
  always_ff @(posedge clk) begin
    if (!rst && read_issue) begin
      assert (slot_complete[seq_index(read_seq)]);
    end
  end

  // FETCH STAGE
  // Memory data arrives here. The line address is compared with the store in the merge stage,
  // so a line closes in the cycle its last store merges.
  logic        fetch_valid;
  logic [8:0]  fetch_offset;
  logic [7:0]  fetch_mask;
  logic [7:0]  fetch_seq;
  logic [47:6] fetch_line;

  assign fetch_line = {tag_read_data[35:0], fetch_offset[8:3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (!stall) begin
      fetch_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      fetch_offset <= slot_offset;
      fetch_mask <= slot_mask;
      fetch_seq <= read_seq;
    end
  end

  // MERGE STAGE
  logic        merge_valid;
  logic [63:0] merge_data;
  logic [47:6] merge_line;
  logic [2:0]  merge_word;
  logic [7:0]  merge_mask;
  logic [7:0]  merge_seq;
  logic        line_write;
  logic        close_line;
  logic [2:0]  line_stores;
  logic [2:0]  stores_after_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else if (!stall) begin
      merge_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      merge_data <= data_read_data;
      merge_line <= fetch_line;
      merge_word <= fetch_offset[2:0];
      merge_mask <= fetch_mask;
      merge_seq <= fetch_seq;
    end
  end

  // The stages hold while a closed line waits, so the memory keeps the fetched word.
  assign stall = merge_valid && line_closed && !lw_ready;
  assign line_write = merge_valid && !stall;
  assign stores_after_write = line_open ? line_stores + 3'd1 : 3'd1;
  assign close_line = !(merge_enable && fetch_valid && fetch_line == merge_line && stores_after_write != LINE_STORES);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_open <= 1'b0;
      line_closed <= 1'b0;
    end else if (line_write) begin
      line_open <= !close_line;
      line_closed <= close_line;
    end else if (lw_ready) begin
      line_closed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && line_open) begin
      assert (merge_valid);
    end
  end

  // LINE BUFFER
  logic         line_clk;
  logic [63:0]  byte_write;
  logic [63:0]  byte_keep;
  logic [7:0]   line_end;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_write),
    .test_enable (scan_enable),
    .gated_clk   (line_clk)
  );

  // Bytes of a new line that no store writes are zero.
  for (genvar b = 0; b < 64; b++) begin : g_byte
    assign byte_write[b] = merge_word == 3'(b / 8) && merge_mask[b % 8];
    assign byte_keep[b] = line_open && !byte_write[b];

    always_ff @(posedge line_clk) begin
      lw_be[b] <= byte_write[b] || (line_open && lw_be[b]);
      lw_data[8*b +: 8] <= ({8{byte_write[b]}} & merge_data[8*(b % 8) +: 8])
                         | ({8{byte_keep[b]}} & lw_data[8*b +: 8]);
    end
  end

  always_ff @(posedge line_clk) begin
    lw_addr <= merge_line;
    line_end <= seq_next(merge_seq, SLOTS);
    line_stores <= stores_after_write;
  end

  // FREE AFTER LINE_HOLD
  logic [LINE_HOLD-1:0] hold_valid;
  logic [7:0]           hold_end [LINE_HOLD];
  logic [7:0]           head;
  logic [7:0]           head_delay [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= {hold_valid[LINE_HOLD-2:0], line_accept};
    end
  end

  always_ff @(posedge clk) begin
    hold_end[0] <= line_end;
    for (int stage = 1; stage < LINE_HOLD; stage++) begin
      hold_end[stage] <= hold_end[stage-1];
    end
  end

  logic [SLOTS-1:0] free_range;

  assign free_range = SLOTS'(ring_range(head, hold_end[LINE_HOLD-1]));
  assign free_mask = hold_valid[LINE_HOLD-1] ? free_range : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 8'd0;
    end else if (hold_valid[LINE_HOLD-1]) begin
      head <= hold_end[LINE_HOLD-1];
    end
  end

  // The core sees the head three cycles late, the load pipeline's depth from compare to memory read.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_delay[0] <= 8'd0;
      head_delay[1] <= 8'd0;
      head_delay[2] <= 8'd0;
    end else begin
      head_delay[0] <= head;
      head_delay[1] <= head_delay[0];
      head_delay[2] <= head_delay[1];
    end
  end

  assign head_seq = head;
  assign free_seq = head_delay[2];

endmodule
