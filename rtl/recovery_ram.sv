// Recovery memory of one load port with a two-entry write buffer.
module recovery_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        write_valid,
  input  logic [5:0]  write_index,
  input  logic [27:0] write_data,
  input  logic        read_valid,
  input  logic [5:0]  read_index,
  output logic [27:0] read_data,
  output logic        busy
);

  // WRITE BUFFER, ENTRY 0 OLDEST
  logic [1:0]  held;
  logic [5:0]  held_index [2];
  logic [27:0] held_data [2];

  logic        drain;
  logic        push;
  logic [1:0]  held_after_drain;
  logic        load_first;
  logic        load_second;
  logic [5:0]  first_index_next;
  logic [27:0] first_data_next;

  // BYPASS
  logic        bypass_first;
  logic        bypass_second;
  logic        bypass;
  logic [27:0] bypass_data;
  logic [27:0] macro_read_data;

  // MACRO PORT
  logic        macro_enable;
  logic [5:0]  macro_index;
  logic [27:0] macro_write_data;

  assign drain = !read_valid && held[0];
  assign push = write_valid && (read_valid || held[0]);

  assign macro_enable = read_valid || held[0] || write_valid;
  assign macro_index = read_valid ? read_index : (held[0] ? held_index[0] : write_index);
  assign macro_write_data = held[0] ? held_data[0] : write_data;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (!read_valid),
    .addr_in (macro_index),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // BUFFER UPDATE
  assign held_after_drain = drain ? {1'b0, held[1]} : held;
  assign load_first = (drain && held[1]) || (push && !held_after_drain[0]);
  assign load_second = push && held_after_drain[0];
  assign first_index_next = (drain && held[1]) ? held_index[1] : write_index;
  assign first_data_next = (drain && held[1]) ? held_data[1] : write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'b00;
    end else begin
      held <= held_after_drain | {load_second, load_first};
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      held_index[0] <= first_index_next;
      held_data[0] <= first_data_next;
    end
    if (load_second) begin
      held_index[1] <= write_index;
      held_data[1] <= write_data;
    end
  end

  // READ BYPASS, NEWEST ENTRY WINS
  assign bypass_first = held[0] && (held_index[0] == read_index);
  assign bypass_second = held[1] && (held_index[1] == read_index);

  always_ff @(posedge clk) begin
    bypass <= bypass_first || bypass_second;
    bypass_data <= bypass_second ? held_data[1] : held_data[0];
  end

  assign read_data = bypass ? bypass_data : macro_read_data;
  assign busy = held[0];

  // A third entry cannot arrive while the port's ready is low.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && held_after_drain[1]));
    end
  end

endmodule
