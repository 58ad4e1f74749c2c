`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam real CORE_HALF = 0.625;
  localparam int RESET_CYCLES = 16;
  localparam int CFG_RELEASE_DELAY = 5;   // core cycles between the two releases
  localparam int CHECK_FROM = 8;          // both synchronizers and one clearing edge
  localparam int RUN_CYCLES = 96;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // cfg_clk rises with every second core_clk edge, in the same time step.
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(CORE_HALF);
    forever begin
      cfg_clk = ~cfg_clk;
      #(2 * CORE_HALF);
    end
  end

  // OUTPUTS
  wire         ld0_ready;
  wire         ld0_resp_valid;
  wire         ld1_ready;
  wire         ld1_resp_valid;
  wire         st_addr_ready;
  wire         st_data_ready;
  wire [7:0]   st_free_seq;
  wire         rg_open_ready;
  wire         rg_retire_ready;
  wire         rg_rollback_ready;
  wire         inv_valid;
  wire         lw_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [7:0]   scan_out;   // last flop of each chain, which has no reset, so not checked

  // Every valid input is low, as its own driver is reset. Data and addresses
  // are X. Ready inputs are X too, because nothing that the block offers waits
  // on them after reset, so no output may depend on them.
  midships_stb u_dut (
    .core_clk           (core_clk),
    .cfg_clk            (cfg_clk),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),

    .ld0_valid          (1'b0),
    .ld0_ready          (ld0_ready),
    .ld0_addr           ('x),
    .ld0_mask           ('x),
    .ld0_pos            ('x),
    .ld0_region         ('x),
    .ld0_bundle         ('x),
    .ld0_resp_valid     (ld0_resp_valid),
    .ld0_resp_outcome   (),
    .ld0_resp_cause     (),
    .ld0_resp_data      (),

    .ld1_valid          (1'b0),
    .ld1_ready          (ld1_ready),
    .ld1_addr           ('x),
    .ld1_mask           ('x),
    .ld1_pos            ('x),
    .ld1_region         ('x),
    .ld1_bundle         ('x),
    .ld1_resp_valid     (ld1_resp_valid),
    .ld1_resp_outcome   (),
    .ld1_resp_cause     (),
    .ld1_resp_data      (),

    .st_addr_valid      (1'b0),
    .st_addr_ready      (st_addr_ready),
    .st_addr_seq        ('x),
    .st_addr_addr       ('x),
    .st_addr_mask       ('x),
    .st_addr_region     ('x),
    .st_addr_bundle     ('x),
    .st_data_valid      (1'b0),
    .st_data_ready      (st_data_ready),
    .st_data_seq        ('x),
    .st_data_data       ('x),
    .st_free_seq        (st_free_seq),

    .rg_open_valid      (1'b0),
    .rg_open_ready      (rg_open_ready),
    .rg_open_seq        ('x),
    .rg_retire_valid    (1'b0),
    .rg_retire_ready    (rg_retire_ready),
    .rg_retire_end      ('x),
    .rg_rollback_valid  (1'b0),
    .rg_rollback_ready  (rg_rollback_ready),
    .rg_rollback_region ('x),

    .inv_valid          (inv_valid),
    .inv_store_bundle   (),
    .inv_load_bundle    (),
    .inv_region         (),
    .inv_port           (),

    .lw_valid           (lw_valid),
    .lw_ready           (1'bx),
    .lw_addr            (),
    .lw_data            (),
    .lw_be              (),

    .s_axi_awvalid      (1'b0),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       ('x),
    .s_axi_wvalid       (1'b0),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        ('x),
    .s_axi_wstrb        ('x),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (1'bx),
    .s_axi_bresp        (),
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       ('x),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (1'bx),
    .s_axi_rdata        (),
    .s_axi_rresp        (),

    .scan_en            (1'b0),
    .scan_in            ('x),
    .scan_out           (scan_out)
  );

  // CHECK
  int unknowns = 0;
  int first_unknown = -1;

  task automatic check(string name, logic [7:0] value, int width, int cycle);
    logic [7:0] mask;
    mask = 8'hff >> (8 - width);
    if ((^(value & mask)) === 1'bx) begin
      if (unknowns < 20 && width == 1) begin
        $display("cycle %0d: %s is %b", cycle, name, value[0]);
      end else if (unknowns < 20) begin
        $display("cycle %0d: %s is %b", cycle, name, value);
      end
      unknowns++;
      if (first_unknown < 0) begin
        first_unknown = cycle;
      end
    end
  endtask

  initial begin
    // Resets change away from clock edges, as an asynchronous pin may.
    #(CORE_HALF / 2);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      if (cycle == RESET_CYCLES) begin
        core_rst_n = 1'b1;
      end
      if (cycle == RESET_CYCLES + CFG_RELEASE_DELAY) begin
        cfg_rst_n = 1'b1;
      end
      @(negedge core_clk);
      if (cycle >= CHECK_FROM) begin
        check("ld0_ready", ld0_ready, 1, cycle);
        check("ld0_resp_valid", ld0_resp_valid, 1, cycle);
        check("ld1_ready", ld1_ready, 1, cycle);
        check("ld1_resp_valid", ld1_resp_valid, 1, cycle);
        check("st_addr_ready", st_addr_ready, 1, cycle);
        check("st_data_ready", st_data_ready, 1, cycle);
        check("st_free_seq", st_free_seq, 8, cycle);
        check("rg_open_ready", rg_open_ready, 1, cycle);
        check("rg_retire_ready", rg_retire_ready, 1, cycle);
        check("rg_rollback_ready", rg_rollback_ready, 1, cycle);
        check("inv_valid", inv_valid, 1, cycle);
        check("lw_valid", lw_valid, 1, cycle);
        check("s_axi_awready", s_axi_awready, 1, cycle);
        check("s_axi_wready", s_axi_wready, 1, cycle);
        check("s_axi_bvalid", s_axi_bvalid, 1, cycle);
        check("s_axi_arready", s_axi_arready, 1, cycle);
        check("s_axi_rvalid", s_axi_rvalid, 1, cycle);
      end
    end

    // RESULT
    $display("after release: ld0_ready %b ld1_ready %b st_addr_ready %b s_axi_awready %b s_axi_arready %b",
             ld0_ready, ld1_ready, st_addr_ready, s_axi_awready, s_axi_arready);
    if (unknowns == 0) begin
      $display("no unknown control value from cycle %0d to %0d", CHECK_FROM, RUN_CYCLES - 1);
      $display("RESET XPROP PASS");
    end else begin
      $display("%0d unknown control values from cycle %0d to %0d, the first in cycle %0d", unknowns, CHECK_FROM,
               RUN_CYCLES - 1, first_unknown);
      $display("RESET XPROP FAIL");
    end
    $finish;
  end

endmodule
