// AXI4-Lite slave with the identifier, control, status and counter registers.
module axi_regs (
  input  logic         clk,
  input  logic         rst,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axi_wdata,   // only the CTRL bits are kept
  input  logic [3:0]   s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         count_enable,
  output logic         merge_enable,
  output logic         counter_clear,
  input  logic [31:0]  status,
  input  logic [255:0] counters
);

  localparam logic [31:0] BLOCK_ID = 32'h5354_4201;

  localparam logic [7:0] ADDRESS_ID       = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL     = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS   = 8'h08;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // WRITE CHANNELS
  logic        address_held;
  logic [7:0]  address_buffer;
  logic        data_held;
  logic [2:0]  data_buffer;     // CLEAR, MERGE and COUNT bits
  logic [1:0]  strobe_buffer;
  logic        write_response;

  logic        address_take;
  logic        data_take;
  logic        write_now;
  logic [7:0]  write_address;
  logic [2:0]  write_data;
  logic [1:0]  write_strobe;
  logic        write_ctrl;

  assign s_axi_awready = !rst && !address_held && !write_response;
  assign s_axi_wready = !rst && !data_held && !write_response;
  assign s_axi_bvalid = write_response && !rst;

  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;
  assign write_now = (address_held || address_take) && (data_held || data_take);

  assign write_address = address_held ? address_buffer : s_axi_awaddr;
  assign write_data = data_held ? data_buffer : {s_axi_wdata[8], s_axi_wdata[1:0]};
  assign write_strobe = data_held ? strobe_buffer : s_axi_wstrb[1:0];
  assign write_ctrl = write_address == ADDRESS_CTRL;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_response <= 1'b0;
    end else begin
      address_held <= (address_held || address_take) && !write_now;
      data_held <= (data_held || data_take) && !write_now;
      if (write_now) begin
        write_response <= 1'b1;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      address_buffer <= s_axi_awaddr;
    end
    if (data_take) begin
      data_buffer <= {s_axi_wdata[8], s_axi_wdata[1:0]};
      strobe_buffer <= s_axi_wstrb[1:0];
    end
    if (write_now) begin
      s_axi_bresp <= write_ctrl ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // CONTROL REGISTER
  // CLEAR is a one-cycle pulse of this clock, which the counters see for two core cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable <= 1'b1;
      merge_enable <= 1'b1;
      counter_clear <= 1'b0;
    end else begin
      if (write_now && write_ctrl && write_strobe[0]) begin
        count_enable <= write_data[0];
        merge_enable <= write_data[1];
      end
      counter_clear <= write_now && write_ctrl && write_strobe[1] && write_data[2];
    end
  end

  // READ CHANNEL
  logic        read_response;
  logic        read_take;
  logic [31:0] read_value;
  logic        read_error;
  logic [3:0]  read_word;
  logic [2:0]  counter_index;
  logic        counter_hit;

  assign s_axi_arready = !rst && !read_response;
  assign s_axi_rvalid = read_response && !rst;
  assign read_take = s_axi_arvalid && s_axi_arready;

  // Counters sit at 0x10 to 0x2C, one word each.
  assign read_word = s_axi_araddr[5:2];
  assign counter_index = 3'(read_word - 4'd4);
  assign counter_hit = s_axi_araddr[7:6] == 2'b00 && s_axi_araddr[1:0] == 2'b00
                    && read_word >= 4'd4 && read_word <= 4'd11;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (s_axi_araddr)
      ADDRESS_ID:     read_value = BLOCK_ID;
      ADDRESS_CTRL:   read_value = {30'd0, merge_enable, count_enable};
      ADDRESS_STATUS: read_value = status;
      default: begin
        if (counter_hit) begin
          read_value = counters[32*counter_index +: 32];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_response <= 1'b0;
    end else if (read_take) begin
      read_response <= 1'b1;
    end else if (s_axi_rready) begin
      read_response <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
