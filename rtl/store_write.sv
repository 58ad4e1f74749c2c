// Registers both store halves and writes them to all three copies of their memory.
module store_write
  import stb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         addr_valid,
  input  logic [7:0]   addr_seq,
  input  logic [47:12] addr_tag,
  input  logic         data_valid,
  input  logic [7:0]   data_seq,
  input  logic [63:0]  data_data,

  output logic         tag_write_enable,
  output logic [6:0]   tag_write_index,
  output logic [63:0]  tag_write_data,
  output logic         data_write_enable,
  output logic [6:0]   data_write_index,
  output logic [63:0]  data_write_data
);

  // ADDRESS HALF TO THE TAG MEMORIES
  // Bits 63:36 of the word stay zero: the store check carries the store's bundle address in its own
  // stages, so no reader needs it here.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_enable <= 1'b0;
    end else begin
      tag_write_enable <= addr_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_write_index <= seq_index(addr_seq);
    tag_write_data <= {28'd0, addr_tag};
  end

  // DATA HALF TO THE DATA MEMORIES
  always_ff @(posedge clk) begin
    if (rst) begin
      data_write_enable <= 1'b0;
    end else begin
      data_write_enable <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_write_index <= seq_index(data_seq);
    data_write_data <= data_data;
  end

endmodule
