// Midships-STB: multi-version store buffer and speculative-load checker of one VLIW core.
module midships_stb #(
  parameter int SLOTS = 128
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // LOAD PORT 0
  input  logic         ld0_valid,
  output logic         ld0_ready,
  input  logic [47:3]  ld0_addr,
  input  logic [7:0]   ld0_mask,
  input  logic [7:0]   ld0_pos,
  input  logic [1:0]   ld0_region,
  input  logic [27:0]  ld0_bundle,
  output logic         ld0_resp_valid,
  output logic [1:0]   ld0_resp_outcome,
  output logic [2:0]   ld0_resp_cause,
  output logic [63:0]  ld0_resp_data,

  // LOAD PORT 1
  input  logic         ld1_valid,
  output logic         ld1_ready,
  input  logic [47:3]  ld1_addr,
  input  logic [7:0]   ld1_mask,
  input  logic [7:0]   ld1_pos,
  input  logic [1:0]   ld1_region,
  input  logic [27:0]  ld1_bundle,
  output logic         ld1_resp_valid,
  output logic [1:0]   ld1_resp_outcome,
  output logic [2:0]   ld1_resp_cause,
  output logic [63:0]  ld1_resp_data,

  // STORE HALVES
  input  logic         st_addr_valid,
  output logic         st_addr_ready,
  input  logic [7:0]   st_addr_seq,
  input  logic [47:3]  st_addr_addr,
  input  logic [7:0]   st_addr_mask,
  input  logic [1:0]   st_addr_region,
  input  logic [27:0]  st_addr_bundle,
  input  logic         st_data_valid,
  output logic         st_data_ready,
  input  logic [7:0]   st_data_seq,
  input  logic [63:0]  st_data_data,
  output logic [7:0]   st_free_seq,

  // REGION CONTROL
  input  logic         rg_open_valid,
  output logic         rg_open_ready,
  input  logic [7:0]   rg_open_seq,
  input  logic         rg_retire_valid,
  output logic         rg_retire_ready,
  input  logic [7:0]   rg_retire_end,
  input  logic         rg_rollback_valid,
  output logic         rg_rollback_ready,
  input  logic [1:0]   rg_rollback_region,

  // INVERSION REPORT
  output logic         inv_valid,
  output logic [27:0]  inv_store_bundle,
  output logic [27:0]  inv_load_bundle,
  output logic [1:0]   inv_region,
  output logic         inv_port,

  // LINE WRITE
  output logic         lw_valid,
  input  logic         lw_ready,
  output logic [47:6]  lw_addr,
  output logic [511:0] lw_data,
  output logic [63:0]  lw_be,

  // AXI4-LITE SLAVE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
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

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
