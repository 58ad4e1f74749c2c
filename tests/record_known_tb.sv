`timescale 1ns/1ps

// Directed testbench of midships_stb: a store address in each cycle after a load.
module record_known_tb;

  // CLOCKS
  real period_ns = 1.25;
  logic core_clk = 0;
  logic cfg_clk = 0;
  int   cyc = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cfg_clk = ~cfg_clk;
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  always @(posedge core_clk) cyc <= cyc + 1;

  // PORTS
  logic         core_rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         ld0_valid = 0;
  logic         ld0_ready;
  logic [47:3]  ld0_addr = '0;
  logic [7:0]   ld0_mask = '0;
  logic [7:0]   ld0_pos = '0;
  logic [1:0]   ld0_region = '0;
  logic [27:0]  ld0_bundle = '0;
  logic         ld0_resp_valid;
  logic [1:0]   ld0_resp_outcome;
  logic [2:0]   ld0_resp_cause;
  logic [63:0]  ld0_resp_data;
  logic         ld1_valid = 0;
  logic         ld1_ready;
  logic [47:3]  ld1_addr = '0;
  logic [7:0]   ld1_mask = '0;
  logic [7:0]   ld1_pos = '0;
  logic [1:0]   ld1_region = '0;
  logic [27:0]  ld1_bundle = '0;
  logic         ld1_resp_valid;
  logic [1:0]   ld1_resp_outcome;
  logic [2:0]   ld1_resp_cause;
  logic [63:0]  ld1_resp_data;
  logic         st_addr_valid = 0;
  logic         st_addr_ready;
  logic [7:0]   st_addr_seq = '0;
  logic [47:3]  st_addr_addr = '0;
  logic [7:0]   st_addr_mask = '0;
  logic [1:0]   st_addr_region = '0;
  logic [27:0]  st_addr_bundle = '0;
  logic         st_data_valid = 0;
  logic         st_data_ready;
  logic [7:0]   st_data_seq = '0;
  logic [63:0]  st_data_data = '0;
  logic [7:0]   st_free_seq;
  logic         rg_open_valid = 0;
  logic         rg_open_ready;
  logic [7:0]   rg_open_seq = '0;
  logic         rg_retire_valid = 0;
  logic         rg_retire_ready;
  logic [7:0]   rg_retire_end = '0;
  logic         rg_rollback_valid = 0;
  logic         rg_rollback_ready;
  logic [1:0]   rg_rollback_region = '0;
  logic         inv_valid;
  logic [27:0]  inv_store_bundle;
  logic [27:0]  inv_load_bundle;
  logic [1:0]   inv_region;
  logic         inv_port;
  logic         lw_valid;
  logic         lw_ready = 1;
  logic [47:6]  lw_addr;
  logic [511:0] lw_data;
  logic [63:0]  lw_be;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  midships_stb dut (.*);

  // CASE DATA
  localparam logic [47:3] WORD = 45'h0_1234_5678_9A;
  localparam logic [63:0] V_DATA = 64'h0123_4567_89AB_CDEF;
  localparam logic [7:0]  V_SEQ = 8'd5;
  localparam logic [7:0]  LOAD_POS = 8'd10;
  localparam logic [27:0] LOAD_BUNDLE = 28'h00AB_C01;
  localparam logic [27:0] STORE_BUNDLE = 28'h0DE_F002;

  int failures = 0;
  int cases = 0;

  // OBSERVED OUTPUTS
  // Sampled a quarter period after the falling edge, when the inputs of the cycle are set.
  int          resp_cycle [$];
  logic [1:0]  resp_outcome [$];
  logic [2:0]  resp_cause [$];
  logic [63:0] resp_data [$];
  int          inv_cycle [$];
  logic [27:0] inv_store [$];
  logic [27:0] inv_load [$];
  logic        inv_at_port [$];
  logic [1:0]  inv_at_region [$];
  bit          watch_port;

  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    if (core_rst_n) begin
      if (!watch_port && ld0_resp_valid) begin
        resp_cycle.push_back(cyc);
        resp_outcome.push_back(ld0_resp_outcome);
        resp_cause.push_back(ld0_resp_cause);
        resp_data.push_back(ld0_resp_data);
      end
      if (watch_port && ld1_resp_valid) begin
        resp_cycle.push_back(cyc);
        resp_outcome.push_back(ld1_resp_outcome);
        resp_cause.push_back(ld1_resp_cause);
        resp_data.push_back(ld1_resp_data);
      end
      if (inv_valid) begin
        inv_cycle.push_back(cyc);
        inv_store.push_back(inv_store_bundle);
        inv_load.push_back(inv_load_bundle);
        inv_at_port.push_back(inv_port);
        inv_at_region.push_back(inv_region);
      end
    end
  end

  // WATCHDOG
  initial begin
    #(period_ns * 20000.0);
    $display("BENCH FAIL watchdog: cycle %0d", cyc);
    $finish;
  end

  // DRIVERS
  // Inputs change on the falling edge; a transfer set there is accepted at the next rising edge,
  // in cycle cyc.
  task automatic next_cycle();
    @(negedge core_clk);
    ld0_valid = 0;
    ld1_valid = 0;
    st_addr_valid = 0;
    st_data_valid = 0;
    rg_open_valid = 0;
  endtask

  task automatic core_reset();
    core_rst_n = 0;
    repeat (4) next_cycle();
    core_rst_n = 1;
    cfg_rst_n = 1;
    repeat (3) next_cycle();
    while (!(st_addr_ready && rg_open_ready && ld0_ready && ld1_ready)) next_cycle();
    resp_cycle.delete();
    resp_outcome.delete();
    resp_cause.delete();
    resp_data.delete();
    inv_cycle.delete();
    inv_store.delete();
    inv_load.delete();
    inv_at_port.delete();
    inv_at_region.delete();
  endtask

  task automatic check(bit ok, string what);
    if (!ok) begin
      failures++;
      $display("  mismatch: %s", what);
    end
  endtask

  // One case: port, seq of S, and the cycle of S's address half after the load's.
  task automatic run_case(bit port, logic [7:0] s_seq, int d);
    int  u;
    bit  report_expected;
    int  failures_before;

    failures_before = failures;
    cases++;
    watch_port = port;
    core_reset();

    // region 0 from seq 0
    rg_open_valid = 1;
    rg_open_seq = 8'd0;
    next_cycle();

    // store V, both halves, full word
    st_addr_valid = 1;
    st_addr_seq = V_SEQ;
    st_addr_addr = WORD;
    st_addr_mask = 8'hFF;
    st_addr_region = 2'd0;
    st_addr_bundle = 28'h0000_105;
    st_data_valid = 1;
    st_data_seq = V_SEQ;
    st_data_data = V_DATA;
    next_cycle();
    next_cycle();

    // the load, in cycle u, and S's address half in cycle u+d
    u = cyc;
    check(port ? ld1_ready : ld0_ready, "load port ready");
    for (int k = 0; k <= d; k++) begin
      if (k == 0) begin
        if (port) begin
          ld1_valid = 1;
          ld1_addr = WORD;
          ld1_mask = 8'hFF;
          ld1_pos = LOAD_POS;
          ld1_region = 2'd0;
          ld1_bundle = LOAD_BUNDLE;
        end else begin
          ld0_valid = 1;
          ld0_addr = WORD;
          ld0_mask = 8'hFF;
          ld0_pos = LOAD_POS;
          ld0_region = 2'd0;
          ld0_bundle = LOAD_BUNDLE;
        end
      end
      if (k == d) begin
        st_addr_valid = 1;
        st_addr_seq = s_seq;
        st_addr_addr = WORD;
        st_addr_mask = 8'h0F;
        st_addr_region = 2'd0;
        st_addr_bundle = STORE_BUNDLE;
      end
      next_cycle();
    end
    repeat (14) next_cycle();

    // the load's response
    // S at seq 7 in u+0 is visible to the load and writes four of its eight bytes, so the load is
    // replayed for partial cover.
    check(resp_cycle.size() == 1, $sformatf("%0d responses, expected 1", resp_cycle.size()));
    if (resp_cycle.size() >= 1) begin
      check(resp_cycle[0] == u + 4,
            $sformatf("response in cycle u+%0d, expected u+4", resp_cycle[0] - u));
      if (s_seq > V_SEQ && d == 0) begin
        check(resp_outcome[0] == 2'd2 && resp_cause[0] == 3'd5,
              $sformatf("outcome %0d cause %0d, expected replay (2) cause 5",
                        resp_outcome[0], resp_cause[0]));
      end else begin
        check(resp_outcome[0] == 2'd1 && resp_cause[0] == 3'd0 && resp_data[0] == V_DATA,
              $sformatf("outcome %0d cause %0d data %h, expected forwarded (1) from seq 5",
                        resp_outcome[0], resp_cause[0], resp_data[0]));
      end
    end

    // the inversion report
    // In u+1 the load's match is not yet known to the check, so the record counts as older and
    // S at seq 2 is reported (interface specification, Records and inversions). From u+2 on, only
    // S at seq 7 is younger than the version the load read.
    report_expected = (s_seq > V_SEQ && d >= 1) || d == 1;
    if (report_expected) begin
      check(inv_cycle.size() == 1, $sformatf("%0d reports, expected 1", inv_cycle.size()));
      if (inv_cycle.size() >= 1) begin
        check(inv_cycle[0] == u + d + 4,
              $sformatf("report in cycle u+%0d, expected u+%0d", inv_cycle[0] - u, d + 4));
        check(inv_store[0] == STORE_BUNDLE && inv_load[0] == LOAD_BUNDLE && inv_at_port[0] == port
              && inv_at_region[0] == 2'd0,
              $sformatf("report store %h load %h port %0d region %0d", inv_store[0], inv_load[0],
                        inv_at_port[0], inv_at_region[0]));
      end
    end else begin
      check(inv_cycle.size() == 0,
            $sformatf("%0d reports in cycles u+%0d..., expected none",
                      inv_cycle.size(), inv_cycle.size() ? inv_cycle[0] - u : 0));
    end

    $display("case ld%0d S=seq %0d address in u+%0d: %s, report %s: %s", port, s_seq, d,
             (s_seq > V_SEQ && d == 0) ? "replay cause 5" : "forwarded from seq 5",
             report_expected ? $sformatf("in u+%0d", d + 4) : "none",
             failures == failures_before ? "pass" : "FAIL");
  endtask

  initial begin
    string test_name = "";
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "record_known") begin
      $display("BENCH FAIL unknown test '%s'", test_name);
      $finish;
    end
    repeat (3) next_cycle();
    for (int port = 0; port < 2; port++) begin
      for (int d = 0; d <= 5; d++) begin
        run_case(1'(port), 8'd2, d);
        run_case(1'(port), 8'd7, d);
      end
    end
    if (failures == 0) begin
      $display("%0d cases", cases);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches over %0d cases", failures, cases);
    end
    $finish;
  end

endmodule
