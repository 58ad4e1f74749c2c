// Wrapper of one 128x64 register-file macro with a shared read and write clock.
module regfile_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_index,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_index,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_index),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_index),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
